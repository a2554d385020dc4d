#!/bin/bash
# Flat timing of vmu across its banks: every mode at SS and FF, from the final netlists and SPEF
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

top_results=build/flow-top/results/asap7/vmu/base
bank_results=build/flow-bank/results/asap7/vmu_bank/base
top_netlist=$top_results/6_final.v
bank_netlist=$bank_results/6_final.v
top_spef=$top_results/6_final.spef
bank_spef=$bank_results/6_final.spef
out=build/flat-sta
modes="func shift bist tap"
corners="SS FF"
ideal=0
unannotated=10

usage() {
  echo "usage: $0 [--top-netlist FILE] [--bank-netlist FILE] [--top-spef FILE] [--bank-spef FILE]" >&2
  echo "       [--ideal] [--out DIR] [--modes 'func shift bist tap'] [--corners 'SS FF'] [--unannotated N]" >&2
  exit 2
}

while [ $# -gt 0 ]; do
  case $1 in
    --top-netlist) top_netlist=$2; shift 2 ;;
    --bank-netlist) bank_netlist=$2; shift 2 ;;
    --top-spef) top_spef=$2; shift 2 ;;
    --bank-spef) bank_spef=$2; shift 2 ;;
    # Before routing there is no SPEF: wires and clocks are ideal. Never for sign-off.
    --ideal) ideal=1; shift ;;
    --out) out=$2; shift 2 ;;
    --modes) modes=$2; shift 2 ;;
    --corners) corners=$2; shift 2 ;;
    --unannotated) unannotated=$2; shift 2 ;;
    *) usage ;;
  esac
done

# OpenSTA only. OpenROAD links the banks as hierarchy only with link_design -hier, which it calls unfinished, and there
# it left about 2,600 drivers on the bank edge without parasitics.
if ! command -v sta >/dev/null; then
  echo "flat_sta: sta is not on PATH"
  echo "FLAT FAIL"
  exit 1
fi

# libraries from the top's flow settings
flow_home=${FLOW_HOME:-/opt/orfs/flow}
settings=$(make --no-print-directory -f "$flow_home/Makefile" DESIGN_CONFIG="$root/flow/vmu/config.mk" \
  WORK_HOME="$root/$out/orfs" print-WC_NLDM_LIB_FILES print-BC_NLDM_LIB_FILES print-TOP_MACRO_LIBS 2>&1)
setting() {
  sed -n "s/^$1: //p" <<<"$settings"
}
macro_libs=$(setting TOP_MACRO_LIBS)
if [ -z "$macro_libs" ] || [ -z "$(setting WC_NLDM_LIB_FILES)" ] || [ -z "$(setting BC_NLDM_LIB_FILES)" ]; then
  echo "flat_sta: no library lists from the flow settings:"
  echo "$settings"
  echo "FLAT FAIL"
  exit 1
fi

mkdir -p "$out"
export FLAT_TOP_NETLIST=$top_netlist FLAT_BANK_NETLIST=$bank_netlist FLAT_TOP_SPEF=$top_spef FLAT_BANK_SPEF=$bank_spef
export FLAT_IDEAL=$ideal FLAT_UNANNOTATED=$unannotated

# one corner at a time, each mode in a session of its own
status=0
summary=()
for corner in $corners; do
  case $corner in
    SS) libs="$(setting WC_NLDM_LIB_FILES) $macro_libs" ;;
    FF) libs="$(setting BC_NLDM_LIB_FILES) $macro_libs" ;;
    *) echo "flat_sta: unknown corner $corner"; status=1; continue ;;
  esac
  start=$(date +%s)
  for mode in $modes; do
    log=$out/${mode}_$corner.log
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_LIBS=$libs FLAT_REPORTS=$out/${mode}_$corner \
      sta -no_init -no_splash -exit -threads 1 "$root/scripts/checks/flat_sta.tcl" >"$log" 2>&1
    code=$?
    grep -E '^(fault|totals|banks|unannotated|no parasitics|leaf|mode pins)' "$log" | sed "s/^/  /"
    line=$(grep -E "^FLAT $mode $corner setup_wns " "$log" | tail -1)
    if [ -z "$line" ]; then
      line="FLAT $mode $corner setup_wns none hold_wns none"
      echo "  $mode $corner: no result, see $log"
      code=1
    fi
    echo "$line"
    summary+=("$line")
    [ $code -eq 0 ] || status=1
  done
  echo "corner $corner: $(( $(date +%s) - start )) s"
done

echo
printf '%s\n' "${summary[@]}"
if [ $status -eq 0 ] && [ $ideal -eq 0 ]; then
  echo "FLAT PASS"
elif [ $status -eq 0 ]; then
  # Ideal wires and clocks prove nothing for sign-off.
  echo "flat_sta: ideal run, no parasitics read"
  echo "FLAT FAIL"
  status=1
else
  echo "FLAT FAIL"
fi
exit $status
