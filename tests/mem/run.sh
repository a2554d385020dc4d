#!/bin/sh
# Build and run the vmu_mem unit bench with Verilator
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/mem/sim
mkdir -p "$build"

verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --top-module vmu_mem_tb --Mdir "$build" -o vmu_mem_tb \
  "$root/rtl/vmu_pkg.sv" \
  "$root/models/ram/vmu_ram_fault_pkg.sv" \
  "$root/models/ram/fakeram7_64x28.sv" \
  "$root/models/ram/fakeram7_64x256.sv" \
  "$root/rtl/lib/vmu_sram_64x28.sv" \
  "$root/rtl/lib/vmu_sram_64x256.sv" \
  "$root"/rtl/mem/*.sv \
  "$root/tests/mem/vmu_mem_tb.sv" > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

"$build/vmu_mem_tb" | tee "$build/run.log"
grep -q '^PASS' "$build/run.log"

# Four-state run of the same bench
iverilog -g2012 -o "$build/vmu_mem_tb.vvp" \
  "$root/rtl/vmu_pkg.sv" \
  "$root/models/ram/vmu_ram_fault_pkg.sv" \
  "$root/models/ram/fakeram7_64x28.sv" \
  "$root/models/ram/fakeram7_64x256.sv" \
  "$root/rtl/lib/vmu_sram_64x28.sv" \
  "$root/rtl/lib/vmu_sram_64x256.sv" \
  "$root"/rtl/mem/*.sv \
  "$root/tests/mem/vmu_mem_tb.sv" > "$build/icarus_build.log" 2>&1 || { tail -30 "$build/icarus_build.log"; exit 1; }
vvp -n "$build/vmu_mem_tb.vvp" | tee "$build/icarus_run.log"
grep -q '^PASS' "$build/icarus_run.log"
