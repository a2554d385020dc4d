#!/bin/bash
# Bad inputs that scripts/checks/flat_sta.sh must refuse, each in one mode at FF (func unless named)
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"

top_results=build/flow-top/results/asap7/vmu/base
bank_results=build/flow-bank/results/asap7/vmu_bank/base
top_netlist=${TOP_NETLIST:-$top_results/6_final.v}
bank_netlist=${BANK_NETLIST:-$bank_results/6_final.v}
top_spef=${TOP_SPEF:-$top_results/6_final.spef}
bank_spef=${BANK_SPEF:-$bank_results/6_final.spef}
work=build/flat-sta/cases
mkdir -p "$work"

for file in "$top_netlist" "$bank_netlist" "$top_spef" "$bank_spef"; do
  if [ ! -r "$file" ]; then
    echo "flat_sta cases: cannot read $file"
    exit 1
  fi
done

failed=0
expect_fail() {
  local name=$1 pattern=$2
  shift 2
  scripts/checks/flat_sta.sh --out "$work/$name" --modes func --corners FF \
    --top-netlist "$top_netlist" --top-spef "$top_spef" "$@" >"$work/$name.txt" 2>&1
  local code=$?
  if [ $code -ne 0 ] && grep -q '^FLAT FAIL$' "$work/$name.txt" && grep -rqE "$pattern" "$work/$name.txt" "$work/$name"; then
    echo "pass $name: $(grep -rhm1 -E "$pattern" "$work/$name.txt" "$work/$name" | head -1 | cut -c1-150)"
  else
    echo "FAIL $name: exit $code, no line matching '$pattern' in $work/$name.txt"
    failed=1
  fi
}

# missing SPEF
expect_fail missing_spef "cannot read $work/missing.spef" \
  --bank-netlist "$bank_netlist" --bank-spef "$work/missing.spef"

# broken link
# The bank's module under another name leaves every bank instance a black box.
sed 's/^module vmu_bank (/module vmu_bank_renamed (/' "$bank_netlist" >"$work/bank_renamed.v"
expect_fail broken_link "instances have no cell: u_bank0" \
  --bank-netlist "$work/bank_renamed.v" --bank-spef "$bank_spef"

# an input cut off its net
# The first inverter's input goes to a wire that nothing drives.
cut=$(grep -m1 -E '^ INVx[0-9]+_ASAP7_75t_[A-Z]+ [A-Za-z0-9_]+ \(\.A\(' "$bank_netlist" | awk '{ print $2 }')
awk -v cut="$cut" '!done && $2 == cut { sub(/\.A\([^)]*\)/, ".A(flat_sta_open)"); done = 1 } { print }' \
  "$bank_netlist" >"$work/bank_open.v"
expect_fail open_input "^u_bank0/$cut/A$" \
  --bank-netlist "$work/bank_open.v" --bank-spef "$bank_spef"

# The same cut input in shift mode, where the clock gates' SE pins are held at 0 in the timer, and in tap mode, where
# the endpoints behind the cut lockup latches are let through: each still has an unconstrained endpoint.
expect_fail open_input_shift "^fault \(shift FF\): registers without a clock or unconstrained endpoints" \
  --modes shift --bank-netlist "$work/bank_open.v" --bank-spef "$bank_spef"
expect_fail open_input_tap "^fault \(tap FF\): registers without a clock or unconstrained endpoints" \
  --modes tap --bank-netlist "$work/bank_open.v" --bank-spef "$bank_spef"

# a bank SPEF that stops after its first hundred nets
awk '/^\*D_NET/ { nets++ } nets > 100 { exit } { print }' "$bank_spef" >"$work/bank_short.spef"
expect_fail short_spef "drivers are not fully annotated" \
  --bank-netlist "$bank_netlist" --bank-spef "$work/bank_short.spef"

exit $failed
