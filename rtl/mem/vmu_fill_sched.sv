// Broadcast scheduler for the banks' north edge.
// One broadcast runs at a time: fill_hold with its set goes out in the first cycle,
// the victim is chosen when prot_ways arrives two cycles later, and fill_valid
// follows three cycles after fill_hold. Clears for a flush or the end of a BIST run
// go first, then a finished refill, then a store update, then the other entry
// broadcasts (retag, store resolve, fault).
module vmu_fill_sched
  import vmu_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // Entry broadcasts from the miss queue
  input  logic                        bc_valid,
  input  logic                        bc_urgent,
  input  logic [ENTRY_BITS-1:0]       bc_entry,
  input  logic [2:0]                  bc_kind,
  input  logic [SET_BITS-1:0]         bc_set,
  input  logic [1:0]                  bc_way,
  input  logic [VTAG_BITS-1:0]        bc_vtag,
  input  logic                        bc_writable,
  input  logic [PPN_BITS-1:0]         bc_ppn,
  input  logic [BANKS-1:0]            bc_banks,
  output logic                        bc_take,
  output logic                        bc_done,
  output logic [ENTRY_BITS-1:0]       bc_done_entry,
  input  logic [MISS_ENTRIES-1:0]     no_install,

  // Store updates from the write path
  input  logic                        update_valid,
  input  logic [1:0]                  update_bank,
  input  logic [SET_BITS-1:0]         update_set,
  input  logic [1:0]                  update_way,
  input  logic [15:0]                 update_mask,
  input  logic [127:0]                update_data,
  output logic                        update_done,

  // Victim choice
  output logic [SET_BITS-1:0]         hold_set,
  input  logic [WAYS-1:0]             entry_hold_ways,
  input  logic [WAYS-1:0]             write_hold_ways,
  input  logic [WAYS-1:0]             victim_valid,
  input  logic [BANKS*WAYS-1:0]       prot_ways,

  // Physical tag and valid copy updates
  output logic                        install,
  output logic [SET_BITS-1:0]         install_set,
  output logic [1:0]                  install_way,
  output logic [PPN_BITS-1:0]         install_ppn,
  output logic                        install_active,
  output logic                        clear_active,
  output logic                        clear_valid,
  output logic                        tlb_clear,

  // Refill line
  input  logic [BANKS*128-1:0]        line_data,
  output logic                        line_release,

  // Flush and BIST clear
  input  logic                        flush_start,
  input  logic                        bist_clear_state,
  input  logic                        drained,
  output logic                        flush_done,
  output logic                        refuse,
  output logic                        busy,

  // Banks
  output logic                        fill_hold,
  output logic [SET_BITS-1:0]         fill_hold_set,
  output logic [BANKS-1:0]            fill_valid,
  output logic [2:0]                  fill_kind,
  output logic [ENTRY_BITS-1:0]       fill_entry,
  output logic [SET_BITS-1:0]         fill_set,
  output logic [1:0]                  fill_way,
  output logic                        fill_install,
  output logic [VTAG_BITS-1:0]        fill_vtag,
  output logic                        fill_writable,
  output logic [PPN_BITS-1:0]         fill_ppn,
  output logic [15:0]                 fill_mask,
  output logic [BANKS*128-1:0]        fill_data
);

  localparam logic [2:0] PHASE_IDLE = 3'd0;
  localparam logic [2:0] PHASE_HOLD = 3'd1;
  localparam logic [2:0] PHASE_READ = 3'd2;
  localparam logic [2:0] PHASE_CHOOSE = 3'd3;
  localparam logic [2:0] PHASE_SEND = 3'd4;

  localparam logic [1:0] SOURCE_ENTRY = 2'd0;
  localparam logic [1:0] SOURCE_UPDATE = 2'd1;
  localparam logic [1:0] SOURCE_CLEAR = 2'd2;

  logic [2:0] phase;
  logic [1:0] source;

  // The phases below are laid out for these two lead times
  initial begin
    assert (FILL_LEAD == 3);
    assert (PROT_LATENCY == 2);
  end

  // Flush and BIST clear requests
  logic flush_pending;
  logic bist_pending;
  logic clear_ready;

  assign refuse = flush_pending | bist_pending;
  assign busy = (phase != PHASE_IDLE);
  assign clear_ready = (flush_pending | bist_pending) & drained & (phase == PHASE_IDLE);

  // Pick
  logic pick_ready;
  logic pick_clear;
  logic pick_line;
  logic pick_update;
  logic pick_entry;
  logic pick;

  assign pick_ready = (phase == PHASE_IDLE) | (phase == PHASE_SEND);
  assign pick_clear = clear_ready;
  assign pick_line = pick_ready & ~pick_clear & bc_valid & bc_urgent;
  assign pick_update = pick_ready & ~pick_clear & ~pick_line & update_valid & ~(phase == PHASE_SEND && source == SOURCE_UPDATE);
  assign pick_entry = pick_ready & ~pick_clear & ~pick_line & ~pick_update & bc_valid;
  assign pick = pick_clear | pick_line | pick_update | pick_entry;
  assign bc_take = pick_line | pick_entry;

  // Broadcast fields
  logic [2:0]            kind;
  logic [ENTRY_BITS-1:0] entry;
  logic [SET_BITS-1:0]   set;
  logic [1:0]            way;
  logic [VTAG_BITS-1:0]  vtag;
  logic                  writable;
  logic [PPN_BITS-1:0]   ppn;
  logic [BANKS-1:0]      banks;
  logic [15:0]           mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      flush_pending <= 1'b0;
      bist_pending <= 1'b0;
      flush_done <= 1'b0;
    end else begin
      flush_done <= 1'b0;
      if (flush_start) begin
        flush_pending <= 1'b1;
      end
      if (bist_clear_state) begin
        bist_pending <= 1'b1;
      end
      if (phase == PHASE_SEND && source == SOURCE_CLEAR) begin
        flush_pending <= 1'b0;
        bist_pending <= 1'b0;
        flush_done <= flush_pending;
      end
      if (pick) begin
        phase <= PHASE_HOLD;
      end else if (phase == PHASE_SEND) begin
        phase <= PHASE_IDLE;
      end else if (phase != PHASE_IDLE) begin
        phase <= phase + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick_clear) begin
      source <= SOURCE_CLEAR;
      kind <= FILL_CLEAR;
      set <= '0;
      banks <= '1;
    end else if (pick_update) begin
      source <= SOURCE_UPDATE;
      kind <= FILL_UPDATE;
      set <= update_set;
      way <= update_way;
      mask <= update_mask;
      banks <= 4'b0001 << update_bank;
    end else if (bc_take) begin
      source <= SOURCE_ENTRY;
      kind <= bc_kind;
      entry <= bc_entry;
      set <= bc_set;
      way <= bc_way;
      vtag <= bc_vtag;
      writable <= bc_writable;
      ppn <= bc_ppn;
      banks <= (bc_kind == FILL_RESOLVE) ? bc_banks : '1;
    end
  end

  assign tlb_clear = pick_clear;
  assign install_active = (phase != PHASE_IDLE) & (source == SOURCE_ENTRY) & (kind == FILL_REFILL);
  assign clear_active = (phase != PHASE_IDLE) & (source == SOURCE_CLEAR);

  // Hold
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_hold <= 1'b0;
    end else begin
      fill_hold <= pick;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_clear) begin
      fill_hold_set <= '0;
    end else if (pick_update) begin
      fill_hold_set <= update_set;
    end else begin
      fill_hold_set <= bc_set;
    end
  end

  // Valid ways, replacement pointer and held ways of the set
  logic [1:0]      replace [0:SETS-1];
  logic [WAYS-1:0] set_valid;
  logic [1:0]      set_replace;
  logic [WAYS-1:0] set_held;

  assign hold_set = set;

  always_ff @(posedge clk) begin
    if (phase == PHASE_READ) begin
      set_valid <= victim_valid;
      set_replace <= replace[set];
      set_held <= entry_hold_ways;
    end
  end

  // Victim
  // prot_ways comes straight from the bank flip-flops, so it meets only an OR and
  // the round-robin select before the fill_way register.
  logic [WAYS-1:0] protect;
  logic [WAYS-1:0] blocked;
  logic [1:0]      victim;
  logic            victim_found;
  logic [1:0]      probe;

  always_comb begin
    protect = '0;
    for (int b = 0; b < BANKS; b++) begin
      protect = protect | prot_ways[b*WAYS +: WAYS];
    end
    blocked = protect | set_held | write_hold_ways;
  end

  always_comb begin
    victim = '0;
    victim_found = 1'b0;
    probe = '0;
    if (!(&set_valid)) begin
      victim_found = 1'b1;
      for (int w = WAYS - 1; w >= 0; w--) begin
        if (!set_valid[w]) begin
          victim = 2'(w);
        end
      end
    end else begin
      for (int i = 0; i < WAYS; i++) begin
        probe = set_replace + 2'(i);
        if (!victim_found && !blocked[probe]) begin
          victim = probe;
          victim_found = 1'b1;
        end
      end
    end
  end

  // Broadcast registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= '0;
    end else if (phase == PHASE_CHOOSE) begin
      fill_valid <= banks;
    end else begin
      fill_valid <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == PHASE_CHOOSE) begin
      fill_kind <= kind;
      fill_entry <= entry;
      fill_set <= set;
      fill_vtag <= vtag;
      fill_writable <= writable;
      fill_ppn <= ppn;
      fill_mask <= mask;
      if (source == SOURCE_ENTRY && kind == FILL_REFILL) begin
        fill_way <= victim;
        fill_install <= victim_found & ~no_install[entry];
      end else begin
        fill_way <= way;
        fill_install <= 1'b0;
      end
    end
  end

  // Update data goes to every bank, and only the addressed bank has fill_valid
  logic data_from_update;

  always_ff @(posedge clk) begin
    if (pick) begin
      data_from_update <= pick_update;
    end
  end

  assign fill_data = data_from_update ? {BANKS{update_data}} : line_data;

  // Completion
  logic sending;

  assign sending = (phase == PHASE_SEND);
  assign install = sending & fill_install;
  assign install_set = fill_set;
  assign install_way = fill_way;
  assign install_ppn = ppn;
  assign clear_valid = sending & (source == SOURCE_CLEAR);
  assign bc_done = sending & (source == SOURCE_ENTRY);
  assign bc_done_entry = entry;
  assign update_done = sending & (source == SOURCE_UPDATE);
  assign line_release = sending & (source == SOURCE_ENTRY) & ((kind == FILL_REFILL) | (kind == FILL_BUS_ERROR));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SETS; s++) begin
        replace[s] <= '0;
      end
    end else if (install) begin
      replace[fill_set] <= fill_way + 2'd1;
    end
  end

endmodule
