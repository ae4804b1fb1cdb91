#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_count_reset.sh  Build and run the drop count reset check in Icarus
# ----------------------------------------------------------------------------

set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
WORK=${COUNT_RESET_BUILD:-$ROOT/build/tests/count_reset}
RTL=${COUNT_RESET_RTL:-$ROOT/rtl}
KIT=${PDK_ROOT:-/nonexistent}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODEL=$ROOT/sim/sky130_sram_1kbyte_1rw1r_32x256_8.v

fail() {
  echo "COUNT RESET FAIL: $*"
  exit 1
}

# ============================================================================
# Sources
# ============================================================================

for file in "$KIT/primitives.v" "$KIT/sky130_fd_sc_hd.v" "$SRAM_MODEL"; do
  [ -f "$file" ] || fail "missing $file"
done

# COUNT_RESET_RTL names another folder holding the files of design.json
mapfile -t design < <(python3 -c '
import json, os, sys
root, rtl = sys.argv[1], sys.argv[2]
for path in json.load(open(os.path.join(root, "design.json")))["files"]:
    print(os.path.join(rtl, os.path.relpath(path, "rtl")))
' "$ROOT" "$RTL") || fail "cannot read design.json"
[ ${#design[@]} -gt 0 ] || fail "no RTL files listed"

for file in "${design[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done

# ============================================================================
# Build
# ============================================================================

rm -rf "$WORK"
mkdir -p "$WORK"

timeout 600 iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -DUNIT_DELAY= \
  -s count_reset_tb -I"$ROOT/tests/common" -o "$WORK/count_reset.vvp" -y "$RTL" -Y .sv \
  "${design[@]}" "$ROOT/tests/count_reset/count_reset_tb.sv" "$SRAM_MODEL" \
  "$KIT/primitives.v" "$KIT/sky130_fd_sc_hd.v" > "$WORK/build.log" 2>&1
status=$?

if [ $status -ne 0 ] || [ ! -f "$WORK/count_reset.vvp" ]; then
  grep -v 'constant selects in always_\*' "$WORK/build.log" | head -n 8
  fail "Icarus cannot build the design, see $WORK/build.log"
fi

# ============================================================================
# Run
# ============================================================================

timeout 900 vvp -n "$WORK/count_reset.vvp" > "$WORK/run.log" 2>&1
status=$?

grep '^count_reset:' "$WORK/run.log"
verdict=$(grep -E '^COUNT RESET (PASS|FAIL)' "$WORK/run.log" | tail -n 1)

[ -n "$verdict" ] || fail "no verdict from the testbench (exit $status), see $WORK/run.log"
echo "$verdict"
[ $status -eq 0 ] && [[ $verdict == "COUNT RESET PASS"* ]] || exit 1
