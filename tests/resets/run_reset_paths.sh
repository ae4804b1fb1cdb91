#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_reset_paths.sh  Reset path bounds at every corner
# ----------------------------------------------------------------------------

set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
WORK=${RESET_BUILD:-$ROOT/build/tests/resets}
CORNERS=${RESET_CORNERS:-ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}

mkdir -p "$WORK"
failures=()
passed=()

# One corner per session, since with several corners loaded at once the
# fast corner can be timed with the slow corner's delays
for corner in $CORNERS; do
  log=$WORK/reset_paths_$corner.log
  RESET_CORNER=$corner timeout 1800 openroad -no_init -no_splash -threads 2 -exit \
    "$ROOT/tests/resets/reset_paths.tcl" > "$log" 2>&1
  status=$?

  grep -E "^resets: $corner " "$log" | grep -v -E "^resets: $corner (pass$|fail:|database|constraints|parasitics)"
  verdict=$(grep -E "^resets: $corner (pass$|fail:)" "$log" | tail -n 1)

  if [ -z "$verdict" ]; then
    grep -m 3 -E 'ERROR|Error|Signal' "$log"
    failures+=("$corner no verdict from OpenROAD (exit $status), see $log")
  elif [ $status -ne 0 ] || [[ $verdict != "resets: $corner pass" ]]; then
    failures+=("$corner ${verdict#resets: $corner fail: }")
  else
    passed+=("$corner")
  fi
done

# ============================================================================
# Verdict
# ============================================================================

if [ ${#failures[@]} -gt 0 ]; then
  message=$(printf '%s; ' "${failures[@]}")
  echo "RESETS FAIL: ${message%; }"
  exit 1
fi
if [ ${#passed[@]} -eq 0 ]; then
  echo "RESETS FAIL: no corner measured"
  exit 1
fi
echo "RESETS PASS: every bound met at ${passed[*]}"
