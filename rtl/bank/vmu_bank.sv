// Bank partition of the line buffer. It holds one 16-byte slice of every
// line, its own copy of the virtual tags and a request queue, and answers the
// requests of its bank in order on ld_. Misses leave on miss_, and the top
// resolves them with broadcasts on fill_. Committed stores are merged into the
// data macro and drain to the top on wr_.
module vmu_bank
  import vmu_pkg::*;
#(
  parameter int QUEUE_DEPTH = REQ_DEPTH
)
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  scan_en,

  // Requests
  input  logic                  req_valid,
  output logic                  req_ready,
  input  logic                  req_store,
  input  logic [VTAG_BITS-1:0]  req_vtag,
  input  logic [SET_BITS-1:0]   req_set,
  input  logic [15:0]           req_mask,
  input  logic [3:0]            req_rotate,
  input  logic [127:0]          req_wdata,

  // Responses
  output logic                  ld_valid,
  input  logic                  ld_ready,
  input  logic                  ld_drop,
  output logic [127:0]          ld_data,
  output logic [1:0]            ld_status,

  // Misses
  output logic                  miss_valid,
  output logic                  miss_store,
  output logic [VTAG_BITS-1:0]  miss_vtag,
  output logic [SET_BITS-1:0]   miss_set,
  output logic [QIDX_BITS-1:0]  miss_qidx,
  input  logic                  miss_ack_valid,
  input  logic [QIDX_BITS-1:0]  miss_ack_qidx,
  input  logic                  miss_ack_taken,
  input  logic [ENTRY_BITS-1:0] miss_ack_entry,

  // Broadcasts
  input  logic                  fill_hold,
  input  logic [SET_BITS-1:0]   fill_hold_set,
  output logic [WAYS-1:0]       prot_ways,
  output logic                  prot_miss,
  input  logic                  fill_valid,
  input  logic [2:0]            fill_kind,
  input  logic [ENTRY_BITS-1:0] fill_entry,
  input  logic [SET_BITS-1:0]   fill_set,
  input  logic [1:0]            fill_way,
  input  logic                  fill_install,
  input  logic [VTAG_BITS-1:0]  fill_vtag,
  input  logic                  fill_writable,
  input  logic [PPN_BITS-1:0]   fill_ppn,
  input  logic [15:0]           fill_mask,
  input  logic [127:0]          fill_data,

  // Merge buffer drain
  output logic                  wr_valid,
  input  logic                  wr_ready,
  output logic                  wr_hit,
  output logic [SET_BITS-1:0]   wr_set,
  output logic [1:0]            wr_way,
  output logic [PPN_BITS-1:0]   wr_ppn,
  output logic [15:0]           wr_mask,
  output logic [127:0]          wr_data,
  output logic                  wr_busy,

  // BIST
  input  logic                  bist_sel,
  input  logic                  bist_ce,
  input  logic                  bist_we,
  input  logic [7:0]            bist_addr,
  input  logic                  bist_data,
  input  logic                  bist_check,
  input  logic                  bist_expect,
  input  logic                  bist_clear,
  output logic [4:0]            bist_fail,

  // Scan
  input  logic [7:0]            scan_in,
  output logic [7:0]            scan_out
);

  localparam int SLOTS = MERGE_DEPTH - 1;
  localparam int SLOT_BITS = 2;
  localparam int HOLD_STAGES = FILL_LEAD + 1;

  // Chains are stitched by the flow
  assign scan_out = '0;

  // Request input register
  logic                 in_valid;
  logic                 in_store;
  logic [VTAG_BITS-1:0] in_vtag;
  logic [SET_BITS-1:0]  in_set;
  logic [15:0]          in_mask;
  logic [3:0]           in_rotate;
  logic [127:0]         in_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= req_valid && req_ready;
  end

  always_ff @(posedge clk) begin
    in_store <= req_store;
    in_vtag <= req_vtag;
    in_set <= req_set;
    in_mask <= req_mask;
    in_rotate <= req_rotate;
    in_wdata <= req_wdata;
  end

  // Acknowledge input register
  logic                  ack_valid;
  logic [QIDX_BITS-1:0]  ack_idx;
  logic                  ack_taken;
  logic [ENTRY_BITS-1:0] ack_entry;

  always_ff @(posedge clk) begin
    if (!rst_n)
      ack_valid <= 1'b0;
    else
      ack_valid <= miss_ack_valid;
  end

  always_ff @(posedge clk) begin
    ack_idx <= miss_ack_qidx;
    ack_taken <= miss_ack_taken;
    ack_entry <= miss_ack_entry;
  end

  // Broadcast input register
  logic                  bc_valid;
  logic [2:0]            bc_kind;
  logic [ENTRY_BITS-1:0] bc_entry;
  logic [SET_BITS-1:0]   bc_set;
  logic [1:0]            bc_way;
  logic                  bc_install;
  logic [VTAG_BITS-1:0]  bc_vtag;
  logic                  bc_writable;
  logic [PPN_BITS-1:0]   bc_ppn;
  logic [127:0]          bc_data;

  always_ff @(posedge clk) begin
    if (!rst_n)
      bc_valid <= 1'b0;
    else
      bc_valid <= fill_valid;
  end

  always_ff @(posedge clk) begin
    bc_kind <= fill_kind;
    bc_entry <= fill_entry;
    bc_set <= fill_set;
    bc_way <= fill_way;
    bc_install <= fill_install;
    bc_vtag <= fill_vtag;
    bc_writable <= fill_writable;
    bc_ppn <= fill_ppn;
    bc_data <= fill_data;
  end

  // fill_mask is held at 0 by the top and not used
  logic tag_write;
  logic data_write;
  logic valid_clear;

  assign tag_write = bc_valid && ((bc_kind == FILL_REFILL && bc_install) || bc_kind == FILL_RETAG);
  assign data_write = bc_valid && bc_kind == FILL_REFILL && bc_install;
  assign valid_clear = bc_valid && bc_kind == FILL_CLEAR;

  // Hold stages: stage k holds a fill_hold registered k cycles ago, and the
  // last stage lines up with its broadcast in the input register.
  logic [HOLD_STAGES-1:0]               hold_valid;
  logic [HOLD_STAGES-1:0][SET_BITS-1:0] hold_set;

  always_ff @(posedge clk) begin
    if (!rst_n)
      hold_valid <= '0;
    else
      hold_valid <= {hold_valid[HOLD_STAGES-2:0], fill_hold};
  end

  always_ff @(posedge clk) begin
    hold_set <= {hold_set[HOLD_STAGES-2:0], fill_hold_set};
  end

  // BIST input register
  logic       bist_sel_q;
  logic       bist_ce_q;
  logic       bist_we_q;
  logic [7:0] bist_addr_q;
  logic       bist_data_q;
  logic       bist_check_q;
  logic       bist_expect_q;
  logic       bist_clear_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_sel_q <= 1'b0;
      bist_ce_q <= 1'b0;
      bist_we_q <= 1'b0;
      bist_check_q <= 1'b0;
      bist_clear_q <= 1'b0;
    end else begin
      bist_sel_q <= bist_sel;
      bist_ce_q <= bist_ce;
      bist_we_q <= bist_we;
      bist_check_q <= bist_check;
      bist_clear_q <= bist_clear;
    end
  end

  always_ff @(posedge clk) begin
    bist_addr_q <= bist_addr;
    bist_data_q <= bist_data;
    bist_expect_q <= bist_expect;
  end

  // Unit interconnect
  logic                                 look_read;
  logic                                 look_fire;
  logic [QIDX_BITS-1:0]                 look_idx;
  logic                                 look_store;
  logic [SET_BITS-1:0]                  look_set;
  logic [VTAG_BITS-1:0]                 look_vtag;
  logic [3:0]                           look_rotate;
  logic                                 result_valid;
  logic [QIDX_BITS-1:0]                 result_idx;
  logic                                 result_store;
  logic                                 result_hit;
  logic                                 result_writable;
  logic [1:0]                           result_way;
  logic [SET_BITS-1:0]                  result_set;
  logic [3:0]                           result_rotate;
  logic                                 stage_valid;
  logic [QIDX_BITS-1:0]                 stage_idx;
  logic [3:0]                           stage_rotate;
  logic [127:0]                         stage_data;
  logic                                 raw_load;
  logic [QIDX_BITS-1:0]                 raw_idx;
  logic [3:0]                           raw_rotate;
  logic [127:0]                         raw_data;
  logic                                 raw_busy;
  logic                                 align_valid;
  logic [QIDX_BITS-1:0]                 align_idx;
  logic [127:0]                         align_data;
  logic                                 commit_valid;
  logic                                 commit_hit;
  logic [SET_BITS-1:0]                  commit_set;
  logic [1:0]                           commit_way;
  logic [PPN_BITS-1:0]                  commit_ppn;
  logic [15:0]                          commit_mask;
  logic [127:0]                         commit_data;
  logic                                 room_one;
  logic                                 room_two;
  logic                                 rmw_valid;
  logic [SLOT_BITS-1:0]                 rmw_idx;
  logic [SET_BITS-1:0]                  rmw_set;
  logic [1:0]                           rmw_way;
  logic                                 rmw_full;
  logic [SLOTS-1:0][15:0]               slot_mask;
  logic [SLOTS-1:0][127:0]              slot_data;
  logic                                 merge_issue;
  logic [SLOT_BITS-1:0]                 merge_issue_idx;
  logic                                 merge_done;
  logic [SLOT_BITS-1:0]                 merge_done_idx;
  logic                                 merge_busy;
  logic                                 write_busy;
  logic [MERGE_DEPTH-1:0]               wait_valid;
  logic [MERGE_DEPTH-1:0][SET_BITS-1:0] wait_set;
  logic [WAYS-1:0]                      prot_queue;
  logic [WAYS-1:0]                      prot_lookup;
  logic [WAYS-1:0]                      prot_merge;
  logic                                 prot_miss_queue;
  logic                                 prot_miss_lookup;
  logic                                 prot_miss_merge;

  // Lookup select blocking. A tag write takes the tag macros, and store hit
  // merges get every data port slot they ask for. Queued refill writes take
  // every second slot, so a refill costs one lookup.
  logic look_block;
  logic look_block_q;

  assign look_block = bist_sel_q || tag_write || merge_busy || (write_busy && !look_block_q);

  always_ff @(posedge clk) begin
    if (!rst_n)
      look_block_q <= 1'b0;
    else
      look_block_q <= look_block;
  end

  // Request queue
  vmu_bank_queue #(
    .DEPTH (QUEUE_DEPTH),
    .HOLDS (HOLD_STAGES)
  ) u_queue (
    .clk             (clk),
    .rst_n           (rst_n),
    .in_valid        (in_valid),
    .in_store        (in_store),
    .in_vtag         (in_vtag),
    .in_set          (in_set),
    .in_mask         (in_mask),
    .in_rotate       (in_rotate),
    .in_wdata        (in_wdata),
    .req_ready       (req_ready),
    .look_block      (look_block),
    .hold_valid      (hold_valid),
    .hold_set        (hold_set),
    .mb_wait_valid   (wait_valid),
    .mb_wait_set     (wait_set),
    .look_read       (look_read),
    .look_fire       (look_fire),
    .look_idx        (look_idx),
    .look_store      (look_store),
    .look_set        (look_set),
    .look_vtag       (look_vtag),
    .look_rotate     (look_rotate),
    .result_valid    (result_valid),
    .result_idx      (result_idx),
    .result_store    (result_store),
    .result_hit      (result_hit),
    .result_writable (result_writable),
    .result_way      (result_way),
    .ack_valid       (ack_valid),
    .ack_idx         (ack_idx),
    .ack_taken       (ack_taken),
    .ack_entry       (ack_entry),
    .fill_valid      (bc_valid),
    .fill_kind       (bc_kind),
    .fill_entry      (bc_entry),
    .fill_way        (bc_way),
    .fill_install    (bc_install),
    .fill_ppn        (bc_ppn),
    .fill_data       (bc_data),
    .align_valid     (align_valid),
    .align_idx       (align_idx),
    .align_data      (align_data),
    .raw_busy        (raw_busy),
    .raw_load        (raw_load),
    .raw_idx         (raw_idx),
    .raw_rotate      (raw_rotate),
    .raw_data        (raw_data),
    .ld_valid        (ld_valid),
    .ld_ready        (ld_ready),
    .ld_drop         (ld_drop),
    .ld_data         (ld_data),
    .ld_status       (ld_status),
    .mb_room_one     (room_one),
    .mb_room_two     (room_two),
    .commit_valid    (commit_valid),
    .commit_hit      (commit_hit),
    .commit_set      (commit_set),
    .commit_way      (commit_way),
    .commit_ppn      (commit_ppn),
    .commit_mask     (commit_mask),
    .commit_data     (commit_data),
    .prot_set        (hold_set[0]),
    .prot_queue      (prot_queue),
    .prot_miss_queue (prot_miss_queue)
  );

  // Tag lookup
  vmu_bank_tag u_tag (
    .clk                (clk),
    .rst_n              (rst_n),
    .look_read          (look_read),
    .look_fire          (look_fire),
    .look_idx           (look_idx),
    .look_store         (look_store),
    .look_set           (look_set),
    .look_vtag          (look_vtag),
    .look_rotate        (look_rotate),
    .tag_write          (tag_write),
    .tag_write_set      (bc_set),
    .tag_write_way      (bc_way),
    .tag_write_vtag     (bc_vtag),
    .tag_write_writable (bc_writable),
    .valid_clear        (valid_clear),
    .result_valid       (result_valid),
    .result_idx         (result_idx),
    .result_store       (result_store),
    .result_hit         (result_hit),
    .result_writable    (result_writable),
    .result_way         (result_way),
    .result_set         (result_set),
    .result_rotate      (result_rotate),
    .miss_valid         (miss_valid),
    .miss_store         (miss_store),
    .miss_vtag          (miss_vtag),
    .miss_set           (miss_set),
    .miss_qidx          (miss_qidx),
    .prot_set           (hold_set[0]),
    .prot_lookup        (prot_lookup),
    .prot_miss_lookup   (prot_miss_lookup),
    .bist_sel           (bist_sel_q),
    .bist_ce            (bist_ce_q),
    .bist_we            (bist_we_q),
    .bist_addr          (bist_addr_q),
    .bist_data          (bist_data_q),
    .bist_check         (bist_check_q),
    .bist_expect        (bist_expect_q),
    .bist_clear         (bist_clear_q),
    .bist_fail          (bist_fail[4:1])
  );

  // Data access
  vmu_bank_data #(
    .SLOTS     (SLOTS),
    .SLOT_BITS (SLOT_BITS)
  ) u_data (
    .clk             (clk),
    .rst_n           (rst_n),
    .read_valid      (result_valid && !result_store && result_hit),
    .read_set        (result_set),
    .read_way        (result_way),
    .read_idx        (result_idx),
    .read_rotate     (result_rotate),
    .fill_write      (data_write),
    .fill_set        (bc_set),
    .fill_way        (bc_way),
    .fill_data       (bc_data),
    .rmw_valid       (rmw_valid),
    .rmw_idx         (rmw_idx),
    .rmw_set         (rmw_set),
    .rmw_way         (rmw_way),
    .rmw_full        (rmw_full),
    .mb_mask         (slot_mask),
    .mb_data         (slot_data),
    .merge_issue     (merge_issue),
    .merge_issue_idx (merge_issue_idx),
    .merge_done      (merge_done),
    .merge_done_idx  (merge_done_idx),
    .stage_valid     (stage_valid),
    .stage_idx       (stage_idx),
    .stage_rotate    (stage_rotate),
    .stage_data      (stage_data),
    .merge_busy      (merge_busy),
    .write_busy      (write_busy),
    .bist_sel        (bist_sel_q),
    .bist_ce         (bist_ce_q),
    .bist_we         (bist_we_q),
    .bist_addr       (bist_addr_q),
    .bist_data       (bist_data_q),
    .bist_check      (bist_check_q),
    .bist_expect     (bist_expect_q),
    .bist_clear      (bist_clear_q),
    .bist_fail       (bist_fail[0])
  );

  // Alignment
  vmu_bank_align u_align (
    .clk          (clk),
    .rst_n        (rst_n),
    .stage_valid  (stage_valid),
    .stage_idx    (stage_idx),
    .stage_rotate (stage_rotate),
    .stage_data   (stage_data),
    .raw_load     (raw_load),
    .raw_idx      (raw_idx),
    .raw_rotate   (raw_rotate),
    .raw_data     (raw_data),
    .raw_busy     (raw_busy),
    .align_valid  (align_valid),
    .align_idx    (align_idx),
    .align_data   (align_data)
  );

  // Merge buffer
  vmu_bank_merge #(
    .SLOTS     (SLOTS),
    .SLOT_BITS (SLOT_BITS)
  ) u_merge (
    .clk             (clk),
    .rst_n           (rst_n),
    .commit_valid    (commit_valid),
    .commit_hit      (commit_hit),
    .commit_set      (commit_set),
    .commit_way      (commit_way),
    .commit_ppn      (commit_ppn),
    .commit_mask     (commit_mask),
    .commit_data     (commit_data),
    .room_one        (room_one),
    .room_two        (room_two),
    .rmw_valid       (rmw_valid),
    .rmw_idx         (rmw_idx),
    .rmw_set         (rmw_set),
    .rmw_way         (rmw_way),
    .rmw_full        (rmw_full),
    .slot_mask       (slot_mask),
    .slot_data       (slot_data),
    .merge_issue     (merge_issue),
    .merge_issue_idx (merge_issue_idx),
    .merge_done      (merge_done),
    .merge_done_idx  (merge_done_idx),
    .wr_valid        (wr_valid),
    .wr_ready        (wr_ready),
    .wr_hit          (wr_hit),
    .wr_set          (wr_set),
    .wr_way          (wr_way),
    .wr_ppn          (wr_ppn),
    .wr_mask         (wr_mask),
    .wr_data         (wr_data),
    .wr_busy         (wr_busy),
    .wait_valid      (wait_valid),
    .wait_set        (wait_set),
    .prot_set        (hold_set[0]),
    .prot_merge      (prot_merge),
    .prot_miss_merge (prot_miss_merge)
  );

  // Way protection and undrained store misses, answered for the set of the
  // fill_hold registered last cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prot_ways <= '0;
      prot_miss <= 1'b0;
    end else if (hold_valid[0]) begin
      prot_ways <= prot_queue | prot_lookup | prot_merge;
      prot_miss <= prot_miss_queue || prot_miss_lookup || prot_miss_merge;
    end else begin
      prot_ways <= '0;
      prot_miss <= 1'b0;
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n)
      assert (bc_valid == hold_valid[HOLD_STAGES-1]);
  end

endmodule
