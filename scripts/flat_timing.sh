#!/usr/bin/env bash
# Flat timing of kvs across both levels
set -uo pipefail
cd "$(dirname "$0")/.."

# Sign-off runs of both levels, and what to time
TOP_RUN=${TOP_RUN:-build/signoff-runs/kvs-full}
BANK_RUN=${BANK_RUN:-build/signoff-runs/kvs_bank-full}
MODES=${MODES:-func shift}
CORNERS=${CORNERS:-SS FF}
export FLAT_OUT=${FLAT_OUT:-build/flat_timing}
export FLAT_THREADS=${FLAT_THREADS:-4}
export FLAT_LIB_DIR=${FLAT_LIB_DIR:-/opt/orfs/flow/platforms/asap7/lib/NLDM}
export FLAT_INSTANCE_SPEFS=${INSTANCE_SPEFS:-}
top_netlist=${TOP_NETLIST:-$TOP_RUN/layout/final.v}
bank_func_sdc=${BANK_FUNC_SDC:-constraints/kvs_bank.func.sdc}
top_func_sdc=${TOP_FUNC_SDC:-constraints/kvs.func.sdc}
bank_netlist=${BANK_NETLIST:-$BANK_RUN/layout/final.v}
mkdir -p "$FLAT_OUT"

if ! command -v sta >/dev/null 2>&1; then
  echo "flat timing: FAIL: sta is not installed"
  exit 1
fi

# Run the timer once, then hold its summary to a verdict line
# $1 is the run's tag, $2 the verdict that a good run ends with.
run_timer() {
  local summary=$FLAT_OUT/summary_$1.txt
  local log=$FLAT_OUT/$1.log
  local start=$SECONDS
  echo "flat timing: $1, log $log"
  sta -no_splash -exit scripts/flat_timing.tcl > "$log" 2>&1
  local status=$?
  echo "flat timing: $1 took $((SECONDS - start)) s, exit $status"
  if [ -f "$summary" ]; then
    cat "$summary"
  else
    tail -20 "$log"
  fi
  echo
  if [ $status -ne 0 ]; then
    echo "flat timing: FAIL: $1, the timer exited with $status"
    return 1
  fi
  if ! grep -q "^result $2" "$summary" 2>/dev/null \
      || ! grep -Eq "^worst setup -?[0-9.]+ ps, worst hold -?[0-9.]+ ps" "$summary"; then
    echo "flat timing: FAIL: $1, no result could be read from $summary"
    return 1
  fi
  return 0
}

failed=0
for mode in $MODES; do
  for corner in $CORNERS; do
    export FLAT_MODE=$mode FLAT_CORNER=$corner
    bank_spef=${BANK_SPEF-$BANK_RUN/parasitics/$corner.spef}

    # Time the partition alone at its own budgets, for the pin by pin comparison
    export FLAT_TOP=kvs_bank FLAT_TOP_NETLIST=$bank_netlist FLAT_TOP_SPEF=$bank_spef
    bank_sdc=constraints/kvs_bank.$mode.sdc
    top_sdc=constraints/kvs.$mode.sdc
    if [ "$mode" = func ]; then
      bank_sdc=$bank_func_sdc
      top_sdc=$top_func_sdc
    fi
    export FLAT_SDC=$bank_sdc FLAT_ALONE_PINS=
    if ! run_timer "kvs_bank_${mode}_$corner" DONE; then
      failed=1
    fi

    # Time the whole design flat
    export FLAT_TOP=kvs FLAT_TOP_NETLIST=$top_netlist FLAT_TOP_SPEF=${TOP_SPEF:-$TOP_RUN/parasitics/$corner.spef}
    export FLAT_BANK_NETLIST=$bank_netlist FLAT_BANK_SPEF=$bank_spef FLAT_SDC=$top_sdc
    export FLAT_ALONE_PINS=$FLAT_OUT/pins_kvs_bank_${mode}_$corner.tsv
    if ! run_timer "${mode}_$corner" PASS; then
      failed=1
    fi
  done
done

if [ $failed -ne 0 ]; then
  echo "flat timing: FAIL"
  exit 1
fi
echo "flat timing: PASS"
