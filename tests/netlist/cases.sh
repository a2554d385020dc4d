#!/usr/bin/env bash
# Bad inputs for the netlist checks, each of which must make its check fail: tests/netlist/cases.sh [BANK_NETLIST [TOP_NETLIST]]
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
bank_netlist=${1:-${BANK_NETLIST:-$root/build/flow-bank/results/asap7/vmu_bank/base/6_final.v}}
top_netlist=${2:-${TOP_NETLIST:-$root/build/flow-top/results/asap7/vmu/base/6_final.v}}
build=${NETLIST_BUILD:-$root/build/netlist}/cases
cases=$root/tests/cases/netlist
rm -rf "$build"
mkdir -p "$build"
failed=0

# A bad input only shows something if the good netlists pass the same checks.
if ! NETLIST_BUILD=$build/good SCAN_LEVELS=bank "$root/tests/netlist/scan.sh" "$bank_netlist" "$top_netlist" \
    > "$build/good_scan_bank.log" 2>&1; then
  echo "CASES FAIL: the bank netlist fails its own scan check, see $build/good_scan_bank.log"
  exit 1
fi
if ! tclsh "$root/tests/netlist/chains.tcl" vmu "$build/good/top" "$bank_netlist" "$top_netlist" \
    > "$build/good_chains_top.log" 2>&1; then
  echo "CASES FAIL: the top netlist's chains do not trace, see $build/good_chains_top.log"
  exit 1
fi
if ! NETLIST_BUILD=$build/good "$root/tests/netlist/xcheck.sh" "$bank_netlist" "$top_netlist" \
    > "$build/good_xcheck.log" 2>&1; then
  echo "CASES FAIL: the netlists fail their own four-state check, see $build/good_xcheck.log"
  exit 1
fi
if ! NETLIST_BUILD=$build/good "$root/tests/netlist/bist.sh" "$bank_netlist" "$top_netlist" > "$build/good_bist.log" 2>&1; then
  echo "CASES FAIL: the netlists fail their own BIST check, see $build/good_bist.log"
  exit 1
fi

# Runs a check that must fail, and looks for the line that says why
expect_failure() {
  local name=$1 pattern=$2
  shift 2
  if "$@" > "$build/$name.log" 2>&1; then
    echo "CASES FAIL $name: the check passed"
    failed=1
  elif ! grep -E -m1 "$pattern" "$build/$name.log"; then
    echo "CASES FAIL $name: the check failed without a line matching '$pattern', see $build/$name.log"
    failed=1
  else
    echo "case $name: failed as expected"
  fi
}

# Broken chains
tclsh "$cases/scan_bypassed_flop.tcl" "$bank_netlist" "$build/scan_bypassed_flop.v" || failed=1
expect_failure scan_bypassed_flop '^ERROR chain [0-9]+: net .* branches' \
  env NETLIST_BUILD=$build/scan_bypassed_flop SCAN_LEVELS=bank "$root/tests/netlist/scan.sh" "$build/scan_bypassed_flop.v"

tclsh "$cases/scan_swapped_flops.tcl" "$bank_netlist" "$top_netlist" "$build/scan_swapped_flops.v" || failed=1
expect_failure scan_swapped_flops '^ERROR ' \
  env NETLIST_BUILD=$build/scan_swapped_flops SCAN_LEVELS=top "$root/tests/netlist/scan.sh" "$bank_netlist" \
  "$build/scan_swapped_flops.v"

# A chain that traces but does not shift
tclsh "$cases/scan_enable_low.tcl" "$bank_netlist" "$build/scan_enable_low.v" || failed=1
expect_failure scan_enable_low '^SCAN ERROR chain [0-9]+' \
  env NETLIST_BUILD=$build/scan_enable_low SCAN_LEVELS=bank "$root/tests/netlist/scan.sh" "$build/scan_enable_low.v"

# A flop that reset does not reach
tclsh "$cases/reset_lost.tcl" "$bank_netlist" "$top_netlist" "$build/reset_lost.v" || failed=1
expect_failure reset_lost '^XCHECK ERROR .*(flop .* is X|output .* is)' \
  env NETLIST_BUILD=$build/reset_lost "$root/tests/netlist/xcheck.sh" "$bank_netlist" "$build/reset_lost.v"

# A BIST that compares nothing in the banks, and a macro count that the netlist does not have
tclsh "$cases/bist_compare_off.tcl" "$bank_netlist" "$build/bist_compare_off.v" || failed=1
expect_failure bist_compare_off '^BIST ERROR bank fault: bit [0-9]+ .* but its read bit is stuck' \
  env NETLIST_BUILD=$build/bist_compare_off "$root/tests/netlist/bist.sh" "$build/bist_compare_off.v" "$top_netlist"
expect_failure bist_macro_count '^ERROR 25 macros in the netlist, 24 expected' \
  env NETLIST_BUILD=$build/bist_macro_count BIST_MACROS=24 "$root/tests/netlist/bist.sh" "$bank_netlist" "$top_netlist"

# Checks that cannot run
expect_failure missing_netlist 'cannot read netlist' \
  env NETLIST_BUILD=$build/missing_netlist SCAN_LEVELS=bank "$root/tests/netlist/scan.sh" "$build/none.v"
head -c 1000000 "$bank_netlist" > "$build/truncated.v"
expect_failure truncated_netlist 'has no endmodule|cannot parse|does not compile' \
  env NETLIST_BUILD=$build/truncated_netlist SCAN_LEVELS=bank "$root/tests/netlist/scan.sh" "$build/truncated.v"
expect_failure time_out 'no result within' \
  env NETLIST_BUILD=$build/time_out SCAN_LEVELS=bank SIM_TIMEOUT=1 "$root/tests/netlist/scan.sh" "$bank_netlist"
expect_failure bist_missing_netlist 'cannot read netlist' \
  env NETLIST_BUILD=$build/bist_missing_netlist "$root/tests/netlist/bist.sh" "$bank_netlist" "$build/none.v"
expect_failure bist_time_out 'no result within' \
  env NETLIST_BUILD=$build/bist_time_out SIM_TIMEOUT=10 "$root/tests/netlist/bist.sh" "$bank_netlist" "$top_netlist"

if [ $failed -ne 0 ]; then
  echo "CASES FAIL"
  exit 1
fi
echo "CASES PASS: every bad input failed its check"
