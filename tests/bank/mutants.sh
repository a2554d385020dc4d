#!/usr/bin/env bash
# Seeds one fault at a time into a copy of the bank RTL and expects the unit
# tests to fail on each. A mutant whose text is not found also fails.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${BUILD_DIR:-$root/build/bank/mutants}
mkdir -p "$work"

# name~file~original text~replacement
mutants=(
  "no_forward~vmu_bank_data.sv~if (stage_kind == K_MERGE && stage_addr == pend_addr) begin~if (1'b0) begin"
  "no_store_wait~vmu_bank_queue.sv~if (entry_set[j] == next_set)~if (1'b0)"
  "no_merge_wait~vmu_bank_merge.sv~wait_valid[k] = slot_valid[k] && !(slot_hit[k] && slot_issued[k]);~wait_valid[k] = slot_valid[k] && slot_hit[k] && !slot_issued[k];"
  "no_hold~vmu_bank.sv~.hold_valid      (hold_valid),~.hold_valid      ('0),"
  "no_lookup_protection~vmu_bank.sv~prot_ways <= prot_queue | prot_lookup | prot_merge;~prot_ways <= prot_queue | prot_merge;"
  "no_replay~vmu_bank_queue.sv~entry_state[i] <= ack_taken ? S_WAIT : S_UNSENT;~entry_state[i] <= S_WAIT;"
  "no_install~vmu_bank.sv~assign data_write = bc_valid && bc_kind == FILL_REFILL && bc_install;~assign data_write = 1'b0;"
  "no_retag_reread~vmu_bank_queue.sv~entry_state[i] <= S_UNSENT;\n            end\n            FILL_RESOLVE~entry_state[i] <= S_READY;\n            end\n            FILL_RESOLVE"
  "no_queue_prot_miss~vmu_bank.sv~prot_miss <= prot_miss_queue || prot_miss_lookup || prot_miss_merge;~prot_miss <= prot_miss_lookup || prot_miss_merge;"
  "no_merge_prot_miss~vmu_bank.sv~prot_miss <= prot_miss_queue || prot_miss_lookup || prot_miss_merge;~prot_miss <= prot_miss_queue || prot_miss_lookup;"
  "no_compare_prot_miss~vmu_bank_tag.sv~(probe_valid && probe_store && probe_set == prot_set)~1'b0"
  "no_install_resolve~vmu_bank_queue.sv~if (entry_store[i] && fill_install) begin~if (1'b0) begin"
  "no_ahead_store_wait~vmu_bank_queue.sv~next_wait <= ahead_wait || (next_store && next_set == ahead_set);~next_wait <= ahead_wait;"
  "no_input_store_wait~vmu_bank_queue.sv~next_wait <= in_wait || (next_store && next_set == in_set);~next_wait <= in_wait;"
  "no_stay_wait~vmu_bank_queue.sv~next_wait <= stay_wait;~next_wait <= 1'b0;"
  "no_bist_check~vmu_bank.sv~bist_check_q <= bist_check;~bist_check_q <= 1'b0;"
  "no_clear~vmu_bank.sv~assign valid_clear = bc_valid && bc_kind == FILL_CLEAR;~assign valid_clear = 1'b0;"
  "no_drop~vmu_bank_queue.sv~ld_status == STATUS_DONE && !ld_drop;~ld_status == STATUS_DONE;"
  "no_rotate~vmu_bank_align.sv~assign rotate = stage_valid ? stage_rotate : held_rotate;~assign rotate = 4'd0;"
  "no_merge_bytes~vmu_bank_data.sv~take_alternate[b] = op_mask[b] || forward;~take_alternate[b] = forward;"
  "full_slice_read~vmu_bank_data.sv~(slot_merge && !rmw_full)~slot_merge"
)

failures=0
for entry in "${mutants[@]}"; do
  IFS='~' read -r name file original replacement <<< "$entry"
  if [ -n "${ONLY:-}" ] && [ "$name" != "$ONLY" ]; then
    continue
  fi
  dir="$work/$name"
  rm -rf "$dir"
  mkdir -p "$dir/rtl"
  cp -r "$root/rtl/." "$dir/rtl/"
  if ! python3 - "$dir/rtl/bank/$file" "$original" "$replacement" <<'PY'
import sys
path, original, replacement = sys.argv[1], sys.argv[2], sys.argv[3]
original = original.replace("\\n", "\n")
replacement = replacement.replace("\\n", "\n")
text = open(path).read()
if text.count(original) != 1:
    sys.exit(1)
open(path, "w").write(text.replace(original, replacement))
PY
  then
    echo "ERROR mutant $name: text not found once in $file"
    failures=$((failures + 1))
    continue
  fi
  if DEPTHS=16 RTL_DIR="$dir/rtl" BUILD_DIR="$dir/sim" SKIP_ICARUS=1 "$root/tests/bank/run.sh" > "$dir/run.log" 2>&1; then
    echo "SURVIVED $name"
    failures=$((failures + 1))
  else
    echo "killed   $name: $(grep -m1 -E '^(ERROR|FAIL|\[)' "$dir/run.log" || tail -1 "$dir/run.log")"
  fi
done

if [ "$failures" -ne 0 ]; then
  echo "FAIL $failures mutants survived or did not apply"
  exit 1
fi
echo "PASS every mutant was killed"
