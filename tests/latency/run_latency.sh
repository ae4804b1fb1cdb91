#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_latency.sh  Build and run the latency testbench under Verilator
# ----------------------------------------------------------------------------

set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
WORK=${LATENCY_BUILD:-$ROOT/build/tests/latency}
KIT=${PDK_ROOT:-/nonexistent}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODEL=$ROOT/sim/sky130_sram_1kbyte_1rw1r_32x256_8.v

fail() {
  echo "LATENCY FAIL: $*"
  exit 1
}

# ============================================================================
# Sources
# ============================================================================

for file in "$KIT/primitives.v" "$KIT/sky130_fd_sc_hd.v" "$SRAM_MODEL"; do
  [ -f "$file" ] || fail "missing $file"
done

# NETLIST replaces the RTL with a gate-level netlist, and SUBSTITUTES replace
# the RTL files of the same name with fault cases
if [ -n "${NETLIST:-}" ]; then
  [ -f "$NETLIST" ] || fail "missing netlist $NETLIST"
  design=("$NETLIST")
  library=()
else
  mapfile -t design < <(python3 - "$ROOT" ${SUBSTITUTES:-} <<'EOF'
import json, os, sys
root = sys.argv[1]
replaced = {os.path.basename(path) for path in sys.argv[2:]}
for path in json.load(open(os.path.join(root, "design.json")))["files"]:
    if os.path.basename(path) not in replaced:
        print(os.path.join(root, path))
for path in sys.argv[2:]:
    print(os.path.abspath(path))
EOF
  ) || fail "cannot read design.json"
  [ ${#design[@]} -gt 0 ] || fail "no RTL files listed"
  library=(-y "$ROOT/rtl")
fi

for file in "${design[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done

# ============================================================================
# Build
# ============================================================================

rm -rf "$WORK"
mkdir -p "$WORK"

# A netlist's probes are its register pins, found by name unless
# LATENCY_DEFINES gives them. Escaped names need the file, because a
# command-line define cannot carry their closing space.
probes=()
if [ -n "${NETLIST:-}" ] && [ -z "${LATENCY_DEFINES:-}" ]; then
  python3 "$ROOT/tests/latency/netlist_probes.py" "$NETLIST" "$WORK/netlist_probes.svh" \
    || fail "no probe names found in $NETLIST"
  probes=("$WORK/netlist_probes.svh")
  sed 's/^/latency: /' "$WORK/netlist_probes.svh"
fi

# A netlist model is compiled without C++ optimization, which cuts its build
# from about 12 minutes to 3 and leaves a run of under a minute
compile=()
if [ -n "${NETLIST:-}" ]; then
  compile=(-MAKEFLAGS OPT_FAST=-O0)
fi

# The kit's cell models come last because they set default_nettype none
timeout 900 verilator --binary --timing --assert -j 2 \
  -Wno-fatal -Wno-lint -Wno-style "${compile[@]}" \
  --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= ${LATENCY_DEFINES:-} \
  --top-module latency_tb -I"$ROOT/tests/latency" -I"$ROOT/tests/common" "${library[@]}" \
  "${design[@]}" "${probes[@]}" "$ROOT/tests/latency/latency_tb.sv" "$SRAM_MODEL" \
  "$KIT/primitives.v" "$KIT/sky130_fd_sc_hd.v" \
  -Mdir "$WORK/obj" > "$WORK/build.log" 2>&1 \
  || { grep -m 5 '%Error' "$WORK/build.log"; fail "Verilator build failed, see $WORK/build.log"; }

# ============================================================================
# Run
# ============================================================================

timeout 600 "$WORK/obj/Vlatency_tb" +verilator+seed+${SEED:-1} > "$WORK/run.log" 2>&1
status=$?

grep '^latency:' "$WORK/run.log"
verdict=$(grep -E '^LATENCY (PASS|FAIL)' "$WORK/run.log" | tail -n 1)

[ -n "$verdict" ] || fail "no verdict from the testbench (exit $status), see $WORK/run.log"
echo "$verdict"
[ $status -eq 0 ] && [[ $verdict == "LATENCY PASS"* ]] || exit 1
