// Command queue and register file against copies with the mutant in the
// queue, under the length of the front's reset

module cmd_queue_miter (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cmd_valid,
  input  logic [1:0]  cmd_op,
  input  logic [1:0]  cmd_mode,
  input  logic [1:0]  cmd_size,
  input  logic [38:0] cmd_base,
  input  logic [38:0] cmd_stride,
  input  logic [9:0]  cmd_vl,
  input  logic        bist_active,
  input  logic        start_take,
  input  logic        finish_valid,
  input  logic [2:0]  finish_slot,
  input  logic [1:0]  finish_status,
  input  logic [8:0]  finish_index,
  input  logic [3:0]  lane_valid,
  input  logic [11:0] lane_tag,
  input  logic        flush_done,

  input  logic        xfer_req,
  input  logic        xfer_write,
  input  logic [5:0]  xfer_addr,
  input  logic [31:0] xfer_wdata,
  input  logic        stat_idle,
  input  logic        stat_bist_active,
  input  logic [2:0]  ev_hits,
  input  logic        ev_miss,
  input  logic        ev_tlb_miss,
  input  logic        err_valid,
  input  logic [39:0] err_addr
);

  typedef struct packed {
    logic        cmd_ready;
    logic        cmd_done_valid;
    logic [1:0]  cmd_done_status;
    logic [8:0]  cmd_done_index;
    logic        start_valid;
    logic [1:0]  start_op;
    logic [1:0]  start_mode;
    logic [1:0]  start_size;
    logic [38:0] start_base;
    logic [38:0] start_stride;
    logic [9:0]  start_vl;
    logic        start_illegal;
    logic [2:0]  start_slot;
    logic        flush_start;
    logic        idle;
    logic        xfer_ack;
    logic [31:0] xfer_rdata;
  } outputs_t;

  outputs_t original;
  outputs_t mutated;
  logic     original_event;
  logic     mutated_event;

  vmu_cmd_queue gold (
    .*,
    .cmd_ready (original.cmd_ready),
    .cmd_done_valid (original.cmd_done_valid),
    .cmd_done_status (original.cmd_done_status),
    .cmd_done_index (original.cmd_done_index),
    .start_valid (original.start_valid),
    .start_op (original.start_op),
    .start_mode (original.start_mode),
    .start_size (original.start_size),
    .start_base (original.start_base),
    .start_stride (original.start_stride),
    .start_vl (original.start_vl),
    .start_illegal (original.start_illegal),
    .start_slot (original.start_slot),
    .flush_start (original.flush_start),
    .idle (original.idle),
    .ev_command (original_event)
  );

  vmu_regs_file gold_regs (
    .*,
    .xfer_ack (original.xfer_ack),
    .xfer_rdata (original.xfer_rdata),
    .ev_command (original_event)
  );

  vmu_cmd_queue_mutant gate (
    .*,
    .cmd_ready (mutated.cmd_ready),
    .cmd_done_valid (mutated.cmd_done_valid),
    .cmd_done_status (mutated.cmd_done_status),
    .cmd_done_index (mutated.cmd_done_index),
    .start_valid (mutated.start_valid),
    .start_op (mutated.start_op),
    .start_mode (mutated.start_mode),
    .start_size (mutated.start_size),
    .start_base (mutated.start_base),
    .start_stride (mutated.start_stride),
    .start_vl (mutated.start_vl),
    .start_illegal (mutated.start_illegal),
    .start_slot (mutated.start_slot),
    .flush_start (mutated.flush_start),
    .idle (mutated.idle),
    .ev_command (mutated_event)
  );

  vmu_regs_file gate_regs (
    .*,
    .xfer_ack (mutated.xfer_ack),
    .xfer_rdata (mutated.xfer_rdata),
    .ev_command (mutated_event)
  );

  // First edge of a reset
  logic reset_before = 1'b0;
  logic reset_first = 1'b0;

  always_ff @(posedge clk) begin
    reset_before <= !rst_n;
    reset_first <= !rst_n && !reset_before;
  end

  // The front and the register file take copies of the synchronised core
  // reset, which is low for at least two edges in functional mode (three
  // edges after any low pulse on rst_n) and for every edge of the pin's
  // reset plus one in test mode (Specification, section Resets).
