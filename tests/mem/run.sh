#!/bin/sh
# vmu_mem unit bench on Verilator, then the same bench four-state on Icarus
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/mem/sim}
rtl_dir=${RTL_DIR:-$root/rtl}
mkdir -p "$build"

sources="$rtl_dir/vmu_pkg.sv
$root/models/ram/vmu_ram_fault_pkg.sv
$root/models/ram/fakeram7_64x28.sv
$root/models/ram/fakeram7_64x256.sv
$rtl_dir/lib/vmu_sram_64x28.sv
$rtl_dir/lib/vmu_sram_64x256.sv
$(ls "$rtl_dir"/mem/*.sv)
$root/tests/mem/vmu_mem_tb.sv"

verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --threads 1 -j 4 \
  --top-module vmu_mem_tb --Mdir "$build/obj" -o vmu_mem_tb \
  $sources > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }
"$build/obj/vmu_mem_tb" | tee "$build/run.log"
grep -q '^PASS' "$build/run.log"

if [ -n "${SKIP_ICARUS:-}" ]; then
  exit 0
fi
iverilog -g2012 -o "$build/vmu_mem_tb.vvp" $sources > "$build/icarus_build.log" 2>&1 || { tail -30 "$build/icarus_build.log"; exit 1; }
vvp -n "$build/vmu_mem_tb.vvp" | tee "$build/icarus_run.log"
grep -q '^PASS' "$build/icarus_run.log"
