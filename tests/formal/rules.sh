#!/usr/bin/env bash
# Every run of the top-level bench on the RTL, with the rules that the mutant
# proofs assume checked inside the banks' request queues and the command queue.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${BUILD_DIR:-$root/build/formal-rules}
mkdir -p "$work"
rm -f "$work"/*.log
cd "$root"

rtl_dir=${RTL_DIR:-rtl}
sources=$(python3 -c "
import json
design = json.load(open('designs/vmu.json'))
files = [name.replace('rtl/', '$rtl_dir/', 1) for name in design['files']]
print(' '.join(files + design['bench']['files'][:-1]))
")
runs=$(python3 -c "
import json
print('\n'.join(json.load(open('designs/vmu.json'))['bench']['plusargs']))
")
models=$(ls models/ram/*.sv | grep -v vmu_ram_fault_pkg)

if ! verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -j 2 --top-module vmu_tb -Itb -Imodels/ram -I"$rtl_dir" --Mdir "$work/obj" -o bench \
    $models $sources tests/formal/rules_bind.sv tb/vmu_tb.sv > "$work/build.log" 2>&1; then
  tail -30 "$work/build.log"
  echo "FAIL bench build"
  exit 1
fi

failures=0
while read -r plusargs; do
  name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
  log="$work/$name.log"
  "$work/obj/bench" $plusargs +period_ns=0.938 > "$log" 2>&1
  if grep -q "^BENCH PASS" "$log" && ! grep -q -E "RULE |BENCH FAIL|Assertion failed|%Error" "$log"; then
    echo "PASS $name"
  else
    echo "FAIL $name"
    grep -m 5 -E "RULE |ERROR|Error" "$log"
    failures=$((failures + 1))
  fi
done <<< "$runs"

# Broadcasts and resets that the rules saw, over all runs
python3 - "$work" <<'PY'
import glob
import re
import sys

answers = {}
resets = 0
shortest = None
for path in sorted(glob.glob(sys.argv[1] + "/*.log")):
    for line in open(path):
        bank = re.match(r"RULES vmu_tb\.dut\.(u_bank\d).*: (\d+) broadcasts found a waiting store, (\d+) a waiting load", line)
        if bank:
            stores, loads = answers.get(bank[1], (0, 0))
            answers[bank[1]] = (stores + int(bank[2]), loads + int(bank[3]))
        front = re.match(r"RULES .*: (\d+) resets ended, the shortest (\d+) edges long", line)
        if front and int(front[1]) > 0:
            resets += int(front[1])
            shortest = int(front[2]) if shortest is None else min(shortest, int(front[2]))
for bank, (stores, loads) in sorted(answers.items()):
    print(f"{bank}: {stores} broadcasts found a waiting store, {loads} a waiting load")
print(f"u_front: {resets} resets ended, the shortest {shortest} edges long")
PY

if [ "$failures" -ne 0 ]; then
  echo "FAIL $failures bench runs broke a rule or failed"
  exit 1
fi
echo "PASS every bench run keeps the rules"
