#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_sweep.sh  Bench runs over seeds and sample clock periods
# ----------------------------------------------------------------------------

set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
WORK=${SWEEP_BUILD:-$ROOT/build/tests/bench_sweep}
KIT=${PDK_ROOT:-/nonexistent}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
JOBS=${SWEEP_JOBS:-4}

# Each group is "test periods seeds"
GROUPS_DEFAULT="ring_hold:12.121,11.9,12.5,13.3,15.0:1-30
workload,settings,stops,resets,backpressure,ring,ring_open,ring_close,ring_reset:12.121,11.9,15.0:1-6"
SWEEP_GROUPS=${SWEEP_GROUPS:-$GROUPS_DEFAULT}

fail() {
  echo "SWEEP FAIL: $*"
  exit 1
}

# ============================================================================
# Sources
# ============================================================================

for file in "$KIT/primitives.v" "$KIT/sky130_fd_sc_hd.v" "$ROOT/sim/sky130_sram_1kbyte_1rw1r_32x256_8.v"; do
  [ -f "$file" ] || fail "missing $file"
done

# SUBSTITUTES replace the RTL files of the same name with fault cases
mapfile -t design < <(python3 - "$ROOT" ${SUBSTITUTES:-} <<'PY'
import json, os, sys
root = sys.argv[1]
replaced = {os.path.basename(path) for path in sys.argv[2:]}
for path in json.load(open(os.path.join(root, "design.json")))["files"]:
    if os.path.basename(path) not in replaced:
        print(os.path.join(root, path))
for path in sys.argv[2:]:
    print(os.path.abspath(path))
PY
) || fail "cannot read design.json"
[ ${#design[@]} -gt 0 ] || fail "no RTL files listed"

for file in "${design[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done

# ============================================================================
# Build
# ============================================================================

rm -rf "$WORK"
mkdir -p "$WORK/runs"

verilator --binary --timing -j "$JOBS" -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
  --top-module tonopah_src_tb --timescale 1ns/1ps --Mdir "$WORK/obj" -o bench \
  "$KIT/primitives.v" "$KIT/sky130_fd_sc_hd.v" "${design[@]}" \
  "$ROOT/sim/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
  "$ROOT/tb/src_reference_model_pkg.sv" "$ROOT/tb/tonopah_src_tb.sv" \
  > "$WORK/build.log" 2>&1 || fail "bench does not build, see $WORK/build.log"
[ -x "$WORK/obj/bench" ] || fail "no bench binary"

# ============================================================================
# Runs
# ============================================================================

: > "$WORK/list"
while IFS=: read -r tests periods seeds; do
  [ -n "$tests" ] || continue
  [ -n "$periods" ] && [ -n "$seeds" ] || fail "group '$tests:$periods:$seeds' is incomplete"
  for test in ${tests//,/ }; do
    for period in ${periods//,/ }; do
      for seed in $(seq ${seeds%-*} ${seeds#*-}); do
        echo "$test $period $seed" >> "$WORK/list"
      done
    done
  done
done <<< "$SWEEP_GROUPS"
total=$(wc -l < "$WORK/list")
[ "$total" -gt 0 ] || fail "no runs listed"

# A run passes only with BENCH PASS as its verdict, in time
cd "$ROOT"
xargs -P "$JOBS" -L 1 sh -c '
  log="$0/runs/$1.$2.$3.log"
  timeout 300 "$0/obj/bench" +test=$1 +period_ns=$2 +seed=$3 > "$log" 2>&1
  status=$?
  if [ $status -eq 0 ] && grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
    echo "PASS $1 $2 $3"
  else
    reason=$(grep -m 1 "BENCH FAIL at" "$log" || echo "exit $status, no verdict")
    echo "FAIL $1 $2 $3 $reason"
  fi' "$WORK" < "$WORK/list" | sort -k2,2 -k3,3n -k4,4n > "$WORK/results"

passed=$(grep -c "^PASS " "$WORK/results")
counted=$(wc -l < "$WORK/results")
[ "$counted" -eq "$total" ] || fail "$counted verdicts for $total runs"

awk '{ key = $2 " at " $3 " ns"; runs[key]++; if ($1 == "PASS") good[key]++ }
     END { for (key in runs) printf "sweep: %-26s %3d of %3d passed\n", key, good[key], runs[key] }' \
  "$WORK/results" | sort
grep "^FAIL " "$WORK/results"

if [ "$passed" -eq "$total" ]; then
  echo "SWEEP PASS: $passed of $total runs passed"
else
  echo "SWEEP FAIL: $passed of $total runs passed"
  exit 1
fi
