// Miss queue of the top level.
// Each cycle we take the misses of the four banks that go to the winner's line
// (one bank by rotating priority, plus every other bank with the same line), merge
// them into an open entry or allocate a new one, and answer every bank two cycles
// after its miss. An entry then runs through a four-stage check (TLB read, TLB
// compare and physical tag read, alias, live-entry and pending-write compare,
// decision) and ends in a broadcast: a refill after its AXI read, a follower
// refill from the line register of a live entry, a retag, a store resolve or a
// fault.
module vmu_miss_queue
  import vmu_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // Misses from the banks
  input  logic [BANKS-1:0]             miss_valid,
  input  logic [BANKS-1:0]             miss_store,
  input  logic [BANKS*VTAG_BITS-1:0]   miss_vtag,
  input  logic [BANKS*SET_BITS-1:0]    miss_set,
  input  logic [BANKS*QIDX_BITS-1:0]   miss_qidx,
  output logic [BANKS-1:0]             miss_ack_valid,
  output logic [BANKS*QIDX_BITS-1:0]   miss_ack_qidx,
  output logic [BANKS-1:0]             miss_ack_taken,
  output logic [BANKS*ENTRY_BITS-1:0]  miss_ack_entry,
  input  logic                         refuse,
  output logic                         alloc_event,
  output logic                         live,

  // Check pipeline, stage 0 TLB address
  output logic                         check_valid,
  output logic                         check_read,
  output logic [VTAG_BITS-1:0]         check_vtag,
  output logic [SET_BITS-1:0]          check_set,
  input  logic                         tlb_free,
  input  logic                         install_next,
  input  logic                         read_next,
  input  logic                         write_reserve,

  // Stage 1 physical tag read
  output logic                         stage1_read,
  output logic [SET_BITS-1:0]          stage1_set,

  // Stage 2 results
  input  logic                         tlb_hit,
  input  logic [PPN_BITS-1:0]          tlb_ppn,
  input  logic                         tlb_read,
  input  logic                         tlb_write,
  input  logic [WAYS*PPN_BITS-1:0]     pt_ppn,
  input  logic [WAYS-1:0]              pt_valid,
  output logic [PPN_BITS-1:0]          query_ppn,
  output logic [SET_BITS-1:0]          query_set,
  input  logic                         query_write_match,

  // Events that spoil a check in flight
  input  logic                         refill_early,
  input  logic                         clear_active,
  input  logic                         write_retired,

  // MMU requests
  input  logic                         mmu_idle,
  output logic                         mmu_issue,
  output logic [ENTRY_BITS-1:0]        mmu_entry,
  output logic [VTAG_BITS-1:0]         mmu_vpn,
  input  logic                         mmu_done,
  input  logic [ENTRY_BITS-1:0]        mmu_done_entry,
  input  logic                         mmu_done_fault,

  // Read address and line arrival
  input  logic                         ar_free,
  output logic                         ar_load,
  output logic [ENTRY_BITS-1:0]        ar_entry,
  output logic [PPN_BITS-1:0]          ar_ppn,
  output logic [SET_BITS-1:0]          ar_set,
  input  logic [ENTRY_BITS-1:0]        head_entry,
  output logic [SET_BITS-1:0]          head_set,
  input  logic                         line_start,
  input  logic                         read_done,
  input  logic [ENTRY_BITS-1:0]        read_done_entry,
  input  logic                         read_done_buffer,

  // Line closed by a drained store miss
  input  logic                         close_valid,
  input  logic [PPN_BITS-1:0]          close_ppn,
  input  logic [SET_BITS-1:0]          close_set,

  // Broadcast scheduler
  output logic                         bc_valid,
  output logic [ENTRY_BITS-1:0]        bc_entry,
  output logic [SET_BITS-1:0]          bc_set,
  input  logic                         bc_take,
  input  logic                         bc_done,
  input  logic [ENTRY_BITS-1:0]        bc_done_entry,
  input  logic [ENTRY_BITS-1:0]        field_entry,
  output logic [2:0]                   field_kind,
  output logic [1:0]                   field_way,
  output logic                         field_install,
  output logic [VTAG_BITS-1:0]         field_vtag,
  output logic                         field_writable,
  output logic [PPN_BITS-1:0]          field_ppn,
  output logic                         field_line,
  output logic                         field_buffer,
  input  logic [SET_BITS-1:0]          hold_set,
  output logic [WAYS-1:0]              hold_ways,
  input  logic [ENTRY_BITS-1:0]        choose_entry,
  input  logic [PPN_BITS-1:0]          choose_ppn,
  input  logic [SET_BITS-1:0]          choose_set,
  output logic                         choose_closed,
  output logic [1:0]                   choose_users,
  output logic [1:0]                   unpicked,
  input  logic [1:0]                   eligible
);

  localparam logic [3:0] ST_FREE = 4'd0;
  localparam logic [3:0] ST_CHECK = 4'd1;
  localparam logic [3:0] ST_CHECKING = 4'd2;
  localparam logic [3:0] ST_MMU = 4'd3;
  localparam logic [3:0] ST_MMU_WAIT = 4'd4;
  localparam logic [3:0] ST_WAIT = 4'd5;
  localparam logic [3:0] ST_READ = 4'd6;
  localparam logic [3:0] ST_FOLLOW = 4'd7;
  localparam logic [3:0] ST_BROADCAST = 4'd8;
  localparam logic [3:0] ST_SENDING = 4'd9;

  // Entry table
  // entry_pa_known marks an entry that reads its line, so later misses to the
  // same physical line follow it. entry_line marks an entry whose broadcast
  // takes its data from line register entry_buffer.
  logic [3:0]            entry_state [0:MISS_ENTRIES-1];
  logic                  entry_store [0:MISS_ENTRIES-1];
  logic [VTAG_BITS-1:0]  entry_vtag [0:MISS_ENTRIES-1];
  logic [SET_BITS-1:0]   entry_set [0:MISS_ENTRIES-1];
  logic                  entry_open [0:MISS_ENTRIES-1];
  logic                  entry_closed [0:MISS_ENTRIES-1];
  logic                  entry_pa_known [0:MISS_ENTRIES-1];
  logic [PPN_BITS-1:0]   entry_ppn [0:MISS_ENTRIES-1];
  logic                  entry_writable [0:MISS_ENTRIES-1];
  logic [1:0]            entry_way [0:MISS_ENTRIES-1];
  logic                  entry_install [0:MISS_ENTRIES-1];
  logic [2:0]            entry_kind [0:MISS_ENTRIES-1];
  logic [ENTRY_BITS-1:0] entry_leader [0:MISS_ENTRIES-1];
  logic                  entry_line [0:MISS_ENTRIES-1];
  logic                  entry_buffer [0:MISS_ENTRIES-1];

  // Winner at the pins
  // The first bank of the round-robin order is held one-hot, so each bank wins
  // by a flat AND-OR over the four possible starting banks.
  logic [BANKS-1:0]     rotate;
  logic [BANKS-1:0]     pin_winner;
  logic                 pin_winner_store;
  logic [VTAG_BITS-1:0] pin_winner_vtag;
  logic [SET_BITS-1:0]  pin_winner_set;
  logic                 ahead;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      pin_winner[b] = 1'b0;
      for (int r = 0; r < BANKS; r++) begin
        ahead = 1'b0;
        for (int k = 0; k < (b - r + BANKS) % BANKS; k++) begin
          ahead = ahead | miss_valid[(r + k) % BANKS];
        end
        pin_winner[b] = pin_winner[b] | (rotate[r] & ~ahead);
      end
      pin_winner[b] = pin_winner[b] & miss_valid[b];
    end
  end

  always_comb begin
    pin_winner_store = 1'b0;
    pin_winner_vtag = '0;
    pin_winner_set = '0;
    for (int b = 0; b < BANKS; b++) begin
      pin_winner_store = pin_winner_store | (pin_winner[b] & miss_store[b]);
      pin_winner_vtag = pin_winner_vtag | ({VTAG_BITS{pin_winner[b]}} & miss_vtag[b*VTAG_BITS +: VTAG_BITS]);
      pin_winner_set = pin_winner_set | ({SET_BITS{pin_winner[b]}} & miss_set[b*SET_BITS +: SET_BITS]);
    end
  end

  // Input register
  // Only the winner's line is registered, with one bit for each bank that
  // misses on the same line. Every pair of banks is compared straight from the
  // pins while the winner is chosen, and the winner then picks its row of the
  // pair compares.
  logic [BANKS-1:0]     pair_same [0:BANKS-1];
  logic [BANKS-1:0]     pin_same;
  logic [BANKS-1:0]     in_valid;
  logic [BANKS-1:0]     in_same;
  logic [BANKS-1:0]     group;
  logic [QIDX_BITS-1:0] in_qidx [0:BANKS-1];
  logic                 win_store;
  logic [VTAG_BITS-1:0] win_vtag;
  logic [SET_BITS-1:0]  win_set;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      pair_same[b][b] = 1'b1;
      for (int c = b + 1; c < BANKS; c++) begin
        pair_same[b][c] = (miss_store[b] == miss_store[c])
                          & (miss_vtag[b*VTAG_BITS +: VTAG_BITS] == miss_vtag[c*VTAG_BITS +: VTAG_BITS])
                          & (miss_set[b*SET_BITS +: SET_BITS] == miss_set[c*SET_BITS +: SET_BITS]);
        pair_same[c][b] = pair_same[b][c];
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      pin_same[b] = |(pin_winner & pair_same[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= '0;
      rotate <= BANKS'(1);
    end else begin
      in_valid <= miss_valid;
      if (|miss_valid) begin
        rotate <= {pin_winner[BANKS-2:0], pin_winner[BANKS-1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      in_qidx[b] <= miss_qidx[b*QIDX_BITS +: QIDX_BITS];
    end
    in_same <= pin_same;
    win_store <= pin_winner_store;
    win_vtag <= pin_winner_vtag;
    win_set <= pin_winner_set;
  end

  // Banks that miss on the winner's line
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      group[b] = in_valid[b] & in_same[b];
    end
  end

  // Merge and allocate
  logic [MISS_ENTRIES-1:0] line_match;
  logic [MISS_ENTRIES-1:0] merge_hit;
  logic [MISS_ENTRIES-1:0] free_vector;
  logic [MISS_ENTRIES-1:0] recheck_other;
  logic                    candidate_valid;
  logic [ENTRY_BITS-1:0]   candidate_entry;
  logic [ENTRY_BITS-1:0]   free_index;
  logic [ENTRY_BITS-1:0]   merge_index;
  logic [ENTRY_BITS-1:0]   recheck_index;
  logic                    free_any;
  logic                    recheck_any;
  logic                    input_any;
  logic                    accept;
  logic                    take_merge;
  logic                    take_new;
  logic                    taken;
  logic [ENTRY_BITS-1:0]   taken_entry;
  logic                    new_first;
  logic                    inject_ok;
  logic                    inject_new;
  logic                    inject_old;

  always_comb begin
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      line_match[e] = (entry_state[e] != ST_FREE) & (entry_vtag[e] == win_vtag) & (entry_set[e] == win_set);
      merge_hit[e] = line_match[e] & entry_open[e] & (entry_store[e] == win_store);
      free_vector[e] = (entry_state[e] == ST_FREE);
      recheck_other[e] = (entry_state[e] == ST_CHECK) & ~(candidate_valid & (candidate_entry == ENTRY_BITS'(e)));
    end
  end

  always_comb begin
    free_index = '0;
    merge_index = '0;
    recheck_index = '0;
    for (int e = MISS_ENTRIES - 1; e >= 0; e--) begin
      if (free_vector[e]) begin
        free_index = ENTRY_BITS'(e);
      end
      if (recheck_other[e]) begin
        recheck_index = ENTRY_BITS'(e);
      end
    end
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      if (merge_hit[e]) begin
        merge_index = merge_index | ENTRY_BITS'(e);
      end
    end
  end

  assign free_any = |free_vector;
  assign recheck_any = |recheck_other;
  assign input_any = |in_valid;
  assign accept = input_any & ~refuse;
  assign take_merge = accept & (|merge_hit);
  assign take_new = accept & ~(|merge_hit) & free_any;
  assign taken = take_merge | take_new;
  assign taken_entry = take_merge ? merge_index : free_index;

  // Recheck candidate
  // The next entry to look again is picked a cycle ahead, so its line comes
  // from one read of the entry table behind a register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
    end else if (!candidate_valid || inject_old) begin
      candidate_valid <= recheck_any;
    end
  end

  always_ff @(posedge clk) begin
    if (!candidate_valid || inject_old) begin
      candidate_entry <= recheck_index;
    end
  end

  // MMU request
  logic [MISS_ENTRIES-1:0] mmu_vector;
  logic [ENTRY_BITS-1:0]   mmu_index;

  always_comb begin
    mmu_index = '0;
    for (int e = MISS_ENTRIES - 1; e >= 0; e--) begin
      mmu_vector[e] = (entry_state[e] == ST_MMU);
      if (mmu_vector[e]) begin
        mmu_index = ENTRY_BITS'(e);
      end
    end
  end

  assign mmu_issue = mmu_idle & ~mmu_done & (|mmu_vector);
  assign mmu_entry = mmu_index;

  // Line read
  // An entry keeps its line while it waits for a recheck or the MMU, so both
  // lines are read from the table by number. They share one read port, because
  // a recheck never starts in the cycle of an MMU request.
  logic [ENTRY_BITS-1:0] read_entry;
  logic                  candidate_store;
  logic [VTAG_BITS-1:0]  candidate_vtag;
  logic [SET_BITS-1:0]   candidate_set;

  assign read_entry = mmu_issue ? mmu_index : candidate_entry;
  assign candidate_store = entry_store[read_entry];
  assign candidate_vtag = entry_vtag[read_entry];
  assign candidate_set = entry_set[read_entry];
  assign mmu_vpn = candidate_vtag;

  // Check injection
  // The TLB address follows the new miss whenever one could be allocated, so that
  // it does not wait for the merge compare. A recheck uses the cycles left. The
  // physical tags and valid bits are read a cycle later, so a check starts only
  // when no install, reserved drain read or broadcast read takes that cycle.
  logic                check_store;

  assign new_first = input_any & free_any & ~refuse;
  assign inject_ok = tlb_free & ~install_next & ~read_next & ~write_reserve;
  assign inject_new = take_new & inject_ok;
  assign inject_old = ~new_first & candidate_valid & ~mmu_issue & inject_ok;
  assign check_valid = inject_new | inject_old;
  assign check_read = (new_first | candidate_valid) & inject_ok;
  assign check_vtag = new_first ? win_vtag : candidate_vtag;
  assign check_set = new_first ? win_set : candidate_set;
  assign check_store = new_first ? win_store : candidate_store;

  // An open entry never shares its line with another open entry of the same kind
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((merge_hit & (merge_hit - MISS_ENTRIES'(1))) == '0);
    end
  end

  // Acknowledge
  // The answer leaves from this register, MISS_ACK_LATENCY cycles after the miss at the pins.
  initial begin
    assert (MISS_ACK_LATENCY == 2);
  end

  logic [ENTRY_BITS-1:0] ack_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_ack_valid <= '0;
      miss_ack_taken <= '0;
      alloc_event <= 1'b0;
    end else begin
      miss_ack_valid <= in_valid;
      miss_ack_taken <= group & {BANKS{taken}};
      alloc_event <= take_new;
    end
  end

  always_ff @(posedge clk) begin
    ack_entry <= taken_entry;
    for (int b = 0; b < BANKS; b++) begin
      miss_ack_qidx[b*QIDX_BITS +: QIDX_BITS] <= in_qidx[b];
    end
  end

  assign miss_ack_entry = {BANKS{ack_entry}};

  // Spoiling events
  // A check is sent round again when a refill of its set is in its hold or read
  // cycle. No check starts in the choose cycle of a refill, so none reads the
  // physical tags of a set between its way choice and its install.
  logic wake;
  logic tlb_update;

  assign wake = bc_done | write_retired;
  assign tlb_update = mmu_done & ~mmu_done_fault;

  function automatic logic spoiled(input logic [SET_BITS-1:0] set);
    spoiled = tlb_update | clear_active | (refill_early & (hold_set == set));
  endfunction

  // Stage 1
  logic                  stage1_valid;
  logic [ENTRY_BITS-1:0] stage1_entry;
  logic                  stage1_store;
  logic                  stage1_stale;
  logic                  stage1_woken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= check_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_entry <= new_first ? free_index : candidate_entry;
    stage1_store <= check_store;
    stage1_set <= check_set;
    stage1_stale <= spoiled(check_set);
    stage1_woken <= wake;
  end

  assign stage1_read = stage1_valid;

  // Stage 2
  logic                  stage2_valid;
  logic [ENTRY_BITS-1:0] stage2_entry;
  logic                  stage2_store;
  logic [SET_BITS-1:0]   stage2_set;
  logic                  stage2_stale;
  logic                  stage2_woken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_entry <= stage1_entry;
    stage2_store <= stage1_store;
    stage2_set <= stage1_set;
    stage2_stale <= stage1_stale | spoiled(stage1_set);
    stage2_woken <= stage1_woken | wake;
  end

  // Stage 2 compares
  // A close of a drained store miss sends the check in stage 2 round again, so a
  // run of store miss drains delays load misses while any entry reads a line.
  // That check's search is not used, so the close takes the entry address
  // compare in its cycle.
  logic [PPN_BITS-1:0]     compare_ppn;
  logic                    compare_hit;
  logic                    compare_read;
  logic                    compare_write;
  logic [WAYS-1:0]         compare_tag;
  logic [PPN_BITS-1:0]     search_ppn;
  logic [SET_BITS-1:0]     search_set;
  logic [MISS_ENTRIES-1:0] search_hit;
  logic [MISS_ENTRIES-1:0] compare_live;
  logic                    compare_ahead;
  logic [MISS_ENTRIES-1:0] drain_close;

  // Stage 3 registers, declared here for the compare against the entry ahead
  logic                    stage3_valid;
  logic [ENTRY_BITS-1:0]   stage3_entry;
  logic                    stage3_store;
  logic [SET_BITS-1:0]     stage3_set;
  logic                    stage3_stale;
  logic                    stage3_woken;
  logic                    stage3_hit;
  logic [PPN_BITS-1:0]     stage3_ppn;
  logic                    stage3_read;
  logic                    stage3_write;
  logic [WAYS-1:0]         stage3_tag;
  logic [MISS_ENTRIES-1:0] stage3_live;
  logic                    stage3_write_match;

  assign compare_ppn = tlb_ppn;
  assign compare_read = tlb_read;
  assign compare_write = tlb_write;
  assign compare_hit = tlb_hit;

  assign search_ppn = close_valid ? close_ppn : compare_ppn;
  assign search_set = close_valid ? close_set : stage2_set;

  logic close_search;

  always_comb begin
    close_search = 1'b0;
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      close_search = close_search | (close_valid & entry_pa_known[e]);
    end
  end

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      compare_tag[w] = pt_valid[w] & (pt_ppn[w*PPN_BITS +: PPN_BITS] == compare_ppn);
    end
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      search_hit[e] = entry_pa_known[e] & (entry_ppn[e] == search_ppn) & (entry_set[e] == search_set);
      drain_close[e] = close_valid & search_hit[e];
      compare_live[e] = search_hit[e];
      if (stage3_valid && compare_ahead && (stage3_entry == ENTRY_BITS'(e))) begin
        compare_live[e] = 1'b1;
      end
    end
  end

  assign compare_ahead = stage3_valid & stage3_hit & ~stage3_store & (stage3_ppn == compare_ppn) & (stage3_set == stage2_set);
  assign query_ppn = compare_ppn;
  assign query_set = stage2_set;

  // Stage 3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage3_entry <= stage2_entry;
    stage3_store <= stage2_store;
    stage3_set <= stage2_set;
    stage3_stale <= stage2_stale | spoiled(stage2_set) | close_search;
    stage3_woken <= stage2_woken | wake;
    stage3_hit <= compare_hit;
    stage3_ppn <= compare_ppn;
    stage3_read <= compare_read;
    stage3_write <= compare_write;
    stage3_tag <= compare_tag;
    stage3_live <= compare_live;
    stage3_write_match <= query_write_match;
  end

  // Live entries as they are now
  logic [MISS_ENTRIES-1:0] done_vector;
  logic [MISS_ENTRIES-1:0] live_leader;
  logic                    live_closed;
  logic [ENTRY_BITS-1:0]   leader;

  always_comb begin
    live_closed = 1'b0;
    leader = '0;
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      done_vector[e] = bc_done & (bc_done_entry == ENTRY_BITS'(e));
      live_leader[e] = stage3_live[e] & entry_pa_known[e] & ~entry_closed[e] & ~done_vector[e];
      live_closed = live_closed | (stage3_live[e] & entry_pa_known[e] & entry_closed[e]);
      if (live_leader[e]) begin
        leader = leader | ENTRY_BITS'(e);
      end
    end
  end

  // Decision
  logic       decide_check;
  logic       decide_mmu;
  logic       decide_fault;
  logic       decide_resolve;
  logic       decide_retag;
  logic       decide_wait;
  logic       decide_follow;
  logic       decide_read;
  logic [1:0] tag_way;
  logic       stage3_closed;
  logic       stale_now;
  logic       bind_now;
  logic       bind_buffer;

  // A broadcast picked during the decision cycle gathers its held ways in the
  // next cycle as well, so the decision cycle needs no set compare of its own.
  assign stale_now = stage3_stale | tlb_update | clear_active;
  assign stage3_closed = close_valid & (close_ppn == stage3_ppn) & (close_set == stage3_set);

  always_comb begin
    decide_check = 1'b0;
    decide_mmu = 1'b0;
    decide_fault = 1'b0;
    decide_resolve = 1'b0;
    decide_retag = 1'b0;
    decide_wait = 1'b0;
    decide_follow = 1'b0;
    decide_read = 1'b0;
    if (stage3_valid) begin
      if (stale_now) begin
        decide_check = 1'b1;
      end else if (!stage3_hit) begin
        decide_mmu = 1'b1;
      end else if (stage3_store) begin
        decide_fault = ~stage3_write;
        decide_resolve = stage3_write;
      end else if (!stage3_read) begin
        decide_fault = 1'b1;
      end else if (|stage3_tag) begin
        decide_retag = 1'b1;
      end else if (live_closed || stage3_write_match) begin
        decide_check = stage3_woken | wake;
        decide_wait = ~(stage3_woken | wake);
      end else if (|live_leader) begin
        decide_follow = 1'b1;
      end else if (!ar_free) begin
        decide_check = 1'b1;
      end else begin
        decide_read = 1'b1;
      end
    end
  end

  always_comb begin
    tag_way = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (stage3_tag[w]) begin
        tag_way = 2'(w);
      end
    end
  end

  // A follower whose leader already has its line, or gets it this cycle, is
  // bound to that line register at once.
  assign bind_now = entry_line[leader] | (read_done & (read_done_entry == leader));
  assign bind_buffer = entry_line[leader] ? entry_buffer[leader] : read_done_buffer;

  // Read address
  // A read that finds the address register still busy is checked again rather
  // than parked, which keeps a second read port off the entry table.
  assign ar_load = decide_read;
  assign ar_entry = stage3_entry;
  assign ar_ppn = stage3_ppn;
  assign ar_set = stage3_set;
  assign head_set = entry_set[head_entry];

  // Broadcast request
  // Followers go first, since they keep a line register and with it the read
  // channel, and a follower of the next line waits for the front line.
  logic [MISS_ENTRIES-1:0] bc_vector;
  logic [MISS_ENTRIES-1:0] bc_line_vector;
  logic [ENTRY_BITS-1:0]   bc_index;
  logic [ENTRY_BITS-1:0]   bc_line_index;

  always_comb begin
    bc_index = '0;
    bc_line_index = '0;
    unpicked = '0;
    for (int e = MISS_ENTRIES - 1; e >= 0; e--) begin
      if (entry_state[e] == ST_BROADCAST && entry_line[e]) begin
        unpicked[entry_buffer[e]] = 1'b1;
      end
      bc_vector[e] = (entry_state[e] == ST_BROADCAST) & (~entry_line[e] | eligible[entry_buffer[e]]);
      bc_line_vector[e] = bc_vector[e] & entry_line[e];
      if (bc_vector[e]) begin
        bc_index = ENTRY_BITS'(e);
      end
      if (bc_line_vector[e]) begin
        bc_line_index = ENTRY_BITS'(e);
      end
    end
  end

  assign bc_valid = |bc_vector;
  assign bc_entry = (|bc_line_vector) ? bc_line_index : bc_index;
  assign bc_set = entry_set[bc_entry];

  // Fields of the broadcast in its read cycle
  assign field_kind = entry_kind[field_entry];
  assign field_way = entry_way[field_entry];
  assign field_install = entry_install[field_entry];
  assign field_vtag = entry_vtag[field_entry];
  assign field_writable = entry_writable[field_entry];
  assign field_ppn = entry_ppn[field_entry];
  assign field_line = entry_line[field_entry];
  assign field_buffer = entry_buffer[field_entry];

  // Ways held by scheduled retags and by stores resolved as hits
  always_comb begin
    hold_ways = '0;
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      if ((entry_state[e] == ST_BROADCAST || entry_state[e] == ST_SENDING) && entry_set[e] == hold_set
          && (entry_kind[e] == FILL_RETAG || (entry_kind[e] == FILL_RESOLVE && entry_install[e]))) begin
        hold_ways[entry_way[e]] = 1'b1;
      end
    end
  end

  // Refill being chosen: closed entry and other users of its line register
  always_comb begin
    choose_users = '0;
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      if (entry_line[e] && choose_entry != ENTRY_BITS'(e)) begin
        choose_users[entry_buffer[e]] = 1'b1;
      end
    end
  end

  // A line being chosen belongs to an entry that read it, so its PA is known,
  // and the scheduler holds that entry's PPN and set in its own registers. The
  // close is compared against those rather than taken from the entry search,
  // which waits for the search select and then for an entry select.
  logic choose_drain;

  assign choose_drain = close_valid & (close_ppn == choose_ppn) & (close_set == choose_set);
  assign choose_closed = entry_closed[choose_entry] | choose_drain;

  always_comb begin
    live = 1'b0;
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      live = live | (entry_state[e] != ST_FREE);
    end
  end

  // Entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < MISS_ENTRIES; e++) begin
        entry_state[e] <= ST_FREE;
        entry_open[e] <= 1'b0;
        entry_closed[e] <= 1'b0;
        entry_pa_known[e] <= 1'b0;
        entry_line[e] <= 1'b0;
      end
    end else begin
      for (int e = 0; e < MISS_ENTRIES; e++) begin

        // parked entries retry on any retirement
        if (entry_state[e] == ST_WAIT && wake) begin
          entry_state[e] <= ST_CHECK;
        end

        // translation answered
        // Every entry waiting for the MMU looks again, so a page is never requested twice.
        if (tlb_update && entry_state[e] == ST_MMU) begin
          entry_state[e] <= ST_CHECK;
        end
        if (mmu_done && mmu_done_entry == ENTRY_BITS'(e)) begin
          entry_state[e] <= mmu_done_fault ? ST_BROADCAST : ST_CHECK;
          if (mmu_done_fault) begin
            entry_kind[e] <= FILL_FAULT;
            entry_open[e] <= 1'b0;
          end
        end
        if (mmu_issue && mmu_index == ENTRY_BITS'(e)) begin
          entry_state[e] <= ST_MMU_WAIT;
        end

        // line arrival
        if (line_start && head_entry == ENTRY_BITS'(e)) begin
          entry_open[e] <= 1'b0;
        end
        if (read_done && read_done_entry == ENTRY_BITS'(e)) begin
          entry_state[e] <= ST_SENDING;
          entry_line[e] <= 1'b1;
          entry_buffer[e] <= read_done_buffer;
        end
        if (read_done && entry_state[e] == ST_FOLLOW && entry_leader[e] == read_done_entry) begin
          entry_state[e] <= ST_BROADCAST;
          entry_line[e] <= 1'b1;
          entry_buffer[e] <= read_done_buffer;
        end

        // broadcast
        if (bc_take && bc_entry == ENTRY_BITS'(e)) begin
          entry_state[e] <= ST_SENDING;
        end
        if (done_vector[e]) begin
          entry_state[e] <= ST_FREE;
          entry_open[e] <= 1'b0;
          entry_pa_known[e] <= 1'b0;
          entry_line[e] <= 1'b0;
        end

        // recheck
        if (inject_old && candidate_entry == ENTRY_BITS'(e)) begin
          entry_state[e] <= ST_CHECKING;
        end

        // closes
        if (drain_close[e]) begin
          entry_open[e] <= 1'b0;
          entry_closed[e] <= 1'b1;
        end
        if (decide_resolve && stage3_live[e]) begin
          entry_open[e] <= 1'b0;
          entry_closed[e] <= 1'b1;
        end

        // check decision
        if (stage3_valid && stage3_entry == ENTRY_BITS'(e)) begin
          if (decide_check) begin
            entry_state[e] <= ST_CHECK;
          end
          if (decide_mmu) begin
            entry_state[e] <= ST_MMU;
          end
          if (decide_wait) begin
            entry_state[e] <= ST_WAIT;
          end
          if (decide_fault) begin
            entry_state[e] <= ST_BROADCAST;
            entry_kind[e] <= FILL_FAULT;
            entry_open[e] <= 1'b0;
          end
          if (decide_resolve) begin
            entry_state[e] <= ST_BROADCAST;
            entry_kind[e] <= FILL_RESOLVE;
            entry_open[e] <= 1'b0;
          end
          if (decide_retag) begin
            entry_state[e] <= ST_BROADCAST;
            entry_kind[e] <= FILL_RETAG;
            entry_open[e] <= 1'b0;
          end
          if (decide_follow) begin
            entry_state[e] <= bind_now ? ST_BROADCAST : ST_FOLLOW;
            entry_kind[e] <= FILL_REFILL;
            entry_open[e] <= 1'b0;
            entry_line[e] <= bind_now;
            entry_buffer[e] <= bind_buffer;
          end
          if (decide_read) begin
            entry_state[e] <= ST_READ;
            entry_pa_known[e] <= 1'b1;
            if (stage3_closed) begin
              entry_open[e] <= 1'b0;
              entry_closed[e] <= 1'b1;
            end
          end
        end

        // allocation
        if (take_new && free_index == ENTRY_BITS'(e)) begin
          entry_state[e] <= inject_new ? ST_CHECKING : ST_CHECK;
          entry_open[e] <= 1'b1;
          entry_closed[e] <= 1'b0;
          entry_pa_known[e] <= 1'b0;
          entry_line[e] <= 1'b0;
        end
      end
    end
  end

  // Entry fields without reset
  // A free entry follows the input register, so the line of an allocated entry
  // needs no enable from the merge compare.
  always_ff @(posedge clk) begin
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      if (free_vector[e]) begin
        entry_store[e] <= win_store;
        entry_vtag[e] <= win_vtag;
        entry_set[e] <= win_set;
      end
      if (stage3_valid && stage3_entry == ENTRY_BITS'(e) && stage3_hit) begin
        entry_ppn[e] <= stage3_ppn;
        entry_writable[e] <= stage3_write;
        entry_way[e] <= tag_way;
        entry_install[e] <= stage3_store & (|stage3_tag);
        entry_leader[e] <= leader;
      end
    end
  end

endmodule