`ifndef ANY_RESET
  always_comb
    assume (!(reset_first && rst_n));
`endif

  // Every register of the two copies. done_valid_q may differ only in the
  // cycle after the first edge of a reset, when it is the last completion.
  logic queue_equal;
  logic regs_equal;

  always_comb begin
    queue_equal = gold.tail == gate.tail
               && gold.issue == gate.issue
               && gold.head == gate.head
               && gold.count == gate.count
               && gold.waiting == gate.waiting
               && gold.wait_write == gate.wait_write
               && gold.wait_read == gate.wait_read
               && gold.ready_q == gate.ready_q
               && gold.flush_started == gate.flush_started
               && gold.flush_start == gate.flush_start
               && gold.cmd_done_status == gate.cmd_done_status
               && gold.cmd_done_index == gate.cmd_done_index
               && gold.slot_finished == gate.slot_finished
               && gold.slot_flush == gate.slot_flush
               && (gold.done_valid_q == gate.done_valid_q || reset_first);
    for (int s = 0; s < 8; s++) begin
      if (gold.slot_status[s] != gate.slot_status[s] || gold.slot_index[s] != gate.slot_index[s])
        queue_equal = 1'b0;
    end
    for (int w = 0; w < 2; w++) begin
      if (gold.wait_op[w] != gate.wait_op[w]
          || gold.wait_mode[w] != gate.wait_mode[w]
          || gold.wait_size[w] != gate.wait_size[w]
          || gold.wait_base[w] != gate.wait_base[w]
          || gold.wait_stride[w] != gate.wait_stride[w]
          || gold.wait_vl[w] != gate.wait_vl[w]
          || gold.wait_illegal[w] != gate.wait_illegal[w])
        queue_equal = 1'b0;
    end
  end

  assign regs_equal = gold_regs.u_req_sync.sync_meta == gate_regs.u_req_sync.sync_meta
                   && gold_regs.u_req_sync.sync_q == gate_regs.u_req_sync.sync_q
                   && gold_regs.op_valid == gate_regs.op_valid
                   && gold_regs.ack_q == gate_regs.ack_q
                   && gold_regs.op_write == gate_regs.op_write
                   && gold_regs.op_addr == gate_regs.op_addr
                   && gold_regs.op_wdata == gate_regs.op_wdata
                   && gold_regs.stat_idle_q == gate_regs.stat_idle_q
                   && gold_regs.stat_bist_active_q == gate_regs.stat_bist_active_q
                   && gold_regs.ev_command_q == gate_regs.ev_command_q
                   && gold_regs.ev_hits_q == gate_regs.ev_hits_q
                   && gold_regs.ev_miss_q == gate_regs.ev_miss_q
                   && gold_regs.ev_tlb_miss_q == gate_regs.ev_tlb_miss_q
                   && gold_regs.count_enable == gate_regs.count_enable
                   && gold_regs.commands == gate_regs.commands
                   && gold_regs.hits == gate_regs.hits
                   && gold_regs.misses == gate_regs.misses
                   && gold_regs.tlb_misses == gate_regs.tlb_misses
                   && gold_regs.write_error == gate_regs.write_error
                   && gold_regs.overflow == gate_regs.overflow
                   && gold_regs.error_addr == gate_regs.error_addr
                   && gold_regs.rdata_q == gate_regs.rdata_q;

  // The copies start from one arbitrary state, reset or not
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb begin
    if (!started)
      assume (queue_equal && regs_equal && !reset_first);
  end

  // Every output in every cycle, and the registers as the induction lemma
  always_comb
    assert (original == mutated);

`ifndef OUTPUTS_ONLY
  always_comb begin
    assert (queue_equal && regs_equal);
    assert (!reset_first || gold.count == 4'd0);
  end
`endif

  // The mutant's register does differ under the rule
`ifdef COVER
  always_comb
    cover (gold.done_valid_q != gate.done_valid_q);
`endif

endmodule
