// Physical tags of the line buffer, one 64x28 macro per way, and the top's copy of the line valid bits
module vmu_alias
  import vmu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // Miss check, address in stage 0 and tags registered for stage 2
  input  logic                      check_read,
  input  logic                      check_valid_in,
  input  logic [SET_BITS-1:0]       check_set,
  input  logic                      check_pending,
  output logic                      check_free,
  output logic [WAYS*PPN_BITS-1:0]  check_ppn,
  output logic [WAYS-1:0]           check_valid,

  // Write path, raw tags the cycle after a granted read
  input  logic                      write_read,
  input  logic [SET_BITS-1:0]       write_set,
  output logic                      write_grant,
  output logic [WAYS*PPN_BITS-1:0]  read_ppn,
  input  logic [SET_BITS-1:0]       write_valid_set,
  output logic [WAYS-1:0]           write_valid,

  // Broadcast scheduler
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
  // The write path wins a cycle after it has been refused once, so a stream of
  // rechecks cannot hold a drain back for long.
  logic write_turn;

  assign write_grant = write_read & ~install & (write_turn | ~check_pending);
  assign check_free = ~install & ~write_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_turn <= 1'b0;
    end else begin
      write_turn <= write_read & ~write_grant;
    end
  end

  // Macros
  logic [WAYS*PPN_BITS-1:0] macro_rdata;
  logic [SET_BITS-1:0]      macro_addr;

  always_comb begin
    if (install) begin
      macro_addr = install_set;
    end else if (write_grant) begin
      macro_addr = write_set;
    end else begin
      macro_addr = check_set;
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

  // Check result register
  logic [SET_BITS-1:0] lookup_set;

  always_ff @(posedge clk) begin
    if (check_valid_in) begin
      lookup_set <= check_set;
    end
  end

  always_ff @(posedge clk) begin
    check_ppn <= macro_rdata;
    check_valid <= line_valid[lookup_set*WAYS +: WAYS];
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

  assign victim_valid = line_valid[victim_set*WAYS +: WAYS];
  assign write_valid = line_valid[write_valid_set*WAYS +: WAYS];

endmodule
