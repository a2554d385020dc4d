#!/usr/bin/env bash
# Store stream probe: the top-level bench with probe.patch applied to a copy of
# tb/, run for the workload (its stream's missing lines counted) and for the
# stream of 32 unit-stride stores over the 16 resident 512-byte blocks of two
# pages, with the fabric's B latency setting at 1, drawn from 4 to 6 for each
# write, and at 4, 5 and 6 (B 2, 5 to 7, 5, 6 and 7 cycles after W: the model
# answers in the cycle after the one that its setting counts to), and after a
# flush.
# It prints one PROBE line per run and fails if a build or run fails.
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${BUILD_DIR:-$root/build/store-stream}
rm -rf "$work"
mkdir -p "$work"
cd "$root"

cp -r tb "$work/tb"
if ! patch -s -d "$work" -p1 < tests/cases/store_stream/probe.patch; then
  echo "FAIL probe.patch does not apply"
  exit 1
fi

sources=$(python3 -c "
import json
design = json.load(open('designs/vmu.json'))
files = design['files'] + [name.replace('tb/', '$work/tb/', 1) for name in design['bench']['files']]
print(' '.join(files))
")
models=$(ls models/ram/*.sv | grep -v vmu_ram_fault_pkg)

if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -j 4 --top-module vmu_tb -I"$work/tb" -Imodels/ram -Irtl --Mdir "$work/obj" -o bench \
    $models $sources > "$work/build.log" 2>&1; then
  tail -30 "$work/build.log"
  echo "FAIL bench build"
  exit 1
fi

failures=0
for test in workload probe_b1 probe_b46 probe_b4 probe_b5 probe_b6 probe_flush; do
  log="$work/$test.log"
  "$work/obj/bench" +verilator+seed+1 +test=$test +period_ns=0.938 > "$log" 2>&1
  if grep -q "^BENCH PASS" "$log" && grep -q "^PROBE" "$log"; then
    grep -h "^BENCH store stream\|^PROBE" "$log" | sed "s/^/$test: /"
  else
    echo "FAIL $test"
    grep -m 5 -E "BENCH FAIL|Error" "$log"
    failures=$((failures + 1))
  fi
done
exit $((failures > 0))
