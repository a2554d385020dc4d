#!/usr/bin/env bash
# Seeds one fault at a time into a copy of the memory side RTL and expects the
# unit bench to fail on each. A mutant whose text is not found once also fails.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${BUILD_DIR:-$root/build/mem/mutants}
mkdir -p "$work"

# name~file~original text~replacement
mutants=(
  "no_ack@vmu_miss_queue.sv@miss_ack_valid <= in_valid;@miss_ack_valid <= '0;"
  "ack_refused_taken@vmu_miss_queue.sv@miss_ack_taken <= group & {BANKS{taken}};@miss_ack_taken <= group;"
  "no_merge@vmu_miss_queue.sv@merge_hit[e] = line_match[e] & entry_open[e] & (entry_store[e] == win_store);@merge_hit[e] = 1'b0;"
  "no_group@vmu_miss_queue.sv@group[b] = in_valid[b] & in_same[b];@group[b] = (in_valid == (BANKS'(1) << b)) & in_same[b];"
  "retag_wrong_way@vmu_miss_queue.sv@entry_way[e] <= tag_way;@entry_way[e] <= 2'd3;"
  "no_write_fault@vmu_miss_queue.sv@        decide_fault = ~stage3_write;@        decide_fault = 1'b0;"
  "no_recheck_skip@vmu_miss_queue.sv@recheck_other[e] = (entry_state[e] == ST_CHECK) & ~(candidate_valid & (candidate_entry == ENTRY_BITS'(e)));@recheck_other[e] = (entry_state[e] == ST_CHECK);"
  "no_tlb_clear@vmu_fill_sched.sv@assign tlb_clear = pick_clear;@assign tlb_clear = 1'b0;"
  "no_valid_clear@vmu_alias.sv@    end else if (clear) begin\n      line_valid <= '0;@    end else if (1'b0) begin\n      line_valid <= '0;"
  "no_pending_write@vmu_write_path.sv@query_match = query_match | (pending_used[p] &@query_match = query_match | (1'b0 &"
  "no_bus_error@vmu_fill_sched.sv@fill_kind <= buffer_error[hold_buffer] ? FILL_BUS_ERROR : FILL_REFILL;@fill_kind <= FILL_REFILL;"
  "closed_installs@vmu_fill_sched.sv@fill_install <= victim_found & ~choose_closed & ~(|prot_miss)@fill_install <= victim_found & ~(|prot_miss)"
  "no_prot_ways@vmu_fill_sched.sv@free_way = ~protect & ~set_held;@free_way = ~set_held;"
  "no_prot_miss@vmu_fill_sched.sv@fill_install <= victim_found & ~choose_closed & ~(|prot_miss)@fill_install <= victim_found & ~choose_closed"
  "no_resolve_hit@vmu_miss_queue.sv@entry_install[e] <= stage3_store & (|stage3_tag);@entry_install[e] <= 1'b0;"
  "resolve_way_free@vmu_miss_queue.sv@(entry_kind[e] == FILL_RETAG || (entry_kind[e] == FILL_RESOLVE && entry_install[e]))@(entry_kind[e] == FILL_RETAG)"
  "resolve_free_when_sent@vmu_miss_queue.sv@if ((entry_state[e] == ST_BROADCAST || entry_state[e] == ST_SENDING) && entry_set[e] == hold_set@if (entry_state[e] == ST_BROADCAST && entry_set[e] == hold_set"
  "held_in_hold_cycle_only@vmu_fill_sched.sv@set_held <= set_held | entry_hold_ways | write_hold_ways;@set_held <= set_held;"
  "no_drain_close@vmu_miss_queue.sv@drain_close[e] = close_valid & search_hit[e];@drain_close[e] = 1'b0;"
  "close_registered_only@vmu_miss_queue.sv@assign choose_closed = entry_closed[choose_entry] | drain_close[choose_entry];@assign choose_closed = entry_closed[choose_entry];"
  "no_decide_close@vmu_miss_queue.sv@if (stage3_closed) begin@if (1'b0) begin"
  "no_follow@vmu_miss_queue.sv@end else if (|live_leader) begin@end else if (1'b0) begin"
  "follower_installs@vmu_fill_sched.sv@fill_install <= field_install & (hold_source == SOURCE_ENTRY);@fill_install <= (field_install | field_line) & (hold_source == SOURCE_ENTRY);"
  "release_with_users@vmu_fill_sched.sv@assign release_line_next = choose_cycle & choose_user & ~choose_users[send_parity];@assign release_line_next = choose_cycle & choose_user;"
  "no_line_order@vmu_fill_sched.sv@assign eligible[0] = ~front | ~front_waiting;\n  assign eligible[1] = front | ~front_waiting;@assign eligible[0] = 1'b1;\n  assign eligible[1] = 1'b1;"
  "no_hold_upper@vmu_refill.sv@assign line_arrive = line_full & ~hold_upper & (~back_full | move);@assign line_arrive = line_full & (~back_full | move);"
  "open_after_lower_beat@vmu_miss_queue.sv@if (line_start && head_entry == ENTRY_BITS'(e)) begin@if (1'b0) begin"
  "no_install_bypass@vmu_fill_sched.sv@install_bypass[install_way] = 1'b1;@install_bypass[install_way] = 1'b0;"
  "no_early_spoil@vmu_miss_queue.sv@ | (refill_early & (hold_set == set))@"
  "no_wr_busy@vmu_mem.sv@bank_quiet <= ~(|wr_valid) & ~(|wr_busy);@bank_quiet <= ~(|wr_valid);"
  "no_overlap@vmu_fill_sched.sv@assign pick_line = ~fill_hold & ~pick_entry@assign pick_line = pipe_empty & ~pick_entry"
  "no_entry_turn@vmu_fill_sched.sv@(~expect_upper | entry_turn)@(~expect_upper)"
  "aw_every_second_cycle@vmu_write_path.sv@assign pop = head_ready & out_free;@assign pop = head_ready & ~(|out_aw_valid) & ~(|out_w_valid);"
  "one_drain_slot@vmu_write_path.sv@assign room = pop | ~(|slot_used) | (~(&slot_used) & ~(|wr_ready));@assign room = ~(|slot_used) & ~(|wr_ready);"
  "fetch_set_zero@vmu_write_path.sv@fetch_set <= pick_set;@fetch_set <= '0;"
  "no_retry_read@vmu_write_path.sv@assign retry_read = slot_used[slot_head] & ~slot_known[slot_head] & ~slot_reading[slot_head];@assign retry_read = 1'b0;"
  "capture_way_zero@vmu_write_path.sv@capture_way[w] = (slot_way[capture_slot] == 2'(w));@capture_way[w] = (2'd0 == 2'(w));"
  "check_in_read_cycle@vmu_miss_queue.sv@assign inject_ok = tlb_free & ~install_next & ~read_next & ~write_reserve;@assign inject_ok = tlb_free & ~install_next & ~write_reserve;"
  "check_in_choose_cycle@vmu_miss_queue.sv@assign inject_ok = tlb_free & ~install_next & ~read_next & ~write_reserve;@assign inject_ok = tlb_free & ~read_next & ~write_reserve;"
  "ar_skid_lost@vmu_refill.sv@assign ar_free = ~ar_valid;@assign ar_free = 1'b1;"
  "tlb_way0_ppn@vmu_tlb.sv@hit_ppn = hit_ppn | ({PPN_BITS{way_hit[w]}} & macro_rdata[w*WORD+PPN_LOW +: PPN_BITS]);@hit_ppn = macro_rdata[PPN_LOW +: PPN_BITS];"
)

failures=0
for entry in "${mutants[@]}"; do
  IFS='@' read -r name file original replacement <<< "$entry"
  if [ -n "${ONLY:-}" ] && [ "$name" != "$ONLY" ]; then
    continue
  fi
  dir="$work/$name"
  rm -rf "$dir"
  mkdir -p "$dir/rtl"
  cp -r "$root/rtl/." "$dir/rtl/"
  if ! python3 - "$dir/rtl/mem/$file" "$original" "$replacement" <<'PY'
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
  if RTL_DIR="$dir/rtl" BUILD_DIR="$dir/sim" SKIP_ICARUS=1 timeout 600 "$root/tests/mem/run.sh" > "$dir/run.log" 2>&1; then
    echo "SURVIVED $name"
    failures=$((failures + 1))
  else
    echo "killed   $name: $(grep -m1 -E '^(ERROR|FAIL|%Error|\[)' "$dir/run.log" || tail -1 "$dir/run.log")"
  fi
done

if [ "$failures" -ne 0 ]; then
  echo "FAIL $failures mutants survived or did not apply"
  exit 1
fi
echo "PASS every mutant was killed"
