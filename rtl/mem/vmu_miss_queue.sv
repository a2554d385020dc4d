// Miss queue of the top level.
// Each cycle we take the misses of the four banks that go to the winner's line
// (one bank by rotating priority, plus every other bank with the same line), merge
// them into an open entry or allocate a new one, and answer every bank two cycles
// after its miss. An entry then runs through a four-stage check (TLB and physical
// tags read, alias, live-entry and pending-write compare, decision) and ends in a
// broadcast: a refill after its AXI read, a retag, a store resolve or a fault.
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

  // Check pipeline, stage 0 addresses
  output logic                         check_valid,
  output logic                         check_read,
  output logic [VTAG_BITS-1:0]         check_vtag,
  output logic [SET_BITS-1:0]          check_set,
  output logic                         check_pending,
  input  logic                         tlb_free,
  input  logic                         pt_free,

  // Check pipeline, stage 2 results
  input  logic [WAYS-1:0]              tlb_hit,
  input  logic [WAYS*PPN_BITS-1:0]     tlb_ppn,
  input  logic [WAYS-1:0]              tlb_read,
  input  logic [WAYS-1:0]              tlb_write,
  input  logic [WAYS*PPN_BITS-1:0]     pt_ppn,
  input  logic [WAYS-1:0]              pt_valid,
  output logic [PPN_BITS-1:0]          query_ppn,
  output logic [SET_BITS-1:0]          query_set,
  input  logic [9:0]                   query_write_match,

  // Events that spoil a check in flight
  input  logic                         install_active,
  input  logic [SET_BITS-1:0]          install_set,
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

  // Read address and read completion
  input  logic                         ar_free,
  output logic                         ar_load,
  output logic [ENTRY_BITS-1:0]        ar_entry,
  output logic [PPN_BITS-1:0]          ar_ppn,
  output logic [SET_BITS-1:0]          ar_set,
  input  logic                         read_done,
  input  logic [ENTRY_BITS-1:0]        read_done_entry,
  input  logic                         read_done_error,

  // Line closed by a drained store
  input  logic                         close_valid,
  input  logic [PPN_BITS-1:0]          close_ppn,
  input  logic [SET_BITS-1:0]          close_set,

  // Broadcast scheduler
  output logic                         bc_valid,
  output logic                         bc_urgent,
  output logic [ENTRY_BITS-1:0]        bc_entry,
  output logic [2:0]                   bc_kind,
  output logic [SET_BITS-1:0]          bc_set,
  output logic [1:0]                   bc_way,
  output logic [VTAG_BITS-1:0]         bc_vtag,
  output logic                         bc_writable,
  output logic [PPN_BITS-1:0]          bc_ppn,
  output logic [BANKS-1:0]             bc_banks,
  input  logic                         bc_take,
  input  logic                         bc_done,
  input  logic [ENTRY_BITS-1:0]        bc_done_entry,
  input  logic [SET_BITS-1:0]          hold_set,
  output logic [WAYS-1:0]              hold_ways,
  output logic [MISS_ENTRIES-1:0]      no_install
);

  localparam logic [3:0] ST_FREE = 4'd0;
  localparam logic [3:0] ST_CHECK = 4'd1;
  localparam logic [3:0] ST_CHECKING = 4'd2;
  localparam logic [3:0] ST_MMU = 4'd3;
  localparam logic [3:0] ST_MMU_WAIT = 4'd4;
  localparam logic [3:0] ST_WAIT = 4'd5;
  localparam logic [3:0] ST_AR = 4'd6;
  localparam logic [3:0] ST_READ = 4'd7;
  localparam logic [3:0] ST_BROADCAST = 4'd8;
  localparam logic [3:0] ST_SENDING = 4'd9;

  // Entry table
  logic [3:0]           entry_state [0:MISS_ENTRIES-1];
  logic                 entry_store [0:MISS_ENTRIES-1];
  logic [VTAG_BITS-1:0] entry_vtag [0:MISS_ENTRIES-1];
  logic [SET_BITS-1:0]  entry_set [0:MISS_ENTRIES-1];
  logic                 entry_open [0:MISS_ENTRIES-1];
  logic                 entry_closed [0:MISS_ENTRIES-1];
  logic                 entry_pa_known [0:MISS_ENTRIES-1];
  logic [PPN_BITS-1:0]  entry_ppn [0:MISS_ENTRIES-1];
  logic                 entry_writable [0:MISS_ENTRIES-1];
  logic [1:0]           entry_way [0:MISS_ENTRIES-1];
  logic [2:0]           entry_kind [0:MISS_ENTRIES-1];
  logic [BANKS-1:0]     entry_banks [0:MISS_ENTRIES-1];

  // Winner at the pins
  logic [1:0]           rotate;
  logic [BANKS-1:0]     pin_winner;
  logic [1:0]           pin_winner_index;
  logic                 pin_winner_store;
  logic [VTAG_BITS-1:0] pin_winner_vtag;
  logic [SET_BITS-1:0]  pin_winner_set;
  logic [1:0]           candidate;
  logic                 found;

  always_comb begin
    pin_winner = '0;
    pin_winner_index = '0;
    found = 1'b0;
    for (int i = 0; i < BANKS; i++) begin
      candidate = rotate + 2'(i);
      if (!found && miss_valid[candidate]) begin
        pin_winner[candidate] = 1'b1;
        pin_winner_index = candidate;
        found = 1'b1;
      end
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
  logic [BANKS-1:0]     in_valid;
  logic [BANKS-1:0]     in_store;
  logic [VTAG_BITS-1:0] in_vtag [0:BANKS-1];
  logic [SET_BITS-1:0]  in_set [0:BANKS-1];
  logic [QIDX_BITS-1:0] in_qidx [0:BANKS-1];
  logic                 win_store;
  logic [VTAG_BITS-1:0] win_vtag;
  logic [SET_BITS-1:0]  win_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= '0;
      rotate <= '0;
    end else begin
      in_valid <= miss_valid;
      if (|miss_valid) begin
        rotate <= pin_winner_index + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    in_store <= miss_store;
    for (int b = 0; b < BANKS; b++) begin
      in_vtag[b] <= miss_vtag[b*VTAG_BITS +: VTAG_BITS];
      in_set[b] <= miss_set[b*SET_BITS +: SET_BITS];
      in_qidx[b] <= miss_qidx[b*QIDX_BITS +: QIDX_BITS];
    end
    win_store <= pin_winner_store;
    win_vtag <= pin_winner_vtag;
    win_set <= pin_winner_set;
  end

  // Merge and allocate
  logic [BANKS-1:0]        group;
  logic [MISS_ENTRIES-1:0] line_match;
  logic [MISS_ENTRIES-1:0] merge_hit;
  logic [MISS_ENTRIES-1:0] store_close;
  logic [MISS_ENTRIES-1:0] free_vector;
  logic [MISS_ENTRIES-1:0] recheck_vector;
  logic [MISS_ENTRIES-1:0] recheck_other;
  logic                    candidate_valid;
  logic [ENTRY_BITS-1:0]   candidate_entry;
  logic                    candidate_store;
  logic [VTAG_BITS-1:0]    candidate_vtag;
  logic [SET_BITS-1:0]     candidate_set;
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
  logic                    inject_new;
  logic                    inject_old;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      group[b] = in_valid[b] & (in_store[b] == win_store) & (in_vtag[b] == win_vtag) & (in_set[b] == win_set);
    end
  end

  always_comb begin
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      line_match[e] = (entry_state[e] != ST_FREE) & (entry_vtag[e] == win_vtag) & (entry_set[e] == win_set);
      merge_hit[e] = line_match[e] & entry_open[e] & (entry_store[e] == win_store);
      store_close[e] = line_match[e] & entry_open[e] & ~entry_store[e] & win_store;
      free_vector[e] = (entry_state[e] == ST_FREE);
      recheck_vector[e] = (entry_state[e] == ST_CHECK);
      recheck_other[e] = recheck_vector[e] & ~(candidate_valid & (candidate_entry == ENTRY_BITS'(e)));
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
  // The next entry to look again is picked a cycle ahead, so its address comes from a register.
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
      candidate_store <= entry_store[recheck_index];
      candidate_vtag <= entry_vtag[recheck_index];
      candidate_set <= entry_set[recheck_index];
    end
  end

  // Check injection
  // The macro address follows the new miss whenever one could be allocated, so that
  // the address does not wait for the merge compare. A recheck uses the cycles left.
  // The macros are read whenever a lookup may start, which costs an unused read after a merge.
  assign new_first = input_any & free_any & ~refuse;
  assign inject_new = take_new & tlb_free & pt_free;
  assign inject_old = ~new_first & candidate_valid & tlb_free & pt_free;
  assign check_valid = inject_new | inject_old;
  assign check_read = (new_first | candidate_valid) & tlb_free & pt_free;
  assign check_vtag = new_first ? win_vtag : candidate_vtag;
  assign check_set = new_first ? win_set : candidate_set;
  assign check_pending = input_any | candidate_valid;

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
    for (int b = 0; b < BANKS; b++) begin
      miss_ack_qidx[b*QIDX_BITS +: QIDX_BITS] <= in_qidx[b];
      miss_ack_entry[b*ENTRY_BITS +: ENTRY_BITS] <= taken_entry;
    end
  end

  // Spoiling events
  logic wake;
  logic tlb_update;

  assign wake = bc_done | write_retired;
  assign tlb_update = mmu_done & ~mmu_done_fault;

  function automatic logic spoiled(input logic [SET_BITS-1:0] set);
    spoiled = tlb_update | clear_active | (install_active & (install_set == set));
  endfunction

  // Stage 1
  logic                  stage1_valid;
  logic [ENTRY_BITS-1:0] stage1_entry;
  logic                  stage1_store;
  logic [SET_BITS-1:0]   stage1_set;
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
    stage1_store <= new_first ? win_store : candidate_store;
    stage1_set <= check_set;
    stage1_stale <= spoiled(check_set);
    stage1_woken <= wake;
  end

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
  logic [PPN_BITS-1:0]     compare_ppn;
  logic                    compare_hit;
  logic                    compare_read;
  logic                    compare_write;
  logic [WAYS-1:0]         compare_tag;
  logic [MISS_ENTRIES-1:0] compare_live;
  logic                    compare_ahead;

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
  logic [9:0]              stage3_write_match;
  logic                    stage3_busy_line;

  always_comb begin
    compare_ppn = '0;
    compare_read = 1'b0;
    compare_write = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      compare_ppn = compare_ppn | ({PPN_BITS{tlb_hit[w]}} & tlb_ppn[w*PPN_BITS +: PPN_BITS]);
      compare_read = compare_read | (tlb_hit[w] & tlb_read[w]);
      compare_write = compare_write | (tlb_hit[w] & tlb_write[w]);
    end
    compare_hit = |tlb_hit;
  end

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      compare_tag[w] = pt_valid[w] & (pt_ppn[w*PPN_BITS +: PPN_BITS] == compare_ppn);
    end
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      compare_live[e] = entry_pa_known[e] & (entry_ppn[e] == compare_ppn) & (entry_set[e] == stage2_set);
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
    stage3_stale <= stage2_stale | spoiled(stage2_set);
    stage3_woken <= stage2_woken | wake;
    stage3_hit <= compare_hit;
    stage3_ppn <= compare_ppn;
    stage3_read <= compare_read;
    stage3_write <= compare_write;
    stage3_tag <= compare_tag;
    stage3_live <= compare_live;
    stage3_write_match <= query_write_match;
  end

  // Decision
  logic                decide_check;
  logic                decide_mmu;
  logic                decide_fault;
  logic                decide_resolve;
  logic                decide_retag;
  logic                decide_wait;
  logic                decide_read;
  logic [1:0]          retag_way;
  logic                stage3_closed;
  logic                stale_now;

  // A refill picked during the decision cycle latches its held ways only later, so the
  // set compare is not needed here.
  assign stale_now = stage3_stale | tlb_update | clear_active;
  assign stage3_busy_line = (|stage3_live) | (|stage3_write_match);
  assign stage3_closed = close_valid & (close_ppn == stage3_ppn) & (close_set == stage3_set);

  always_comb begin
    decide_check = 1'b0;
    decide_mmu = 1'b0;
    decide_fault = 1'b0;
    decide_resolve = 1'b0;
    decide_retag = 1'b0;
    decide_wait = 1'b0;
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
      end else if (stage3_busy_line) begin
        decide_check = stage3_woken | wake;
        decide_wait = ~(stage3_woken | wake);
      end else begin
        decide_read = 1'b1;
      end
    end
  end

  always_comb begin
    retag_way = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (stage3_tag[w]) begin
        retag_way = 2'(w);
      end
    end
  end

  // Read address
  logic [MISS_ENTRIES-1:0] ar_vector;
  logic [ENTRY_BITS-1:0]   ar_index;
  logic                    ar_fast;
  logic                    ar_pick;

  always_comb begin
    ar_index = '0;
    for (int e = MISS_ENTRIES - 1; e >= 0; e--) begin
      ar_vector[e] = (entry_state[e] == ST_AR);
      if (ar_vector[e]) begin
        ar_index = ENTRY_BITS'(e);
      end
    end
  end

  assign ar_fast = decide_read & ar_free;
  assign ar_pick = ~ar_fast & ar_free & (|ar_vector);
  assign ar_load = ar_fast | ar_pick;
  assign ar_entry = ar_fast ? stage3_entry : ar_index;
  assign ar_ppn = ar_fast ? stage3_ppn : entry_ppn[ar_index];
  assign ar_set = ar_fast ? stage3_set : entry_set[ar_index];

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
  assign mmu_vpn = entry_vtag[mmu_index];

  // Broadcast request
  // A finished refill goes first, since the line register holds the read channel.
  logic [MISS_ENTRIES-1:0] bc_vector;
  logic [MISS_ENTRIES-1:0] bc_line_vector;
  logic [ENTRY_BITS-1:0]   bc_index;
  logic [ENTRY_BITS-1:0]   bc_line_index;

  always_comb begin
    bc_index = '0;
    bc_line_index = '0;
    for (int e = MISS_ENTRIES - 1; e >= 0; e--) begin
      bc_vector[e] = (entry_state[e] == ST_BROADCAST);
      bc_line_vector[e] = bc_vector[e] & ((entry_kind[e] == FILL_REFILL) | (entry_kind[e] == FILL_BUS_ERROR));
      if (bc_vector[e]) begin
        bc_index = ENTRY_BITS'(e);
      end
      if (bc_line_vector[e]) begin
        bc_line_index = ENTRY_BITS'(e);
      end
    end
  end

  assign bc_valid = |bc_vector;
  assign bc_urgent = |bc_line_vector;
  assign bc_entry = bc_urgent ? bc_line_index : bc_index;
  assign bc_kind = entry_kind[bc_entry];
  assign bc_set = entry_set[bc_entry];
  assign bc_way = entry_way[bc_entry];
  assign bc_vtag = entry_vtag[bc_entry];
  assign bc_writable = entry_writable[bc_entry];
  assign bc_ppn = entry_ppn[bc_entry];
  assign bc_banks = entry_banks[bc_entry];

  // Ways held by scheduled retags
  always_comb begin
    hold_ways = '0;
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      if ((entry_state[e] == ST_BROADCAST) && (entry_kind[e] == FILL_RETAG) && (entry_set[e] == hold_set)) begin
        hold_ways[entry_way[e]] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      no_install[e] = entry_closed[e];
    end
  end

  always_comb begin
    live = 1'b0;
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      live = live | (entry_state[e] != ST_FREE);
    end
  end

  // Close by a drained store
  logic [MISS_ENTRIES-1:0] drain_close;

  always_comb begin
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      drain_close[e] = close_valid & entry_pa_known[e] & (entry_ppn[e] == close_ppn) & (entry_set[e] == close_set);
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

        // read finished
        if (read_done && read_done_entry == ENTRY_BITS'(e)) begin
          entry_state[e] <= ST_BROADCAST;
          entry_kind[e] <= read_done_error ? FILL_BUS_ERROR : FILL_REFILL;
          entry_open[e] <= 1'b0;
        end
        if (ar_pick && ar_index == ENTRY_BITS'(e)) begin
          entry_state[e] <= ST_READ;
        end

        // broadcast
        if (bc_take && bc_entry == ENTRY_BITS'(e)) begin
          entry_state[e] <= ST_SENDING;
        end
        if (bc_done && bc_done_entry == ENTRY_BITS'(e)) begin
          entry_state[e] <= ST_FREE;
          entry_open[e] <= 1'b0;
          entry_pa_known[e] <= 1'b0;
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
        if (accept && store_close[e]) begin
          entry_open[e] <= 1'b0;
          entry_closed[e] <= 1'b1;
        end
        if (stage3_valid && decide_resolve && stage3_live[e]) begin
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
          if (decide_read) begin
            entry_state[e] <= ar_fast ? ST_READ : ST_AR;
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
        end
      end
    end
  end

  // Entry fields without reset
  always_ff @(posedge clk) begin
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      if (take_new && free_index == ENTRY_BITS'(e)) begin
        entry_store[e] <= win_store;
        entry_vtag[e] <= win_vtag;
        entry_set[e] <= win_set;
        entry_banks[e] <= group;
      end else if (take_merge && merge_hit[e]) begin
        entry_banks[e] <= entry_banks[e] | group;
      end
      if (stage3_valid && stage3_entry == ENTRY_BITS'(e) && stage3_hit) begin
        entry_ppn[e] <= stage3_ppn;
        entry_writable[e] <= stage3_write;
        entry_way[e] <= retag_way;
      end
    end
  end

endmodule
