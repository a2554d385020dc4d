// TLB: 64 sets of 4 ways in one 64x256 macro, valid bits in flip-flops
module vmu_tlb
  import vmu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // Lookup, address in stage 0 and result registered for stage 2
  input  logic                      check_valid,
  input  logic                      check_read,
  input  logic [VTAG_BITS-1:0]      check_vtag,
  output logic                      hit,
  output logic [PPN_BITS-1:0]       ppn,
  output logic                      read_ok,
  output logic                      write_ok,
  output logic                      free,

  // Fill from the MMU answer
  input  logic                      fill,
  input  logic [VTAG_BITS-1:0]      fill_vpn,
  input  logic [PPN_BITS-1:0]       fill_ppn,
  input  logic                      fill_read,
  input  logic                      fill_write,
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
  output logic                      bist_fail
);

  // Word of one way: {VPN[26:6], PPN, R, W, spare}
  localparam int WORD = 64;
  localparam int TAG_LOW = 43;
  localparam int TAG_BITS = 21;
  localparam int PPN_LOW = 15;
  localparam int READ_BIT = 14;
  localparam int WRITE_BIT = 13;

  logic [SETS*WAYS-1:0] entry_valid;
  logic [1:0]           replace;

  // Fill is a read of the set, a cycle to choose the way, and a write of the whole word.
  // The MMU port holds the answer and its VPN until the next request, which cannot
  // be issued before the write, so the word is taken straight from its registers.
  logic                 fill_choose;
  logic                 fill_write_cycle;
  logic [SET_BITS-1:0]  fill_set;
  logic [1:0]           fill_way;
  logic [1:0]           fill_choice;
  logic [WORD-1:0]      fill_word;

  assign free = ~fill & ~fill_choose & ~fill_write_cycle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_choose <= 1'b0;
      fill_write_cycle <= 1'b0;
    end else begin
      fill_choose <= fill;
      fill_write_cycle <= fill_choose;
    end
  end

  assign fill_set = fill_vpn[SET_BITS-1:0];
  assign fill_word = {fill_vpn[VTAG_BITS-1:SET_BITS], fill_ppn, fill_read, fill_write, 13'd0};

  always_ff @(posedge clk) begin
    if (fill_choose) begin
      fill_way <= fill_choice;
    end
  end

  // Valid bits of one set
  // No lookup is in stage 1 while a fill chooses its way, so the two share one
  // read. Its set is registered already chosen, since a lookup never starts in
  // the cycle of a fill.
  logic [SET_BITS-1:0]  read_set;
  logic [VTAG_BITS-1:0] lookup_vtag;
  logic [WAYS-1:0]      set_valid;

  always_ff @(posedge clk) begin
    if (fill) begin
      read_set <= fill_vpn[SET_BITS-1:0];
    end else if (check_valid) begin
      read_set <= check_vtag[SET_BITS-1:0];
    end
  end

  assign set_valid = entry_valid[read_set*WAYS +: WAYS];

  always_comb begin
    if (!set_valid[0]) begin
      fill_choice = 2'd0;
    end else if (!set_valid[1]) begin
      fill_choice = 2'd1;
    end else if (!set_valid[2]) begin
      fill_choice = 2'd2;
    end else if (!set_valid[3]) begin
      fill_choice = 2'd3;
    end else begin
      fill_choice = replace;
    end
  end

  // Macro port
  logic                 macro_ce;
  logic                 macro_we;
  logic [SET_BITS-1:0]  macro_addr;
  logic [WAYS*WORD-1:0] macro_wdata;
  logic [WAYS*WORD-1:0] macro_rdata;

  always_comb begin
    macro_ce = fill | fill_write_cycle | check_read;
    macro_we = fill_write_cycle;
    if (fill_write_cycle || fill) begin
      macro_addr = fill_set;
    end else begin
      macro_addr = check_vtag[SET_BITS-1:0];
    end
    // The spare bits are written as zero in every way, since nothing reads them
    for (int w = 0; w < WAYS; w++) begin
      macro_wdata[w*WORD +: WORD] = (fill_way == 2'(w)) ? fill_word : {macro_rdata[w*WORD+WRITE_BIT +: WORD-WRITE_BIT], {WRITE_BIT{1'b0}}};
    end
  end

  // The BIST expect value is registered once more beside the macro, because its
  // fan-out to the 256-bit compare is too far from the top's register. The
  // controller holds it for the whole element, so one more cycle does no harm.
  logic expect_local;

  always_ff @(posedge clk) begin
    expect_local <= bist_expect;
  end

  vmu_sram_64x256 u_tlb_ram (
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
    .bist_expect (expect_local),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail)
  );

  // Valid bits and replacement
  // The clear lands a cycle after the request and fans out from its own flop. No
  // lookup or fill can fall in between, since the queue is drained for a clear.
  logic clear_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_pending <= 1'b0;
    end else begin
      clear_pending <= clear;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else if (clear_pending) begin
      entry_valid <= '0;
    end else if (fill_write_cycle) begin
      entry_valid[{fill_set, fill_way}] <= 1'b1;
    end
  end

  // One round-robin pointer serves every set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replace <= '0;
    end else if (fill_write_cycle) begin
      replace <= fill_way + 2'd1;
    end
  end

  // Stage 1 compare
  always_ff @(posedge clk) begin
    if (check_valid) begin
      lookup_vtag <= check_vtag;
    end
  end

  // The hit way is selected here, beside the macro, so that only one
  // translation travels to the miss queue and its compares start from a flop.
  logic [WAYS-1:0]     way_hit;
  logic [PPN_BITS-1:0] hit_ppn;
  logic                hit_read;
  logic                hit_write;

  always_comb begin
    hit_ppn = '0;
    hit_read = 1'b0;
    hit_write = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      way_hit[w] = set_valid[w] & (macro_rdata[w*WORD+TAG_LOW +: TAG_BITS] == lookup_vtag[VTAG_BITS-1:SET_BITS]);
      hit_ppn = hit_ppn | ({PPN_BITS{way_hit[w]}} & macro_rdata[w*WORD+PPN_LOW +: PPN_BITS]);
      hit_read = hit_read | (way_hit[w] & macro_rdata[w*WORD+READ_BIT]);
      hit_write = hit_write | (way_hit[w] & macro_rdata[w*WORD+WRITE_BIT]);
    end
  end

  always_ff @(posedge clk) begin
    hit <= |way_hit;
    ppn <= hit_ppn;
    read_ok <= hit_read;
    write_ok <= hit_write;
  end

endmodule
