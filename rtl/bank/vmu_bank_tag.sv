// Tag lookup of one bank. The selected request reads the four tag macros, and
// in the next cycle its virtual tag is compared against each way together
// with the line valid bits, which live in flip-flops so that a clear empties
// them in one cycle. The way hit goes to the result register and a miss to
// the miss register, which drives the miss_ port.
module vmu_bank_tag
  import vmu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Lookup
  input  logic                  look_read,
  input  logic                  look_fire,
  input  logic [QIDX_BITS-1:0]  look_idx,
  input  logic                  look_store,
  input  logic [SET_BITS-1:0]   look_set,
  input  logic [VTAG_BITS-1:0]  look_vtag,
  input  logic [3:0]            look_rotate,

  // Tag and valid writes
  input  logic                  tag_write,
  input  logic [SET_BITS-1:0]   tag_write_set,
  input  logic [1:0]            tag_write_way,
  input  logic [VTAG_BITS-1:0]  tag_write_vtag,
  input  logic                  tag_write_writable,
  input  logic                  valid_clear,

  // Result register
  output logic                  result_valid,
  output logic [QIDX_BITS-1:0]  result_idx,
  output logic                  result_store,
  output logic                  result_hit,
  output logic                  result_writable,
  output logic [1:0]            result_way,
  output logic [SET_BITS-1:0]   result_set,
  output logic [3:0]            result_rotate,

  // Miss register
  output logic                  miss_valid,
  output logic                  miss_store,
  output logic [VTAG_BITS-1:0]  miss_vtag,
  output logic [SET_BITS-1:0]   miss_set,
  output logic [QIDX_BITS-1:0]  miss_qidx,

  // Way protection
  input  logic [SET_BITS-1:0]   prot_set,
  output logic [WAYS-1:0]       prot_lookup,
  output logic                  prot_miss_lookup,

  // BIST
  input  logic                  bist_sel,
  input  logic                  bist_ce,
  input  logic                  bist_we,
  input  logic [7:0]            bist_addr,
  input  logic                  bist_data,
  input  logic                  bist_check,
  input  logic                  bist_expect,
  input  logic                  bist_clear,
  output logic [WAYS-1:0]       bist_fail
);

  localparam int TAG_BITS = VTAG_BITS + 1;

  // Line valid bits
  logic [WAYS-1:0] line_valid [SETS];

  always_ff @(posedge clk) begin
    if (!rst_n || valid_clear) begin
      for (int s = 0; s < SETS; s++)
        line_valid[s] <= '0;
    end else if (tag_write) begin
      line_valid[tag_write_set][tag_write_way] <= 1'b1;
    end
  end

  // Tag macros, one per way, word {W, VPN}
  logic [SET_BITS-1:0] tag_addr;
  logic [TAG_BITS-1:0] tag_wdata;
  logic [TAG_BITS-1:0] tag_rdata [WAYS];

  assign tag_addr = tag_write ? tag_write_set : look_set;
  assign tag_wdata = {tag_write_writable, tag_write_vtag};

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    logic way_write;

    assign way_write = tag_write && tag_write_way == 2'(w);

    vmu_sram_64x28 u_tag (
      .clk         (clk),
      .rst_n       (rst_n),
      .ce          (look_read || way_write),
      .we          (way_write),
      .addr        (tag_addr),
      .wdata       (tag_wdata),
      .rdata       (tag_rdata[w]),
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

  // Lookup stage
  logic                 probe_valid;
  logic [QIDX_BITS-1:0] probe_idx;
  logic                 probe_store;
  logic [SET_BITS-1:0]  probe_set;
  logic [VTAG_BITS-1:0] probe_vtag;
  logic [3:0]           probe_rotate;

  always_ff @(posedge clk) begin
    if (!rst_n)
      probe_valid <= 1'b0;
    else
      probe_valid <= look_fire;
  end

  always_ff @(posedge clk) begin
    probe_idx <= look_idx;
    probe_store <= look_store;
    probe_set <= look_set;
    probe_vtag <= look_vtag;
    probe_rotate <= look_rotate;
  end

  // Compare
  logic [WAYS-1:0] probe_line_valid;
  logic [WAYS-1:0] way_hit;
  logic [WAYS-1:0] way_writable;
  logic            any_hit;
  logic            hit_writable;
  logic [1:0]      hit_way;

  assign probe_line_valid = line_valid[probe_set];

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_hit[w] = probe_line_valid[w] && tag_rdata[w][VTAG_BITS-1:0] == probe_vtag;
      way_writable[w] = tag_rdata[w][VTAG_BITS];
    end
  end

  assign any_hit = |way_hit;
  assign hit_writable = |(way_hit & way_writable);
  assign hit_way = {way_hit[3] || way_hit[2], way_hit[3] || way_hit[1]};

  // Result and miss registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      miss_valid <= 1'b0;
    end else begin
      result_valid <= probe_valid;
      miss_valid <= probe_valid && (!any_hit || (probe_store && !hit_writable));
    end
  end

  always_ff @(posedge clk) begin
    result_idx <= probe_idx;
    result_store <= probe_store;
    result_hit <= any_hit;
    result_writable <= hit_writable;
    result_way <= hit_way;
    result_set <= probe_set;
    result_rotate <= probe_rotate;
    miss_store <= probe_store;
    miss_vtag <= probe_vtag;
    miss_set <= probe_set;
    miss_qidx <= probe_idx;
  end

  // Store hits still in the lookup pipeline
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      prot_lookup[w] = 1'b0;
      if (probe_valid && probe_store && way_hit[w] && way_writable[w] && probe_set == prot_set)
        prot_lookup[w] = 1'b1;
      if (result_valid && result_store && result_hit && result_writable && result_way == 2'(w) && result_set == prot_set)
        prot_lookup[w] = 1'b1;
    end
  end

  // A store in the compare stage counts as an undrained store miss whether
  // it hits or not, to keep the tag compare out of this path. A store hit
  // there can only make a refill of its set go uninstalled.
  assign prot_miss_lookup = (probe_valid && probe_store && probe_set == prot_set)
                         || (result_valid && result_store && !(result_hit && result_writable) && result_set == prot_set);

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(look_fire && !look_read));
      assert (!(look_fire && tag_write));
      assert (!(probe_valid && (way_hit & (way_hit - 1'b1)) != '0));
    end
  end

endmodule
