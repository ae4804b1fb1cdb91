#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_scan.sh  Scan shift simulation of a netlist in Icarus
# ----------------------------------------------------------------------------

set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
WORK=${SCAN_BUILD:-$ROOT/build/tests/scan}
KIT=${PDK_ROOT:-/nonexistent}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODEL=$ROOT/sim/sky130_sram_1kbyte_1rw1r_32x256_8.v

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

# ============================================================================
# Netlist
# ============================================================================

for file in "$KIT/primitives.v" "$KIT/sky130_fd_sc_hd.v" "$SRAM_MODEL"; do
  [ -f "$file" ] || fail "missing $file"
done

rm -rf "$WORK"
mkdir -p "$WORK"

# NETLIST names a netlist, or CHECK_DB a database to write one from
if [ -n "${NETLIST:-}" ]; then
  [ -f "$NETLIST" ] || fail "missing netlist $NETLIST"
  netlist=$(cd "$(dirname "$NETLIST")" && pwd)/$(basename "$NETLIST")
elif [ -n "${CHECK_DB:-}" ]; then
  [ -f "$CHECK_DB" ] || fail "missing database $CHECK_DB"
  netlist=$WORK/netlist.v
  CHECK_DB=$CHECK_DB NETLIST_OUT=$netlist timeout 600 \
    openroad -no_init -no_splash -threads 1 -exit "$ROOT/tests/scan/write_netlist.tcl" \
    > "$WORK/write_netlist.log" 2>&1
  [ -s "$netlist" ] || fail "no netlist written from $CHECK_DB, see $WORK/write_netlist.log"
else
  fail "neither NETLIST nor CHECK_DB given"
fi

# SCAN_FAULT breaks one chain of a copy, for the bad-input case
if [ -n "${SCAN_FAULT:-}" ]; then
  python3 "$ROOT/tests/scan/break_chain.py" "$netlist" "$WORK/broken.v" --fault "$SCAN_FAULT" \
    --library "$KIT/sky130_fd_sc_hd.v" --library "$SRAM_MODEL" \
    || fail "cannot break a chain of $netlist"
  netlist=$WORK/broken.v
fi

# ============================================================================
# Chains
# ============================================================================

timeout 300 python3 "$ROOT/tests/scan/trace_chains.py" "$netlist" \
  --library "$KIT/sky130_fd_sc_hd.v" --library "$SRAM_MODEL" --lengths "$WORK/lengths.txt" \
  || fail "chains of $netlist do not trace, no shift run"

lengths=()
while read -r chain clock length inverted; do
  lengths+=("+length$chain=$length" "+invert$chain=$inverted")
done < "$WORK/lengths.txt"
[ ${#lengths[@]} -eq 20 ] || fail "traced ${#lengths[@]} chain figures instead of 20"

# ============================================================================
# Build
# ============================================================================

# Flops switch one nanosecond after their clock edge. With zero delay, a
# clock tree of unequal depth lets a flop take its neighbour's new value.
timeout 600 iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s scan_tb -o "$WORK/scan.vvp" \
  "$netlist" "$ROOT/tests/scan/scan_tb.sv" "$SRAM_MODEL" \
  "$KIT/primitives.v" "$KIT/sky130_fd_sc_hd.v" > "$WORK/build.log" 2>&1
status=$?

if [ $status -ne 0 ] || [ ! -f "$WORK/scan.vvp" ]; then
  head -n 8 "$WORK/build.log"
  fail "Icarus cannot build the netlist, see $WORK/build.log"
fi

# ============================================================================
# Run
# ============================================================================

timeout 900 vvp -n "$WORK/scan.vvp" "${lengths[@]}" > "$WORK/run.log" 2>&1
status=$?

grep '^SCAN \(PASS\|FAIL\): chain' "$WORK/run.log"
verdict=$(grep -E '^SCAN (PASS|FAIL): [0-9]+ ' "$WORK/run.log" | tail -n 1)

[ -n "$verdict" ] || fail "no verdict from the testbench (exit $status), see $WORK/run.log"
echo "$verdict"
[ $status -eq 0 ] && [[ $verdict == "SCAN PASS"* ]] || exit 1
