#!/bin/bash
# Clock sessions of both levels at each corner, then the physical targets
set -uo pipefail
cd "$(dirname "$0")/../.."

export LATENCY_DIR=${LATENCY_DIR:-build/checks}
export CORNERS=${CORNERS:-slow fast}
BANK_WORK=${BANK_WORK:-$PWD/build/flow-bank}
TOP_WORK=${TOP_WORK:-$PWD/build/flow-top}
export BANK_RESULTS=${BANK_RESULTS:-$BANK_WORK/results/asap7/vmu_bank/base}
export TOP_RESULTS=${TOP_RESULTS:-$TOP_WORK/results/asap7/vmu/base}
mkdir -p "$LATENCY_DIR"
LATENCY_DIR=$(cd "$LATENCY_DIR" && pwd)

# A session that fails leaves no file, and its targets fail.
for corner in $CORNERS; do
  for level in bank top; do
    name=$([ $level = bank ] && echo vmu_bank || echo vmu)
    file=$LATENCY_DIR/latency_${name}_$corner.txt
    rm -f "$file"
    if ! make -f flow/Makefile.inc $level-run BANK_VIEWS= NUM_CORES=2 CORNERS=$corner BANK_WORK="$BANK_WORK" TOP_WORK="$TOP_WORK" \
        LATENCY_FILE="$file" RUN_SCRIPT=$PWD/scripts/checks/latency.tcl > "$LATENCY_DIR/latency_${name}_$corner.log" 2>&1; then
      echo "latency session $name $corner failed, see $LATENCY_DIR/latency_${name}_$corner.log"
      rm -f "$file"
    fi
  done
done

openroad -no_splash -threads 2 -exit scripts/checks/targets.tcl
