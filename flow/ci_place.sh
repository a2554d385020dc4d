#!/usr/bin/env bash
# Bank partition from synthesis through global placement, then the floorplan, constraint and supply checks.
# Usage: flow/ci_place.sh [work folder], from the repository root. Runs on 8 threads.
set -euo pipefail
cd "$(dirname "$0")/.."
work=${1:-build/flow-ci}
results=$work/results/asap7/vmu_bank/base
orfs=(make --no-print-directory -f flow/Makefile.inc BANK_WORK="$PWD/$work" NUM_CORES=8)
status=0

"${orfs[@]}" bank-gp

# floorplan and scan targets
"${orfs[@]}" bank-run RUN_SCRIPT="$PWD/scripts/flow/check_floorplan.tcl" CHECK_STAGE=3_3_place_gp || status=1

# supply pins and grid
CHECK_DB=$results/3_3_place_gp.odb openroad -no_splash -exit scripts/flow/check_supply.tcl || status=1

# Constraints of every mode, read on the placed bank. A warning while an SDC is read counts as a failure, since it
# is how OpenSTA reports a name that matches nothing.
for mode in func shift bist flow; do
  log=$work/check_setup_$mode.log
  read_only=$([ $mode = shift ] && echo 1 || echo 0)
  "${orfs[@]}" bank-run RUN_SCRIPT="$PWD/scripts/flow/check_setup.tcl" CHECK_STAGE=3_3_place_gp \
    CHECK_SDC=constraints/vmu_bank_$mode.sdc CHECK_READ_ONLY=$read_only > "$log" 2>&1 || status=1
  warnings=$(sed -n '/^check_setup: reading/,/^check_setup: read /p' "$log" | grep -c -E '\[(WARNING|ERROR) ' || true)
  grep '^check_setup:' "$log" || { echo "check_setup did not run for $mode"; status=1; }
  if [ "$warnings" -ne 0 ]; then
    sed -n '/^check_setup: reading/,/^check_setup: read /p' "$log" | grep -E '\[(WARNING|ERROR) '
    status=1
  fi
done

[ $status -eq 0 ] && echo "ci_place: PASS" || echo "ci_place: FAIL"
exit $status
