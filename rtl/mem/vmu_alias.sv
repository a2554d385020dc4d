// Physical tags of the line buffer, one 64x28 macro per way, and the top's copy of the line valid bits
module vmu_alias
  import vmu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // Miss check, set announced in stage 0, tags read in stage 1 and compared
  // straight from the macros in stage 2
  input  logic                      next_read,
  input  logic [SET_BITS-1:0]       next_set,
  input  logic                      check_read,
  input  logic [SET_BITS-1:0]       check_set,
  output logic [WAYS*PPN_BITS-1:0]  check_ppn,
  output logic [WAYS-1:0]           check_valid,

  // Write path, raw tags the cycle after a granted read
  input  logic                      write_read,
  input  logic [SET_BITS-1:0]       write_set,
  output logic                      write_grant,
  output logic                      write_reserve,
  output logic [WAYS*PPN_BITS-1:0]  read_ppn,

  // Broadcast scheduler
  input  logic                      victim_read,
  input  logic [SET_BITS-1:0]       victim_set,
  output logic [WAYS-1:0]           victim_valid,
  input  logic                      install,
  input  logic [SET_BITS-1:0]       install_set,
  input  logic [1:0]                install_way,
  input  logic [PPN_BITS-1:0]       install_ppn,
  input  logic                      clear,

  // Memory BIST
  input  logic                      bist_sel,
  input  logic                      bist_ce,
  input  logic                      bist_we,
  input  logic [7:0]                bist_addr,
  input  logic                      bist_data,
  input  logic                      bist_check,
  input  logic                      bist_expect,
  input  logic                      bist_clear,
  output logic [WAYS-1:0]           bist_fail
);

  logic [SETS*WAYS-1:0] line_valid;

  // Port arbitration
  // A drain that was refused once reserves the next free cycle, during which the
  // miss queue starts no check, so a stream of checks cannot hold drains back.
  assign write_grant = write_read & ~install & ~check_read;

  // The miss queue starts no check that would read in an install cycle
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(install && check_read));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_reserve <= 1'b0;
    end else begin
      write_reserve <= write_read & ~write_grant;
    end
  end

  // Macros
  logic [WAYS*PPN_BITS-1:0] macro_rdata;
  logic [SET_BITS-1:0]      macro_addr;

  always_comb begin
    if (install) begin
      macro_addr = install_set;
    end else if (check_read) begin
      macro_addr = check_set;
    end else begin
      macro_addr = write_set;
    end
  end

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    logic macro_ce;
    logic macro_we;

    assign macro_we = install & (install_way == 2'(w));
    assign macro_ce = macro_we | (~install & (write_grant | check_read));

    vmu_sram_64x28 u_tag_ram (
      .clk         (clk),
      .rst_n       (rst_n),
      .ce          (macro_ce),
      .we          (macro_we),
      .addr        (macro_addr),
      .wdata       (install_ppn),
      .rdata       (macro_rdata[w*PPN_BITS +: PPN_BITS]),
      .bist_sel    (bist_sel),
      .bist_ce     (bist_ce),
      .bist_we     (bist_we),
      .bist_addr   (bist_addr),
      .bist_data   (bist_data),
      .bist_check  (bist_check),
      .bist_expect (bist_expect),
      .bist_clear  (bist_clear),
      .bist_fail   (bist_fail[w])
    );
  end

  assign read_ppn = macro_rdata;
  assign check_ppn = macro_rdata;

  // Valid bits of one set
  // The check and the victim choice share one row read, because no check is in
  // stage 1 during the read cycle of a broadcast. The set arrives decoded from a
  // register, so the row is an AND-OR next to the valid bits rather than a mux
  // tree behind a long select wire. A check that will be in stage 1 takes the
  // row, and the broadcast's set fills every other cycle.
  logic [SETS-1:0] row_select;
  logic [WAYS-1:0] row;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(victim_read && check_read));
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SETS; s++) begin
      row_select[s] <= next_read ? (next_set == SET_BITS'(s)) : (victim_set == SET_BITS'(s));
    end
  end

  always_comb begin
    row = '0;
    for (int s = 0; s < SETS; s++) begin
      row = row | ({WAYS{row_select[s]}} & line_valid[s*WAYS +: WAYS]);
    end
  end

  assign victim_valid = row;

  always_ff @(posedge clk) begin
    check_valid <= row;
  end

  // Valid copy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= '0;
    end else if (clear) begin
      line_valid <= '0;
    end else if (install) begin
      line_valid[{install_set, install_way}] <= 1'b1;
    end
  end

endmodule
