`timescale 1ns / 1ps

// Macro models against a reference, and the BIST mux and compare of vmu_sram_64x28
module sram_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  int           errors = 0;

  always #0.5 clk = ~clk;

  initial begin
    #200000;
    $display("BENCH FAIL: watchdog");
    $fatal(1);
  end

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("BENCH FAIL: %s", message);
    end
  endtask

  function automatic logic [255:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  // Models
  logic         ce = 1'b0;
  logic         we = 1'b0;
  logic [7:0]   addr = 8'd0;
  logic [255:0] wd = 256'd0;
  logic [127:0] rd_256x128;
  logic [27:0]  rd_64x28;
  logic [255:0] rd_64x256;

  fakeram_256x128 u_ram_256x128 (
    .rd_out (rd_256x128), .addr_in (addr), .we_in (we), .wd_in (wd[127:0]), .clk (clk), .ce_in (ce));

  fakeram7_64x28 u_ram_64x28 (
    .rd_out (rd_64x28), .addr_in (addr[5:0]), .we_in (we), .wd_in (wd[27:0]), .clk (clk), .ce_in (ce));

  fakeram7_64x256 u_ram_64x256 (
    .rd_out (rd_64x256), .addr_in (addr[5:0]), .we_in (we), .wd_in (wd), .clk (clk), .ce_in (ce));

  logic [127:0] ref_256x128 [0:255];
  logic [27:0]  ref_64x28 [0:63];
  logic [255:0] ref_64x256 [0:63];
  logic [127:0] out_256x128;
  logic [27:0]  out_64x28;
  logic [255:0] out_64x256;

  // One operation on all three models, checked after the edge
  task automatic model_op(input bit op_ce, input bit op_we, input logic [7:0] op_addr, input logic [255:0] op_data);
    @(negedge clk);
    ce = op_ce;
    we = op_we;
    addr = op_addr;
    wd = op_data;
    @(posedge clk);
    #0.1;
    if (op_ce && op_we) begin
      ref_256x128[op_addr] = op_data[127:0];
      ref_64x28[op_addr[5:0]] = op_data[27:0];
      ref_64x256[op_addr[5:0]] = op_data;
    end else if (op_ce) begin
      out_256x128 = ref_256x128[op_addr];
      out_64x28 = ref_64x28[op_addr[5:0]];
      out_64x256 = ref_64x256[op_addr[5:0]];
    end
    check(rd_256x128 === out_256x128, $sformatf("fakeram_256x128 rd_out %h, expected %h", rd_256x128, out_256x128));
    check(rd_64x28 === out_64x28, $sformatf("fakeram7_64x28 rd_out %h, expected %h", rd_64x28, out_64x28));
    check(rd_64x256 === out_64x256, $sformatf("fakeram7_64x256 rd_out %h, expected %h", rd_64x256, out_64x256));
  endtask

  // Wrapper
  logic         w_ce = 1'b0;
  logic         w_we = 1'b0;
  logic [5:0]   w_addr = 6'd0;
  logic [27:0]  w_wdata = 28'd0;
  logic [27:0]  w_rdata;
  logic         bist_sel = 1'b0;
  logic         bist_ce = 1'b0;
  logic         bist_we = 1'b0;
  logic [7:0]   bist_addr = 8'd0;
  logic         bist_data = 1'b0;
  logic         bist_check = 1'b0;
  logic         bist_expect = 1'b0;
  logic         bist_clear = 1'b0;
  logic         bist_fail;

  vmu_sram_64x28 u_wrapper (
    .clk         (clk),
    .rst_n       (rst_n),
    .ce          (w_ce),
    .we          (w_we),
    .addr        (w_addr),
    .wdata       (w_wdata),
    .rdata       (w_rdata),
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

  // One cycle of pins; functional pins get noise while BIST owns the macro
  task automatic cycle(input bit sel, input bit f_ce, input bit f_we, input logic [5:0] f_addr, input logic [27:0] f_data,
                       input bit b_ce, input bit b_we, input logic [7:0] b_addr, input bit b_data,
                       input bit b_check, input bit b_expect, input bit b_clear);
    @(negedge clk);
    bist_sel = sel;
    w_ce = f_ce;
    w_we = f_we;
    w_addr = f_addr;
    w_wdata = f_data;
    bist_ce = b_ce;
    bist_we = b_we;
    bist_addr = b_addr;
    bist_data = b_data;
    bist_check = b_check;
    bist_expect = b_expect;
    bist_clear = b_clear;
  endtask

  task automatic functional_write(input logic [5:0] a, input logic [27:0] d);
    cycle(0, 1, 1, a, d, 0, 0, 0, 0, 0, 0, 0);
  endtask

  task automatic functional_read(input logic [5:0] a, input logic [27:0] expected, input string what);
    cycle(0, 1, 0, a, 28'd0, 0, 0, 0, 0, 0, 0, 0);
    cycle(0, 0, 0, 6'd0, 28'd0, 0, 0, 0, 0, 0, 0, 0);
    check(w_rdata === expected, $sformatf("%s: rdata %h, expected %h", what, w_rdata, expected));
  endtask

  // BIST read of one address, compared in the next cycle
  task automatic bist_read(input logic [7:0] a, input bit expected);
    cycle(1, $urandom, $urandom, 6'($urandom), 28'($urandom), 1, 0, a, 0, 0, 0, 0);
    cycle(1, $urandom, $urandom, 6'($urandom), 28'($urandom), 0, 0, 0, 0, 1, expected, 0);
    cycle(1, 0, 0, 6'd0, 28'd0, 0, 0, 0, 0, 0, 0, 0);
  endtask

  task automatic bist_write(input logic [7:0] a, input bit value);
    cycle(1, $urandom, $urandom, 6'($urandom), 28'($urandom), 1, 1, a, value, 0, 0, 0);
  endtask

  task automatic bist_clear_pulse();
    cycle(1, 0, 0, 6'd0, 28'd0, 0, 0, 0, 0, 0, 0, 1);
    cycle(1, 0, 0, 6'd0, 28'd0, 0, 0, 0, 0, 0, 0, 0);
  endtask

  initial begin
    out_256x128 = 'x;
    out_64x28 = 'x;
    out_64x256 = 'x;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;

    // Fill, then random traffic with idle cycles
    for (int a = 0; a < 256; a++) begin
      model_op(1, 1, 8'(a), random_word());
    end
    for (int n = 0; n < 3000; n++) begin
      model_op(($urandom % 4) != 0, $urandom, 8'($urandom), random_word());
    end

    // A write right after a read keeps the read word on rd_out
    model_op(1, 0, 8'd3, 256'd0);
    model_op(1, 1, 8'd3, ~ref_64x256[3]);
    model_op(0, 0, 8'd0, 256'd0);
    check(rd_64x28 === ref_64x28[3] ^ 28'hFFF_FFFF, "fakeram7_64x28 read after write");

    // Functional access through the wrapper
    functional_write(6'd5, 28'h123_4567);
    functional_write(6'd6, 28'h0AB_CDEF);
    functional_read(6'd5, 28'h123_4567, "functional read");

    // BIST owns the pins: a functional write is ignored, a BIST write lands
    cycle(1, 1, 1, 6'd6, 28'h000_0000, 0, 0, 0, 0, 0, 0, 0);
    bist_write(8'd5, 1'b1);
    functional_read(6'd6, 28'h0AB_CDEF, "functional write under bist_sel");
    functional_read(6'd5, 28'hFFF_FFFF, "BIST write of background 1");

    // Compare passes, then fails on a planted word and stays failed
    bist_clear_pulse();
    bist_read(8'd5, 1'b1);
    check(bist_fail === 1'b0, "fail flag after a good compare");
    functional_write(6'd7, 28'hFFF_FF7F);
    bist_read(8'd7, 1'b1);
    check(bist_fail === 1'b1, "fail flag after a mismatch");
    bist_read(8'd5, 1'b1);
    check(bist_fail === 1'b1, "fail flag is sticky");
    bist_clear_pulse();
    check(bist_fail === 1'b0, "bist_clear");

    // A check with no read in the cycle before is ignored
    cycle(1, 0, 0, 6'd0, 28'd0, 1, 0, 8'd7, 0, 0, 0, 0);
    cycle(1, 0, 0, 6'd0, 28'd0, 0, 0, 8'd0, 0, 0, 0, 0);
    cycle(1, 0, 0, 6'd0, 28'd0, 0, 0, 8'd0, 0, 1, 1, 0);
    cycle(1, 0, 0, 6'd0, 28'd0, 0, 0, 8'd0, 0, 0, 0, 0);
    check(bist_fail === 1'b0, "check without a read");

    // Addresses from 64 up are skipped: no write, no read, no compare
    bist_write(8'd71, 1'b0);
    bist_write(8'd197, 1'b0);
    bist_read(8'd135, 1'b0);
    check(bist_fail === 1'b0, "compare at a skipped address");
    functional_read(6'd7, 28'hFFF_FF7F, "write at a skipped address");
    functional_read(6'd5, 28'hFFF_FFFF, "write at a skipped address");

    // Reset clears the flag
    bist_read(8'd7, 1'b1);
    check(bist_fail === 1'b1, "fail flag before reset");
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    check(bist_fail === 1'b0, "fail flag after reset");

    if (errors != 0) begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
