#!/bin/bash
# Four-state reset check of vmu in Icarus. Arguments go to the simulation,
# for example +unknown=reg_req to show that the check fails.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${XCHECK_BUILD:-$root/build/bench/xcheck}
cells=${CELL_MODELS:-/opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v}
mkdir -p "$build"
cd "$root"

iverilog -g2012 -I tests/xcheck -o "$build/xcheck.vvp" -s vmu_xcheck_tb \
  models/ram/vmu_ram_fault_pkg.sv $(cat rtl/top.f) \
  $(ls models/ram/*.sv | grep -v vmu_ram_fault_pkg) \
  $cells tests/xcheck/vmu_xcheck_tb.sv

vvp -n "$build/xcheck.vvp" "$@" | tee "$build/xcheck.log"
grep -q '^XCHECK PASS' "$build/xcheck.log"
