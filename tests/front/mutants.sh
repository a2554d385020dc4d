#!/usr/bin/env bash
# Seeds one fault at a time into a copy of the front RTL and expects the unit
# tests to fail on each. A mutant whose text is not found also fails.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${BUILD_DIR:-$root/build/front/mutants}
mkdir -p "$work"

# name~file~original text~replacement
mutants=(
  "no_conflict~vmu_agu.sv~if (pending[i] && bank[i] == bank[j]) begin~if (1'b0) begin"
  "no_first_select~vmu_agu.sv~bank_first[b][j] = pending[j] && bank[j] == 2'(b) && !taken;~bank_first[b][j] = pending[j] && bank[j] == 2'(b);"
  "no_saved~vmu_agu.sv~cur_saved <= store_chunk;~cur_saved <= '0;"
  "no_store_hold~vmu_agu.sv~assign store_wait = cur_store ? req_valid_q & req_store : 4'b0000;~assign store_wait = 4'b0000;"
  "no_index_hit~vmu_agu.sv~(index_hit || !indexed_mode || cur_illegal)~1'b1"
  "no_stride_advance~vmu_agu.sv~cur_address <= base_next;~cur_address <= cur_address;"
  "no_index_data_beat~vmu_agu.sv~assign lane_need = (indexed_mode && cur_store) ? 2'd2 : 2'd1;~assign lane_need = 2'd1;"
  "index_lane_late~vmu_agu.sv~index_first <= 4'b0001 << group_lane(index_move, cur_size);~index_first <= 4'b0001 << group_lane(index_stay, cur_size);"
  "length_unscaled~vmu_agu.sv~length <= 10'({3'd0, start_vl} << start_size);~length <= start_vl;"
  "strided_as_unit~vmu_agu.sv~strided_mode <= start_mode == MODE_STRIDED;~strided_mode <= start_mode == MODE_UNIT;"
  "low_unmoved~vmu_agu.sv~if ((advance && strided_mode) || index_load) begin~if (index_load) begin"
  "short_carry_save~vmu_index.sv~ | (stride[37:0] & stride_twice[37:0]), 1'b0};~, 1'b0};"
  "no_wait_limit~vmu_cmd_queue.sv~ready_q <= count_next < 4'(SLOTS) && waiting_next < 2'(WAIT_DEPTH);~ready_q <= count_next < 4'(SLOTS);"
  "no_drop~vmu_return.sv~if (fault_before[j] || status[j] != STATUS_DONE) begin~if (status[j] != STATUS_DONE) begin"
  "no_response_taken~vmu_return.sv~ld_ready_last <= ld_ready_q;~ld_ready_last <= 1'b0;"
  "no_next_entry~vmu_return.sv~lane_next[16*lane + p] = lane_next[16*lane + p] | (owns && done_before);~lane_next[16*lane + p] = 1'b0;"
  "next_entry_unowned~vmu_return.sv~lane_next[16*lane + p] | (owns && done_before);~lane_next[16*lane + p] | done_before;"
  "source_unowned~vmu_return.sv~({4{owns}} & head_source[j]);~head_source[j];"
  "no_keep~vmu_return.sv~(load_status == STATUS_DONE ? head_complete[j] : head_keep[j])~head_complete[j]"
  "one_write_step~vmu_lane_out.sv~write_select <= after_select;~write_select <= next_select;"
  "no_lane_turn~vmu_lane_in.sv~read_q <= read_q ^ pop_count[0];~read_q <= read_q;"
  "no_receive_turn~vmu_receive.sv~if (pop) begin\n        read_pointer <= !read_pointer;~if (1'b0) begin\n        read_pointer <= !read_pointer;"
)

failures=0
for entry in "${mutants[@]}"; do
  IFS='~' read -r name file original replacement <<< "$entry"
  if [ -n "${ONLY:-}" ] && [ "$name" != "$ONLY" ]; then
    continue
  fi
  dir="$work/$name"
  rm -rf "$dir"
  mkdir -p "$dir/rtl" "$dir/tests"
  cp -r "$root/rtl/." "$dir/rtl/"
  cp -r "$root/tests/front" "$dir/tests/"
  if ! python3 - "$dir/rtl/front/$file" "$original" "$replacement" <<'PY'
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
    echo "MUTANT $name: text not found"
    failures=$((failures + 1))
    continue
  fi
  if bash "$dir/tests/front/run.sh" "$dir/build" > "$dir/run.log" 2>&1; then
    echo "MUTANT $name: survived"
    failures=$((failures + 1))
  else
    echo "MUTANT $name: killed ($(grep -m1 -E 'ERROR|Assertion|FAIL' "$dir/run.log" | cut -c1-90))"
  fi
done

if [ "$failures" -ne 0 ]; then
  echo "FAIL front mutants, $failures not killed"
  exit 1
fi
echo "PASS front mutants"
