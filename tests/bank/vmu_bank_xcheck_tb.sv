// Four-state check on Icarus: no control output of the bank is unknown after reset
module vmu_bank_xcheck_tb;
  import vmu_pkg::*;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         req_valid = 1'b0;
  logic [26:0]  req_vtag = 27'h123;
  logic         miss_ack_valid = 1'b0;
  logic         fill_hold = 1'b0;
  logic         fill_valid = 1'b0;
  logic         req_ready;
  logic         ld_valid;
  logic [127:0] ld_data;
  logic [1:0]   ld_status;
  logic         miss_valid;
  logic         miss_store;
  logic [26:0]  miss_vtag;
  logic [5:0]   miss_set;
  logic [4:0]   miss_qidx;
  logic [3:0]   prot_ways;
  logic         prot_miss;
  logic         wr_valid;
  logic         wr_hit;
  logic [5:0]   wr_set;
  logic [1:0]   wr_way;
  logic [27:0]  wr_ppn;
  logic [15:0]  wr_mask;
  logic [127:0] wr_data;
  logic [4:0]   bist_fail;
  logic [7:0]   scan_out;
  int           unknown = 0;
  int           misses = 0;

  always #5 clk = ~clk;

  vmu_bank dut (
    .clk (clk), .rst_n (rst_n), .test_mode (1'b0), .scan_en (1'b0),
    .req_valid (req_valid), .req_ready (req_ready), .req_store (1'b0), .req_vtag (req_vtag),
    .req_set (6'd5), .req_mask (16'hFFFF), .req_rotate (4'd0), .req_wdata (128'd0),
    .ld_valid (ld_valid), .ld_ready (1'b1), .ld_drop (1'b0), .ld_data (ld_data), .ld_status (ld_status),
    .miss_valid (miss_valid), .miss_store (miss_store), .miss_vtag (miss_vtag), .miss_set (miss_set),
    .miss_qidx (miss_qidx), .miss_ack_valid (miss_ack_valid), .miss_ack_qidx (5'd0), .miss_ack_taken (1'b0),
    .miss_ack_entry (3'd0), .fill_hold (fill_hold), .fill_hold_set (6'd5), .prot_ways (prot_ways),
    .prot_miss (prot_miss),
    .fill_valid (fill_valid), .fill_kind (3'd3), .fill_entry (3'd0), .fill_set (6'd5), .fill_way (2'd0),
    .fill_install (1'b0), .fill_vtag (27'd0), .fill_writable (1'b0), .fill_ppn (28'd0), .fill_mask (16'd0),
    .fill_data (128'd0), .wr_valid (wr_valid), .wr_ready (1'b1), .wr_hit (wr_hit), .wr_set (wr_set),
    .wr_way (wr_way), .wr_ppn (wr_ppn), .wr_mask (wr_mask), .wr_data (wr_data),
    .bist_sel (1'b0), .bist_ce (1'b0), .bist_we (1'b0), .bist_addr (8'd0), .bist_data (1'b0),
    .bist_check (1'b0), .bist_expect (1'b0), .bist_clear (1'b0), .bist_fail (bist_fail),
    .scan_in (8'd0), .scan_out (scan_out)
  );

  // Controls sampled every cycle after reset
  always @(posedge clk) begin
    if (rst_n) begin
      if ($isunknown({req_ready, ld_valid, miss_valid, prot_ways, prot_miss, wr_valid, bist_fail, scan_out}))
        unknown++;
      if (miss_valid)
        misses++;
    end
  end

  // A miss that is refused and resent, then a hold and a fault
  initial begin
    repeat (16) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    req_valid = 1'b1;
    @(posedge clk);
    while (!req_ready)
      @(posedge clk);
    @(negedge clk);
    req_valid = 1'b0;
    repeat (3) @(negedge clk);
    miss_ack_valid = 1'b1;
    @(negedge clk);
    miss_ack_valid = 1'b0;
    fill_hold = 1'b1;
    @(negedge clk);
    fill_hold = 1'b0;
    repeat (2) @(negedge clk);
    fill_valid = 1'b1;
    @(negedge clk);
    fill_valid = 1'b0;
    repeat (30) @(posedge clk);
    if (unknown != 0 || misses < 2) begin
      $display("FAIL vmu_bank four-state check: %0d unknown cycles, %0d misses", unknown, misses);
      $fatal(1);
    end
    $display("PASS vmu_bank four-state check");
    $finish;
  end

endmodule
