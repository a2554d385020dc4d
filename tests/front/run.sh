#!/bin/sh
# Unit tests of vmu_front: the Verilator testbench, then a four-state reset run in Icarus.
# Usage: tests/front/run.sh [build directory] [plusargs for the Verilator run...]
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/front}
[ $# -gt 0 ] && shift
mkdir -p "$build"
rtl="$root/rtl/vmu_pkg.sv $(ls "$root"/rtl/front/*.sv)"

verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
  -j 4 --top-module tb_front -Mdir "$build/obj" $rtl \
  "$root/tests/front/tb_front_pkg.sv" "$root/tests/front/tb_bank.sv" "$root/tests/front/tb_front.sv" \
  > "$build/verilate.log" 2>&1 || { tail -40 "$build/verilate.log"; exit 1; }
"$build/obj/Vtb_front" "$@" | tee "$build/run.log"
grep -q "^PASS tb_front," "$build/run.log"

iverilog -g2012 -o "$build/reset.vvp" -s tb_front_reset $rtl "$root/tests/front/tb_front_reset.sv" \
  > "$build/icarus.log" 2>&1 || { tail -40 "$build/icarus.log"; exit 1; }
vvp -n "$build/reset.vvp" | tee "$build/reset.log"
grep -q "^PASS tb_front_reset" "$build/reset.log"
