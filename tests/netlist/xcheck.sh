#!/usr/bin/env bash
# Four-state reset check of the top netlist with its banks: tests/netlist/xcheck.sh [BANK_NETLIST [TOP_NETLIST]] [+ARGS]
# +all_outputs also fails on X at data outputs, and +verbose shows every X.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
bank_netlist=${BANK_NETLIST:-$root/build/flow-bank/results/asap7/vmu_bank/base/6_final.v}
top_netlist=${TOP_NETLIST:-$root/build/flow-top/results/asap7/vmu/base/6_final.v}
if [ $# -gt 0 ] && [[ $1 != +* ]]; then bank_netlist=$1; shift; fi
if [ $# -gt 0 ] && [[ $1 != +* ]]; then top_netlist=$1; shift; fi
build=${NETLIST_BUILD:-$root/build/netlist}/xcheck
limit=${SIM_TIMEOUT:-900}
rm -rf "$build"
mkdir -p "$build"
echo "== top: $bank_netlist $top_netlist"

"$root/tests/netlist/cells.sh" "$build/cells.v"
tclsh "$root/tests/netlist/cone.tcl" vmu "$build" "$bank_netlist" "$top_netlist" | tee "$build/cone.log"

start=$SECONDS
if ! iverilog -g2012 -s xcheck_tb -I "$build" -I "$root/tests/xcheck" -o "$build/xcheck.vvp" "$build/cells.v" \
    "$root/models/ram/vmu_ram_fault_pkg.sv" "$root"/models/ram/fakeram*.sv "$bank_netlist" "$top_netlist" \
    "$root/tests/netlist/xcheck_tb.sv" > "$build/compile.log" 2>&1; then
  grep -v 'ifnone with an edge-sensitive path' "$build/compile.log" | tail -20
  echo "XCHECK FAIL: the netlist does not compile"
  exit 1
fi
grep -v 'ifnone with an edge-sensitive path' "$build/compile.log" || true
status=0
timeout "$limit" vvp -n "$build/xcheck.vvp" "$@" > "$build/xcheck.log" 2>&1 || status=$?
cat "$build/xcheck.log"
echo "compile and simulation took $((SECONDS - start)) s"
if [ $status -eq 124 ]; then
  echo "XCHECK FAIL: no result within $limit s"
  exit 1
fi
[ $status -eq 0 ] && grep -q '^XCHECK PASS' "$build/xcheck.log"
