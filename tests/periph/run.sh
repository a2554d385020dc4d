#!/usr/bin/env bash
# Builds and runs the unit benches of the peripheral units, macro wrappers and
# RAM models, or only the benches named as arguments. Exits non-zero if any
# bench fails or cannot be built.

set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${PERIPH_BUILD:-$root/build/periph}
mkdir -p "$build"
cd "$root"

models="models/ram/vmu_ram_fault_pkg.sv models/ram/fakeram_256x128.sv models/ram/fakeram7_64x28.sv models/ram/fakeram7_64x256.sv"
lib="rtl/lib/vmu_sync.sv rtl/lib/vmu_reset_sync.sv rtl/lib/vmu_clock_gate.sv rtl/lib/vmu_clock_mux.sv rtl/lib/vmu_sram_256x128.sv rtl/lib/vmu_sram_64x28.sv rtl/lib/vmu_sram_64x256.sv"
periph="rtl/periph/vmu_tap.sv rtl/periph/vmu_bist.sv rtl/periph/vmu_regs_port.sv rtl/periph/vmu_regs_file.sv rtl/periph/vmu_regs.sv"

failed=0
ran=0
benches=" $* "

# With no arguments every bench is wanted
wanted() {
  [ "$benches" = "  " ] || [[ "$benches" == *" $1 "* ]]
}

# Build and run one bench in Verilator
verilate() {
  local bench=$1
  shift
  wanted "$bench" || return
  ran=$((ran + 1))
  local dir=$build/$bench
  rm -rf "$dir"
  mkdir -p "$dir"
  if ! verilator --binary --timing --threads 1 --build-jobs 1 -Wno-fatal -Wno-lint -Wno-style \
      --timescale 1ns/1ps --top-module "$bench" -Mdir "$dir/obj" -o "$bench" \
      "tests/periph/$bench.sv" "$@" > "$dir/build.log" 2>&1; then
    echo "FAIL $bench: build, see $dir/build.log"
    failed=1
    return
  fi
  "$dir/obj/$bench" > "$dir/run.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] || ! grep -q '^BENCH PASS$' "$dir/run.log" || grep -q 'BENCH FAIL' "$dir/run.log"; then
    echo "FAIL $bench: exit $status, see $dir/run.log"
    grep "BENCH FAIL" "$dir/run.log" | head -n 5
    failed=1
    return
  fi
  echo "PASS $bench $(grep '^FIGURE' "$dir/run.log" | tr '\n' ' ')"
}

# The RAM models must also run in Icarus
icarus() {
  local bench=$1
  shift
  wanted "$bench" || return
  ran=$((ran + 1))
  local dir=$build/${bench}_icarus
  rm -rf "$dir"
  mkdir -p "$dir"
  if ! iverilog -g2012 -o "$dir/$bench.vvp" -s "$bench" "tests/periph/$bench.sv" "$@" > "$dir/build.log" 2>&1; then
    echo "FAIL $bench (Icarus): build, see $dir/build.log"
    failed=1
    return
  fi
  vvp -n "$dir/$bench.vvp" > "$dir/run.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] || ! grep -q '^BENCH PASS$' "$dir/run.log" || grep -q 'BENCH FAIL' "$dir/run.log"; then
    echo "FAIL $bench (Icarus): exit $status, see $dir/run.log"
    failed=1
    return
  fi
  echo "PASS $bench (Icarus)"
}

verilate sram_tb $models $lib
icarus sram_tb $models $lib
verilate cells_tb tests/periph/ICGx1_ASAP7_75t_R.sv $lib
verilate tap_tb $lib $periph
verilate bist_tb $models $lib $periph
verilate regs_tb $lib $periph

if [ $ran -eq 0 ]; then
  echo "FAIL no bench matches:$benches"
  failed=1
fi

exit $failed
