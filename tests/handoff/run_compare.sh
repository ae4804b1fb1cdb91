#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_compare.sh  Timing models against the block at every corner
# ----------------------------------------------------------------------------

set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
WORK=${COMPARE_BUILD:-$ROOT/build/tests/models}
MODELS=${COMPARE_MODELS:-$ROOT/build/handoff}
DATABASE=${COMPARE_DB:-$ROOT/build/flow/final/6_final.odb}
SIGNOFF=${COMPARE_SIGNOFF:-$ROOT/build/signoff/tonopah_src}
THREADS=${COMPARE_THREADS:-4}
CORNERS="ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95"

mkdir -p "$WORK"
failures=()

# ============================================================================
# Sessions
# ============================================================================

for corner in $CORNERS; do
  block=$WORK/block_$corner.tsv
  constraints=$WORK/block_$corner.sdc

  # The block's sessions depend on the database and sign-off's parasitics
  # only, so a rerun on other models may keep them
  if [ "${COMPARE_KEEP_BLOCK:-0}" != 1 ] || [ ! -s "$block" ] || [ ! -s "$constraints" ]; then
    rm -f "$block" "$constraints"
    PORTS_CORNER=$corner PORTS_DB=$DATABASE PORTS_SPEF=$SIGNOFF/parasitics/$corner.spef \
      PORTS_OUT=$block PORTS_SDC_OUT=$constraints \
      timeout 3600 openroad -no_init -no_splash -threads "$THREADS" -exit "$ROOT/tests/handoff/block_ports.tcl" \
      > "$WORK/block_$corner.log" 2>&1
    if ! grep -q "^block_ports: $corner pass" "$WORK/block_$corner.log"; then
      grep -m 3 -E '^block_ports: fail|ERROR|Error|Signal' "$WORK/block_$corner.log"
      failures+=("$corner block session, see $WORK/block_$corner.log")
      rm -f "$block"
      continue
    fi
  fi

  rm -f "$WORK/model_$corner.tsv"
  PORTS_CORNER=$corner MODEL_LATE=$MODELS/tonopah_src_$corner.lib MODEL_EARLY=$MODELS/tonopah_src_${corner}_early.lib \
    PORTS_SDC=$constraints PORTS_BLOCK=$block PORTS_OUT=$WORK/model_$corner.tsv \
    timeout 900 sta -no_init -no_splash -threads "$THREADS" -exit "$ROOT/tests/handoff/model_ports.tcl" \
    > "$WORK/model_$corner.log" 2>&1
  if ! grep -q "^model_ports: $corner pass" "$WORK/model_$corner.log"; then
    grep -m 3 -E '^model_ports: fail|ERROR|Error|Signal' "$WORK/model_$corner.log"
    failures+=("$corner model session, see $WORK/model_$corner.log")
    rm -f "$WORK/model_$corner.tsv"
  fi
done

# ============================================================================
# Verdict
# ============================================================================

python3 "$ROOT/tests/handoff/compare_models.py" --work "$WORK" --signoff "$SIGNOFF/timing/func" \
  | tee "$WORK/compare.txt"
status=${PIPESTATUS[0]}

if [ ${#failures[@]} -gt 0 ]; then
  message=$(printf '%s; ' "${failures[@]}")
  echo "MODELS FAIL: ${message%; }"
  exit 1
fi
exit "$status"
