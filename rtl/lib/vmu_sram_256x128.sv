// fakeram_256x128 with its BIST access mux and read compare

module vmu_sram_256x128 (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,

  input  logic         bist_sel,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_check,
  input  logic         bist_expect,
  input  logic         bist_clear,
  output logic         bist_fail
);

  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [127:0] macro_wdata;
  logic         bist_read_done;
  logic         bist_mismatch;
  logic         fail_flag;

  // Access mux
  assign macro_ce = bist_sel ? bist_ce : ce;
  assign macro_we = bist_sel ? bist_we : we;
  assign macro_addr = bist_sel ? bist_addr : addr;
  assign macro_wdata = bist_sel ? {128{bist_data}} : wdata;

  fakeram_256x128 u_macro (
    .rd_out  (rdata),
    .addr_in (macro_addr),
    .we_in   (macro_we),
    .wd_in   (macro_wdata),
    .clk     (clk),
    .ce_in   (macro_ce)
  );

  // Read issued last cycle
  always_ff @(posedge clk) begin
    bist_read_done <= bist_sel & bist_ce & ~bist_we;
  end

  // Read compare
  assign bist_mismatch = rdata != {128{bist_expect}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail_flag <= 1'b0;
    end else if (bist_clear) begin
      fail_flag <= 1'b0;
    end else if (bist_check & bist_read_done & bist_mismatch) begin
      fail_flag <= 1'b1;
    end
  end

  assign bist_fail = fail_flag;

endmodule
