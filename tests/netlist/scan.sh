#!/usr/bin/env bash
# Scan shift simulation of the bank and top netlists: tests/netlist/scan.sh [BANK_NETLIST [TOP_NETLIST]]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
bank_netlist=${1:-${BANK_NETLIST:-$root/build/flow-bank/results/asap7/vmu_bank/base/6_final.v}}
top_netlist=${2:-${TOP_NETLIST:-$root/build/flow-top/results/asap7/vmu/base/6_final.v}}
build=${NETLIST_BUILD:-$root/build/netlist}/scan
levels=${SCAN_LEVELS:-bank top}
limit=${SIM_TIMEOUT:-900}
mkdir -p "$build"

"$root/tests/netlist/cells.sh" "$build/cells.v"
models=("$root/models/ram/vmu_ram_fault_pkg.sv" "$root"/models/ram/fakeram*.sv)

# One level: trace, compile and shift, with its own log and exit status
run_level() {
  local level=$1 module netlists work start status
  case $level in
    bank) module=vmu_bank; netlists=("$bank_netlist") ;;
    top) module=vmu; netlists=("$bank_netlist" "$top_netlist") ;;
    *) echo "SCAN FAIL: unknown level $level"; return 1 ;;
  esac
  work=$build/$level
  rm -rf "$work"
  mkdir -p "$work"
  echo "== $level: ${netlists[*]}"

  if ! tclsh "$root/tests/netlist/chains.tcl" $module "$work" "${netlists[@]}" > "$work/chains.log" 2>&1; then
    cat "$work/chains.log"
    echo "SCAN FAIL $level: the chains do not trace"
    return 1
  fi
  cat "$work/chains.log"

  start=$SECONDS
  if ! iverilog -g2012 -s scan_tb -I "$work" -o "$work/scan.vvp" "$build/cells.v" "${models[@]}" "${netlists[@]}" \
      "$root/tests/netlist/scan_tb.sv" > "$work/compile.log" 2>&1; then
    grep -v 'ifnone with an edge-sensitive path' "$work/compile.log" | tail -20
    echo "SCAN FAIL $level: the netlist does not compile"
    return 1
  fi
  grep -v 'ifnone with an edge-sensitive path' "$work/compile.log" || true
  status=0
  timeout "$limit" vvp -n "$work/scan.vvp" > "$work/scan.log" 2>&1 || status=$?
  cat "$work/scan.log"
  echo "$level: compile and shift took $((SECONDS - start)) s"
  if [ $status -eq 124 ]; then
    echo "SCAN FAIL $level: no result within $limit s"
    return 1
  fi
  if [ $status -ne 0 ] || ! grep -q '^SCAN PASS' "$work/scan.log"; then
    echo "SCAN FAIL $level"
    return 1
  fi
}

# The levels run side by side, one thread each.
pids=()
for level in $levels; do
  run_level "$level" > "$build/$level.out" 2>&1 &
  pids+=($!)
done
failed=0
index=0
for level in $levels; do
  wait "${pids[$index]}" || failed=1
  cat "$build/$level.out"
  index=$((index + 1))
done
exit $failed
