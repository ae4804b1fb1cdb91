#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_clock_report.sh  Clock tree report at every corner
# ----------------------------------------------------------------------------

set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
WORK=${CLOCK_BUILD:-$ROOT/build/tests/clocks}
CORNERS=${CLOCK_CORNERS:-ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}

mkdir -p "$WORK"
table=$WORK/clock_table.txt
: > "$table"

failures=()
passed=()

for corner in $CORNERS; do
  log=$WORK/clock_report_$corner.log
  CLOCK_CORNER=$corner timeout 900 openroad -no_init -no_splash -threads 2 -exit \
    "$ROOT/tests/clocks/clock_report.tcl" > "$log" 2>&1
  status=$?

  grep '^clocks:' "$log" | grep -v -E "^clocks: $corner (pass|fail:)" | tee -a "$table"
  verdict=$(grep -E "^clocks: $corner (pass|fail:)" "$log" | tail -n 1)

  if [ -z "$verdict" ]; then
    grep -m 3 -E 'ERROR|Error|Signal' "$log"
    failures+=("$corner no verdict from OpenROAD (exit $status), see $log")
  elif [ $status -ne 0 ] || [[ $verdict != "clocks: $corner pass" ]]; then
    failures+=("$corner ${verdict#clocks: $corner fail: }")
  else
    passed+=("$corner")
  fi
done

# ============================================================================
# Verdict
# ============================================================================

# Worst insertion delay and skew of each clock over the corners
worst=$(awk '
  $4 ~ /^[0-9]+$/ && $9 ~ /^[0-9.]+$/ && $11 ~ /^[0-9.]+$/ {
    if (!($3 in late) || $9 > late[$3]) late[$3] = $9
    if (!($3 in skew) || $11 > skew[$3]) skew[$3] = $11
    if ($0 ~ /estimate/) estimate[$3] = " estimate"
  }
  END {
    split("clk_sample clk_out clk_ring", clocks, " ")
    for (i = 1; i <= 3; i++) if (clocks[i] in late)
      printf "%s%s %.3f/%.3f ns%s", (i > 1 ? ", " : ""), clocks[i], late[clocks[i]], skew[clocks[i]], estimate[clocks[i]]
  }' "$table")

if [ ${#failures[@]} -gt 0 ]; then
  message=$(printf '%s; ' "${failures[@]}")
  echo "CLOCKS FAIL: ${message%; }"
  exit 1
fi
if [ ${#passed[@]} -eq 0 ]; then
  echo "CLOCKS FAIL: no corner measured"
  exit 1
fi
echo "CLOCKS PASS: worst insertion/skew $worst over ${passed[*]}"
