#!/usr/bin/env bash
# Equivalence proofs of the mutants that the bench cannot reach, each against
# the unmutated RTL under the rule of the unit's surroundings that it needs.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${BUILD_DIR:-$root/build/formal}
rm -rf "$work"
mkdir -p "$work/mutants"

# name~file~original text~replacement
mutants=(
  "done_valid_q~front/vmu_cmd_queue.sv~      done_valid_q <= 1'b0;~      done_valid_q <= complete;"
  "entry_data~bank/vmu_bank_queue.sv~            if (!entry_store[i])\n              entry_data[i] <= fill_data;~            if (i == 1 || !entry_store[i])\n              entry_data[i] <= fill_data;"
  "entry_way~bank/vmu_bank_queue.sv~            if (entry_store[i] && fill_install) begin\n              entry_hit[i] <= 1'b1;\n              entry_way[i] <= fill_way;\n            end~            if ((i == 5 || entry_store[i]) && fill_install)\n              entry_way[i] <= fill_way;\n            if (entry_store[i] && fill_install) begin\n              entry_hit[i] <= 1'b1;\n            end"
)

# Each copy is renamed to the module name with _mutant, so that both load together
failures=0
for entry in "${mutants[@]}"; do
  IFS='~' read -r name file original replacement <<< "$entry"
  if ! python3 - "$root/rtl/$file" "$work/mutants/$name.sv" "$original" "$replacement" <<'PY'
import re
import sys
source, target, original, replacement = sys.argv[1:]
original = original.replace("\\n", "\n")
replacement = replacement.replace("\\n", "\n")
text = open(source).read()
if text.count(original) != 1:
    sys.exit(1)
text = text.replace(original, replacement)
text, renamed = re.subn(r"^module (\w+)", r"module \1_mutant", text, count=1, flags=re.M)
if renamed != 1:
    sys.exit(1)
open(target, "w").write(text)
PY
  then
    echo "ERROR mutant $name: text not found once in $file"
    failures=$((failures + 1))
  fi
done
if [ "$failures" -ne 0 ]; then
  exit 1
fi

# Every task must end as its file expects: PASS for a proof, FAIL for the same
# miter without its rule, which shows that the mutant is applied and visible.
# Each task runs in its own sby call, because a task that fails early can hold
# up the next ones of the same call until their time-out.
ln -s "$root/rtl" "$work/rtl"
cp "$root"/tests/formal/*.sby "$root"/tests/formal/*.sv "$work/"
for job in ${JOBS:-cmd_queue bank_queue reset_length}; do
  tasks=$(sed -n '/^\[tasks\]/,/^$/p' "$work/$job.sby" | sed -e '1d' -e '/^$/d' | cut -d ' ' -f 1)
  for task in $tasks; do
    if (cd "$work" && sby -j 1 -f "$job.sby" "$task" > "${job}_$task.log" 2>&1); then
      result="PASS ${job}_$task, sby ended as expected with"
    else
      result="FAIL ${job}_$task, sby ended against expectation with"
      failures=$((failures + 1))
    fi
    echo "$result $(grep -o -E "DONE \([A-Z]+" "$work/${job}_$task.log" | cut -c7-)"
  done
done

if [ "$failures" -ne 0 ]; then
  echo "FAIL $failures proof tasks did not end as expected (logs in $work)"
  exit 1
fi
echo "PASS every mutant proof"
