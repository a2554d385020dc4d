`timescale 1ns / 1ps

// Four-state reset check: every input known, then no control output may be
// X or Z once the resets have ended, also across one load that misses the
// TLB and the line buffer. +unknown_reg_req (or _cmd_valid, _tms,
// _mmu_req_ready) leaves that input at X instead.
module vmu_xcheck_tb;

  logic clk = 0;
  logic reg_clk = 0;
  logic tck = 0;
  logic rst_n = 1;
  logic reg_rst_n = 1;
  logic trst_n = 1;

  logic cmd_valid = 0;
  logic cmd_ready;
  logic [1:0] cmd_op = 0;
  logic [1:0] cmd_mode = 0;
  logic [1:0] cmd_size = 0;
  logic [38:0] cmd_base = 0;
  logic [38:0] cmd_stride = 0;
  logic [9:0] cmd_vl = 0;
  logic cmd_done_valid;
  logic [1:0] cmd_done_status;
  logic [8:0] cmd_done_index;

  logic [3:0] ld_valid;
  logic [3:0] ld_ready = 4'hF;
  logic [127:0] ld_data [4];
  logic [3:0] st_valid = 0;
  logic [3:0] st_ready;
  logic [127:0] st_data = 0;

  logic axi_arvalid;
  logic axi_arready = 1;
  logic [3:0] axi_arid;
  logic [39:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic [2:0] axi_arsize;
  logic [1:0] axi_arburst;
  logic [3:0] axi_arcache;
  logic [2:0] axi_arprot;
  logic axi_rvalid = 0;
  logic axi_rready;
  logic [255:0] axi_rdata = 0;
  logic axi_rlast = 0;
  logic axi_awvalid;
  logic axi_awready = 1;
  logic [3:0] axi_awid;
  logic [39:0] axi_awaddr;
  logic [7:0] axi_awlen;
  logic [2:0] axi_awsize;
  logic [1:0] axi_awburst;
  logic [3:0] axi_awcache;
  logic [2:0] axi_awprot;
  logic axi_wvalid;
  logic axi_wready = 1;
  logic [255:0] axi_wdata;
  logic [31:0] axi_wstrb;
  logic axi_wlast;
  logic axi_bvalid = 0;
  logic axi_bready;

  logic mmu_req_valid;
  logic mmu_req_ready = 1;
  logic [26:0] mmu_req_vpn;
  logic mmu_rsp_valid = 0;
  logic mmu_rsp_ready;

  logic reg_req = 0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic tms = 1;
  logic tdi = 0;
  logic tdo;
  logic [7:0] scan_out;

  bit unknown_reg_req = 0;
  bit unknown_cmd_valid = 0;
  bit unknown_tms = 0;
  bit unknown_mmu_req_ready = 0;
  int errors = 0;
  int shown = 10;
  bit tck_running = 0;
  bit reads_pending = 0;

  always #0.469 clk = !clk;
  always #2.0 reg_clk = !reg_clk;
  always #10.0 if (tck_running) tck = !tck;

  vmu dut (
    .clk(clk), .rst_n(rst_n), .reg_clk(reg_clk), .reg_rst_n(reg_rst_n),
    .cmd_valid(cmd_valid), .cmd_ready(cmd_ready), .cmd_op(cmd_op), .cmd_mode(cmd_mode), .cmd_size(cmd_size),
    .cmd_base(cmd_base), .cmd_stride(cmd_stride), .cmd_vl(cmd_vl), .cmd_done_valid(cmd_done_valid),
    .cmd_done_status(cmd_done_status), .cmd_done_index(cmd_done_index),
    .lane0_ld_valid(ld_valid[0]), .lane0_ld_ready(ld_ready[0]), .lane0_ld_data(ld_data[0]),
    .lane0_st_valid(st_valid[0]), .lane0_st_ready(st_ready[0]), .lane0_st_data(st_data),
    .lane1_ld_valid(ld_valid[1]), .lane1_ld_ready(ld_ready[1]), .lane1_ld_data(ld_data[1]),
    .lane1_st_valid(st_valid[1]), .lane1_st_ready(st_ready[1]), .lane1_st_data(st_data),
    .lane2_ld_valid(ld_valid[2]), .lane2_ld_ready(ld_ready[2]), .lane2_ld_data(ld_data[2]),
    .lane2_st_valid(st_valid[2]), .lane2_st_ready(st_ready[2]), .lane2_st_data(st_data),
    .lane3_ld_valid(ld_valid[3]), .lane3_ld_ready(ld_ready[3]), .lane3_ld_data(ld_data[3]),
    .lane3_st_valid(st_valid[3]), .lane3_st_ready(st_ready[3]), .lane3_st_data(st_data),
    .axi_arvalid(axi_arvalid), .axi_arready(axi_arready), .axi_arid(axi_arid), .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen), .axi_arsize(axi_arsize), .axi_arburst(axi_arburst), .axi_arcache(axi_arcache),
    .axi_arprot(axi_arprot), .axi_rvalid(axi_rvalid), .axi_rready(axi_rready), .axi_rid(4'd0),
    .axi_rdata(axi_rdata), .axi_rresp(2'd0), .axi_rlast(axi_rlast),
    .axi_awvalid(axi_awvalid), .axi_awready(axi_awready), .axi_awid(axi_awid), .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen), .axi_awsize(axi_awsize), .axi_awburst(axi_awburst), .axi_awcache(axi_awcache),
    .axi_awprot(axi_awprot), .axi_wvalid(axi_wvalid), .axi_wready(axi_wready), .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb), .axi_wlast(axi_wlast), .axi_bvalid(axi_bvalid), .axi_bready(axi_bready),
    .axi_bid(4'd0), .axi_bresp(2'd0),
    .mmu_req_valid(mmu_req_valid), .mmu_req_ready(mmu_req_ready), .mmu_req_vpn(mmu_req_vpn),
    .mmu_rsp_valid(mmu_rsp_valid), .mmu_rsp_ready(mmu_rsp_ready), .mmu_rsp_fault(1'b0),
    .mmu_rsp_ppn(28'h0AB_CDE1), .mmu_rsp_r(1'b1), .mmu_rsp_w(1'b1),
    .reg_req(reg_req), .reg_write(1'b0), .reg_addr(8'h00), .reg_wdata(32'd0), .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .tck(tck), .tms(tms), .tdi(tdi), .tdo(tdo), .trst_n(trst_n),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(8'd0), .scan_out(scan_out)
  );

  // Control outputs
  task automatic check_outputs(string where);
    if (^{cmd_ready, cmd_done_valid, cmd_done_status, cmd_done_index, ld_valid, st_ready,
          axi_arvalid, axi_rready, axi_awvalid, axi_wvalid, axi_bready,
          mmu_req_valid, mmu_rsp_ready, reg_ack, tdo} === 1'bx) begin
      errors++;
      if (errors <= shown) begin
        $display("XCHECK ERROR %0t %s: cmd_ready %b done %b/%b/%b ld_valid %b st_ready %b ar %b r %b aw %b w %b b %b mmu %b/%b reg_ack %b tdo %b",
                 $time, where, cmd_ready, cmd_done_valid, cmd_done_status, cmd_done_index, ld_valid, st_ready,
                 axi_arvalid, axi_rready, axi_awvalid, axi_wvalid, axi_bready, mmu_req_valid, mmu_rsp_ready,
                 reg_ack, tdo);
      end
    end
    if (axi_arvalid === 1'b1 && ^{axi_arid, axi_araddr, axi_arlen, axi_arsize} === 1'bx) begin
      errors++;
      if (errors <= shown) begin
        $display("XCHECK ERROR %0t %s: AR fields unknown: id %b address %b len %b size %b", $time, where,
                 axi_arid, axi_araddr, axi_arlen, axi_arsize);
      end
    end
    if (mmu_req_valid === 1'b1 && ^mmu_req_vpn === 1'bx) begin
      errors++;
      $display("XCHECK ERROR %0t %s: MMU VPN unknown", $time, where);
    end
  endtask

  // Minimal partners for one load
  `include "vmu_xcheck_partners.svh"

  initial begin
    int cycles;
    if ($test$plusargs("verbose")) shown = 100000;
    unknown_reg_req = $test$plusargs("unknown_reg_req");
    unknown_cmd_valid = $test$plusargs("unknown_cmd_valid");
    unknown_tms = $test$plusargs("unknown_tms");
    unknown_mmu_req_ready = $test$plusargs("unknown_mmu_req_ready");
    if (unknown_reg_req) reg_req = 1'bx;
    if (unknown_cmd_valid) cmd_valid = 1'bx;
    if (unknown_tms) tms = 1'bx;
    if (unknown_mmu_req_ready) mmu_req_ready = 1'bx;

    // Resets at their minimum lengths with tck stopped. They fall after time
    // zero, because a flop with an asynchronous reset acts on the falling edge
    // in simulation and would not see a reset that is low from the start.
    #0.1;
    rst_n = 0;
    reg_rst_n = 0;
    trst_n = 0;
    #(0.469 * 40);
    rst_n = 1;
    #(4.0 * 2);
    reg_rst_n = 1;
    trst_n = 1;
    repeat (20) @(negedge clk);
    for (int k = 0; k < 40; k++) begin
      @(negedge clk);
      check_outputs("after reset, tck stopped");
    end

    // TAP clocked to Run-Test/Idle
    tck_running = 1;
    repeat (6) @(negedge tck);
    tms = unknown_tms ? 1'bx : 1'b0;
    repeat (4) @(negedge tck);
    check_outputs("with tck running");

    // One load: TLB miss, line miss, refill, lane beat, completion
    @(negedge clk);
    cmd_valid = 1;
    cmd_op = 0;
    cmd_mode = 0;
    cmd_size = 3;
    cmd_base = 39'h12_3456_7840;
    cmd_vl = 1;
    cycles = 0;
    while (cmd_ready !== 1'b1 && cycles < 100) begin
      @(negedge clk);
      cycles++;
    end
    @(negedge clk);
    if (!unknown_cmd_valid) cmd_valid = 0;
    cycles = 0;
    while (cmd_done_valid !== 1'b1 && cycles < 400) begin
      @(negedge clk);
      check_outputs("during a load");
      cycles++;
    end
    if (cmd_done_valid !== 1'b1) begin
      errors++;
      $display("XCHECK ERROR the load did not complete");
    end
    repeat (20) begin
      @(negedge clk);
      check_outputs("after the load");
    end

    if (errors == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL with %0d errors", errors);
    $finish;
  end

endmodule
