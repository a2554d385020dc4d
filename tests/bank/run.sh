#!/usr/bin/env bash
# Bank unit tests on Verilator, then a parse and short run on Icarus.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/bank/sim}
rtl_dir=${RTL_DIR:-$root/rtl}
mkdir -p "$build"

sources=(
  "$rtl_dir/vmu_pkg.sv"
  "$root/models/ram/fakeram_256x128.sv"
  "$root/models/ram/fakeram7_64x28.sv"
  "$rtl_dir/lib/vmu_sram_256x128.sv"
  "$rtl_dir/lib/vmu_sram_64x28.sv"
  "$rtl_dir"/bank/vmu_bank_*.sv
  "$rtl_dir/bank/vmu_bank.sv"
  "$root/tests/bank/vmu_bank_tb.sv"
)

for depth in ${DEPTHS:-16 13 14 8 24}; do
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --assert \
    --threads 1 -j 4 --top-module vmu_bank_tb -GQUEUE_DEPTH="$depth" \
    -I"$root/tests/bank" --Mdir "$build/obj_$depth" -o vmu_bank_tb \
    "${sources[@]}" > "$build/verilator_build_$depth.log" 2>&1 || {
      tail -40 "$build/verilator_build_$depth.log"
      exit 1
    }
  "$build/obj_$depth/vmu_bank_tb" | tee "$build/verilator_run_$depth.log"
  grep -q "^PASS vmu_bank unit tests" "$build/verilator_run_$depth.log"
done

# Four-state check on Icarus
if [ "${SKIP_ICARUS:-0}" != 1 ]; then
  iverilog -g2012 -s vmu_bank_xcheck_tb -o "$build/vmu_bank_xcheck.vvp" "${sources[@]:0:${#sources[@]}-1}" \
    "$root/tests/bank/vmu_bank_xcheck_tb.sv" > "$build/icarus_build.log" 2>&1 || {
      tail -40 "$build/icarus_build.log"
      exit 1
    }
  vvp -n "$build/vmu_bank_xcheck.vvp" | tee "$build/icarus_run.log"
  grep -q "^PASS vmu_bank four-state check" "$build/icarus_run.log"
fi
