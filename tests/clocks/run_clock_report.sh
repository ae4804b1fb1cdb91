#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_clock_report.sh  Run the clock tree report in OpenROAD
# ----------------------------------------------------------------------------

set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
WORK=${CLOCK_BUILD:-$ROOT/build/tests/clocks}

mkdir -p "$WORK"
log=$WORK/clock_report_${CLOCK_CORNER:-ss_100C_1v60}.log

timeout 900 openroad -no_init -no_splash -threads 2 -exit "$ROOT/tests/clocks/clock_report.tcl" > "$log" 2>&1
status=$?

grep '^clocks:' "$log"
verdict=$(grep -E '^CLOCKS (PASS|FAIL)' "$log" | tail -n 1)

if [ -z "$verdict" ]; then
  grep -m 3 -E 'ERROR|Error|Signal' "$log"
  echo "CLOCKS FAIL: no verdict from OpenROAD (exit $status), see $log"
  exit 1
fi
echo "$verdict"
[ $status -eq 0 ] && [[ $verdict == "CLOCKS PASS"* ]] || exit 1
