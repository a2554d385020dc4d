// Four-state check: no control output of vmu_front is unknown after reset
`timescale 1ns/1ps

module tb_front_reset;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  integer errors = 0;
  integer cycles_to_ready = -1;

  always #1 clk = ~clk;

  logic         cmd_ready;
  logic         cmd_done_valid;
  logic [1:0]   cmd_done_status;
  logic [8:0]   cmd_done_index;
  logic [3:0]   lane_ld_valid;
  logic [3:0]   lane_st_ready;
  logic [127:0] lane_ld_data [4];
  logic [3:0]   req_valid;
  logic [3:0]   req_store;
  logic [107:0] req_vtag;
  logic [23:0]  req_set;
  logic [63:0]  req_mask;
  logic [15:0]  req_rotate;
  logic [511:0] req_wdata;
  logic [3:0]   ld_ready;
  logic [3:0]   ld_drop;
  logic         flush_start;
  logic         idle;
  logic         ev_command;
  logic [2:0]   ev_requests;

  vmu_front dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .cmd_valid       (1'b0),
    .cmd_ready       (cmd_ready),
    .cmd_op          (2'd0),
    .cmd_mode        (2'd0),
    .cmd_size        (2'd0),
    .cmd_base        (39'd0),
    .cmd_stride      (39'd0),
    .cmd_vl          (10'd0),
    .cmd_done_valid  (cmd_done_valid),
    .cmd_done_status (cmd_done_status),
    .cmd_done_index  (cmd_done_index),
    .lane0_ld_valid  (lane_ld_valid[0]),
    .lane0_ld_ready  (1'b1),
    .lane0_ld_data   (lane_ld_data[0]),
    .lane0_st_valid  (1'b0),
    .lane0_st_ready  (lane_st_ready[0]),
    .lane0_st_data   (128'd0),
    .lane1_ld_valid  (lane_ld_valid[1]),
    .lane1_ld_ready  (1'b1),
    .lane1_ld_data   (lane_ld_data[1]),
    .lane1_st_valid  (1'b0),
    .lane1_st_ready  (lane_st_ready[1]),
    .lane1_st_data   (128'd0),
    .lane2_ld_valid  (lane_ld_valid[2]),
    .lane2_ld_ready  (1'b1),
    .lane2_ld_data   (lane_ld_data[2]),
    .lane2_st_valid  (1'b0),
    .lane2_st_ready  (lane_st_ready[2]),
    .lane2_st_data   (128'd0),
    .lane3_ld_valid  (lane_ld_valid[3]),
    .lane3_ld_ready  (1'b1),
    .lane3_ld_data   (lane_ld_data[3]),
    .lane3_st_valid  (1'b0),
    .lane3_st_ready  (lane_st_ready[3]),
    .lane3_st_data   (128'd0),
    .req_valid       (req_valid),
    .req_ready       (4'b1111),
    .req_store       (req_store),
    .req_vtag        (req_vtag),
    .req_set         (req_set),
    .req_mask        (req_mask),
    .req_rotate      (req_rotate),
    .req_wdata       (req_wdata),
    .ld_valid        (4'b0000),
    .ld_ready        (ld_ready),
    .ld_drop         (ld_drop),
    .ld_data         (512'd0),
    .ld_status       (8'd0),
    .bist_active     (1'b0),
    .flush_start     (flush_start),
    .flush_done      (1'b0),
    .idle            (idle),
    .ev_command      (ev_command),
    .ev_requests     (ev_requests)
  );

  task check_known(input integer cycle);
    if ((^{cmd_ready, cmd_done_valid, lane_ld_valid, lane_st_ready, req_valid, ld_ready, ld_drop, flush_start, idle, ev_command, ev_requests}) === 1'bx) begin
      $display("ERROR cycle %0d: a control output is unknown", cycle);
      errors = errors + 1;
    end
  endtask

  initial begin
    // A run without reset shows that the check can fail
    if ($test$plusargs("skip_reset")) begin
      rst_n = 1'b1;
    end
    repeat (16) @(posedge clk);
    check_known(0);
    #0.5 rst_n = 1'b1;
    for (integer k = 1; k <= 8; k = k + 1) begin
      @(posedge clk);
      check_known(k);
      if (cmd_ready === 1'b1 && cycles_to_ready < 0) begin
        cycles_to_ready = k;
      end
    end
    if (cycles_to_ready < 0 || cycles_to_ready > 4) begin
      $display("ERROR cmd_ready did not rise within 4 cycles of reset");
      errors = errors + 1;
    end
    if (errors == 0) begin
      $display("PASS tb_front_reset, cmd_ready after %0d cycles", cycles_to_ready);
    end else begin
      $display("FAIL tb_front_reset, %0d errors", errors);
    end
    $finish;
  end

endmodule
