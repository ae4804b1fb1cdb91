#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_xprop.sh  Build and run the four-state reset check in Icarus
# ----------------------------------------------------------------------------

set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
WORK=${XPROP_BUILD:-$ROOT/build/tests/xprop}
KIT=${PDK_ROOT:-/nonexistent}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODEL=$ROOT/sim/sky130_sram_1kbyte_1rw1r_32x256_8.v

fail() {
  echo "XPROP FAIL: $*"
  exit 1
}

# ============================================================================
# Sources
# ============================================================================

for file in "$KIT/primitives.v" "$KIT/sky130_fd_sc_hd.v" "$SRAM_MODEL"; do
  [ -f "$file" ] || fail "missing $file"
done

# NETLIST replaces the RTL with a gate-level netlist
if [ -n "${NETLIST:-}" ]; then
  [ -f "$NETLIST" ] || fail "missing netlist $NETLIST"
  design=("$NETLIST")
  library=()
else
  mapfile -t design < <(python3 -c '
import json, os, sys
root = sys.argv[1]
for path in json.load(open(os.path.join(root, "design.json")))["files"]:
    print(os.path.join(root, path))
' "$ROOT") || fail "cannot read design.json"
  [ ${#design[@]} -gt 0 ] || fail "no RTL files listed"
  library=(-y "$ROOT/rtl" -Y .sv)
fi

for file in "${design[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done

# ============================================================================
# Build
# ============================================================================

rm -rf "$WORK"
mkdir -p "$WORK"

# Concurrent assertions are left to the Verilator runs. Netlist flops switch
# one nanosecond after their clock edge, because with zero delay a clock tree
# of unequal depth lets a flop take its neighbour's new value.
timeout 600 iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -DUNIT_DELAY=#1 \
  -s xprop_tb -I"$ROOT/tests/common" -o "$WORK/xprop.vvp" "${library[@]}" \
  "${design[@]}" "$ROOT/tests/xprop/xprop_tb.sv" "$SRAM_MODEL" \
  "$KIT/primitives.v" "$KIT/sky130_fd_sc_hd.v" > "$WORK/build.log" 2>&1
status=$?

if [ $status -ne 0 ] || [ ! -f "$WORK/xprop.vvp" ]; then
  grep -v 'constant selects in always_\*' "$WORK/build.log" | head -n 8
  fail "Icarus cannot build the design, see $WORK/build.log"
fi

# ============================================================================
# Run
# ============================================================================

# XPROP_PLUSARGS selects a bad-input case
timeout 900 vvp -n "$WORK/xprop.vvp" ${XPROP_PLUSARGS:-} > "$WORK/run.log" 2>&1
status=$?

grep '^xprop:' "$WORK/run.log"
verdict=$(grep -E '^XPROP (PASS|FAIL)' "$WORK/run.log" | tail -n 1)

[ -n "$verdict" ] || fail "no verdict from the testbench (exit $status), see $WORK/run.log"
echo "$verdict"
[ $status -eq 0 ] && [[ $verdict == "XPROP PASS"* ]] || exit 1
