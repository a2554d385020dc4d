// Data access of one bank. The single port of the data macro is given each
// cycle to a load hit read, the write of a merged slice, a queued refill write
// or the read of a new merge, in that order. Every read result is registered
// with in-flight writes to the same {set, way} forwarded over it, and a store
// hit merge replaces its masked bytes in that cycle and is written back two
// cycles after its read. A merge that covers the whole slice skips the read.
module vmu_bank_data
  import vmu_pkg::*;
#(
  parameter int SLOTS = MERGE_DEPTH - 1,
  parameter int SLOT_BITS = 2
)
(
  input  logic                            clk,
  input  logic                            rst_n,

  // Load hit read
  input  logic                            read_valid,
  input  logic [SET_BITS-1:0]             read_set,
  input  logic [1:0]                      read_way,
  input  logic [QIDX_BITS-1:0]            read_idx,
  input  logic [3:0]                      read_rotate,

  // Refill writes
  input  logic                            fill_write,
  input  logic [SET_BITS-1:0]             fill_set,
  input  logic [1:0]                      fill_way,
  input  logic [127:0]                    fill_data,

  // Store hits in the merge buffer
  input  logic                            rmw_valid,
  input  logic [SLOT_BITS-1:0]            rmw_idx,
  input  logic [SET_BITS-1:0]             rmw_set,
  input  logic [1:0]                      rmw_way,
  input  logic                            rmw_full,
  input  logic [SLOTS-1:0][15:0]          mb_mask,
  input  logic [SLOTS-1:0][127:0]         mb_data,
  output logic                            merge_issue,
  output logic [SLOT_BITS-1:0]            merge_issue_idx,
  output logic                            merge_done,
  output logic [SLOT_BITS-1:0]            merge_done_idx,

  // Load data to alignment
  output logic                            stage_valid,
  output logic [QIDX_BITS-1:0]            stage_idx,
  output logic [3:0]                      stage_rotate,
  output logic [127:0]                    stage_data,

  // Port demand
  output logic                            merge_busy,
  output logic                            write_busy,

  // BIST
  input  logic                            bist_sel,
  input  logic                            bist_ce,
  input  logic                            bist_we,
  input  logic [7:0]                      bist_addr,
  input  logic                            bist_data,
  input  logic                            bist_check,
  input  logic                            bist_expect,
  input  logic                            bist_clear,
  output logic                            bist_fail
);

  localparam int ADDR_BITS = SET_BITS + 2;

  localparam logic [1:0] K_NONE = 2'd0;
  localparam logic [1:0] K_LOAD = 2'd1;
  localparam logic [1:0] K_MERGE = 2'd2;

  // Refill write queue
  logic [1:0]            queue_valid;
  logic [ADDR_BITS-1:0]  queue_addr [2];
  logic [127:0]          queue_data [2];

  // Read in flight
  logic [1:0]            pend_kind;
  logic [ADDR_BITS-1:0]  pend_addr;
  logic [QIDX_BITS-1:0]  pend_idx;
  logic [3:0]            pend_rotate;
  logic [SLOT_BITS-1:0]  pend_slot;

  // Read result
  logic [1:0]            stage_kind;
  logic [ADDR_BITS-1:0]  stage_addr;
  logic [127:0]          stage_q;

  // Port schedule
  logic                  slot_read;
  logic                  slot_merge_write;
  logic                  slot_queue_write;
  logic [ADDR_BITS-1:0]  merge_addr;
  logic                  slot_merge;

  assign slot_read = read_valid;
  assign slot_merge_write = stage_kind == K_MERGE;
  assign slot_queue_write = queue_valid[0] && !slot_read && !slot_merge_write;

  assign merge_addr = {rmw_set, rmw_way};

  // A merge starts only with the refill queue empty, so its write-back never
  // passes an older refill. No refill can arrive for its own {set, way},
  // because that way is protected until the store drains, so the enable
  // carries no address compare (checked below).
  assign slot_merge = rmw_valid && !slot_read && !slot_merge_write && !queue_valid[0];

  assign merge_issue = slot_merge;
  assign merge_issue_idx = rmw_idx;

  // Data macro
  logic                  macro_ce;
  logic                  macro_we;
  logic [ADDR_BITS-1:0]  macro_addr;
  logic [127:0]          macro_wdata;
  logic [127:0]          macro_rdata;

  assign macro_ce = slot_read || slot_merge_write || slot_queue_write || (slot_merge && !rmw_full);
  assign macro_we = slot_merge_write || slot_queue_write;

  always_comb begin
    if (slot_read)
      macro_addr = {read_set, read_way};
    else if (slot_merge_write)
      macro_addr = stage_addr;
    else if (slot_queue_write)
      macro_addr = queue_addr[0];
    else
      macro_addr = merge_addr;
  end

  assign macro_wdata = slot_merge_write ? stage_q : queue_data[0];

  vmu_sram_256x128 u_data (
    .clk         (clk),
    .rst_n       (rst_n),
    .ce          (macro_ce),
    .we          (macro_we),
    .addr        (macro_addr),
    .wdata       (macro_wdata),
    .rdata       (macro_rdata),
    .bist_sel    (bist_sel),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail)
  );

  // Read in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pend_kind <= K_NONE;
    end else if (slot_read) begin
      pend_kind <= K_LOAD;
    end else if (slot_merge) begin
      pend_kind <= K_MERGE;
    end else begin
      pend_kind <= K_NONE;
    end
  end

  always_ff @(posedge clk) begin
    pend_addr <= slot_read ? {read_set, read_way} : merge_addr;
    pend_idx <= read_idx;
    pend_rotate <= read_rotate;
    pend_slot <= rmw_idx;
  end

  // Forwarding from writes still in flight, youngest first
  logic         forward;
  logic [127:0] forward_data;

  always_comb begin
    forward = 1'b0;
    forward_data = stage_q;
    if (stage_kind == K_MERGE && stage_addr == pend_addr) begin
      forward = 1'b1;
      forward_data = stage_q;
    end
    if (queue_valid[0] && queue_addr[0] == pend_addr) begin
      forward = 1'b1;
      forward_data = queue_data[0];
    end
    if (queue_valid[1] && queue_addr[1] == pend_addr) begin
      forward = 1'b1;
      forward_data = queue_data[1];
    end
  end

  // Merge bytes, with the macro output one mux level from stage_q
  logic [15:0]  op_mask;
  logic [127:0] op_data;
  logic [127:0] alternate;
  logic [15:0]  take_alternate;

  always_comb begin
    op_mask = pend_kind == K_MERGE ? mb_mask[pend_slot] : '0;
    op_data = mb_data[pend_slot];
    for (int b = 0; b < 16; b++) begin
      alternate[8*b +: 8] = op_mask[b] ? op_data[8*b +: 8] : forward_data[8*b +: 8];
      take_alternate[b] = op_mask[b] || forward;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 16; b++)
      stage_q[8*b +: 8] <= take_alternate[b] ? alternate[8*b +: 8] : macro_rdata[8*b +: 8];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage_kind <= K_NONE;
    else
      stage_kind <= pend_kind;
  end

  always_ff @(posedge clk) begin
    stage_addr <= pend_addr;
    stage_idx <= pend_idx;
    stage_rotate <= pend_rotate;
  end

  assign stage_valid = stage_kind == K_LOAD;
  assign stage_data = stage_q;

  assign merge_done = pend_kind == K_MERGE;
  assign merge_done_idx = pend_slot;

  // Refill write queue
  logic [1:0] queue_valid_shifted;

  assign queue_valid_shifted = slot_queue_write ? {1'b0, queue_valid[1]} : queue_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
    end else begin
      queue_valid <= queue_valid_shifted;
      if (fill_write) begin
        if (!queue_valid_shifted[0])
          queue_valid[0] <= 1'b1;
        else
          queue_valid[1] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot_queue_write) begin
      queue_addr[0] <= queue_addr[1];
      queue_data[0] <= queue_data[1];
    end
    if (fill_write) begin
      if (!queue_valid_shifted[0]) begin
        queue_addr[0] <= {fill_set, fill_way};
        queue_data[0] <= fill_data;
      end else begin
        queue_addr[1] <= {fill_set, fill_way};
        queue_data[1] <= fill_data;
      end
    end
  end

  // Port demand for the lookup select
  assign merge_busy = rmw_valid || pend_kind == K_MERGE;
  assign write_busy = queue_valid[0];

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(slot_read && slot_merge_write));
      assert (!(fill_write && queue_valid_shifted[1]));
      assert (!(fill_write && rmw_valid && {fill_set, fill_way} == merge_addr));
      assert (!(fill_write && pend_kind == K_MERGE && {fill_set, fill_way} == pend_addr));
    end
  end

endmodule
