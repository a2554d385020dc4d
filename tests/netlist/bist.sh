#!/usr/bin/env bash
# Memory BIST from the TAP on the top netlist with its banks: tests/netlist/bist.sh [BANK_NETLIST [TOP_NETLIST]]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
bank_netlist=${1:-${BANK_NETLIST:-$root/build/flow-bank/results/asap7/vmu_bank/base/6_final.v}}
top_netlist=${2:-${TOP_NETLIST:-$root/build/flow-top/results/asap7/vmu/base/6_final.v}}
build=${NETLIST_BUILD:-$root/build/netlist}/bist
macros=${BIST_MACROS:-25}
limit=${SIM_TIMEOUT:-900}
rm -rf "$build"
mkdir -p "$build"
echo "== top: $bank_netlist $top_netlist"

# Instruction codes and IDCODE value of the TAP's RTL
tap=$root/rtl/periph/vmu_tap.sv
code() {
  sed -n "s/^\s*localparam logic \[3:0\] $1 = 4'b\([01]\{4\}\);.*/\1/p" "$tap"
}
idcode_code=$(code IDCODE)
start_code=$(code MBIST_START)
status_code=$(code MBIST_STATUS)
idcode_value=$(sed -n "s/^\s*localparam logic \[31:0\] IDCODE_VALUE = 32'h\([0-9A-Fa-f_]*\);.*/\1/p" "$tap" | tr -d _)
if [ -z "$idcode_code" ] || [ -z "$start_code" ] || [ -z "$status_code" ] || [ -z "$idcode_value" ]; then
  echo "BIST FAIL: instruction codes or IDCODE value not found in $tap"
  exit 1
fi
echo "TAP RTL IDCODE $idcode_code MBIST_START $start_code MBIST_STATUS $status_code IDCODE_VALUE $idcode_value"

start=$SECONDS
if ! tclsh "$root/tests/netlist/bist_map.tcl" "$build" "$macros" "$bank_netlist" "$top_netlist" > "$build/map.log" 2>&1; then
  cat "$build/map.log"
  echo "BIST FAIL: the pass bits do not map onto the macros"
  exit 1
fi
cat "$build/map.log"

"$root/tests/netlist/cells.sh" "$build/cells.v"
if ! iverilog -g2012 -s bist_tb -I "$build" -o "$build/bist.vvp" "$build/cells.v" "$root/models/ram/vmu_ram_fault_pkg.sv" \
    "$root"/models/ram/fakeram*.sv "$bank_netlist" "$top_netlist" "$root/tests/netlist/bist_tb.sv" \
    > "$build/compile.log" 2>&1; then
  grep -v 'ifnone with an edge-sensitive path' "$build/compile.log" | tail -20
  echo "BIST FAIL: the netlist does not compile"
  exit 1
fi
grep -v 'ifnone with an edge-sensitive path' "$build/compile.log" || true

# The log names its netlists, for the test description.
status=0
echo "netlists $bank_netlist $top_netlist" > "$build/bist.log"
timeout "$limit" vvp -n "$build/bist.vvp" +idcode_code=$idcode_code +start_code=$start_code +status_code=$status_code \
  +idcode_value=$idcode_value >> "$build/bist.log" 2>&1 || status=$?
cat "$build/bist.log"
echo "map, compile and simulation took $((SECONDS - start)) s"
if [ $status -eq 124 ]; then
  echo "BIST FAIL: no result within $limit s"
  exit 1
fi
if [ $status -ne 0 ] || ! grep -q '^BIST PASS [0-9]* macros' "$build/bist.log"; then
  echo "BIST FAIL"
  exit 1
fi
