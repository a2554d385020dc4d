// AXI read address and read data for line refills
module vmu_refill
  import vmu_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        ar_load,
  input  logic [ENTRY_BITS-1:0]       ar_entry,
  input  logic [PPN_BITS-1:0]         ar_ppn,
  input  logic [SET_BITS-1:0]         ar_set,
  output logic                        ar_free,

  output logic                        read_done,
  output logic [ENTRY_BITS-1:0]       read_done_entry,
  output logic                        read_done_error,
  output logic [BANKS*128-1:0]        line_data,
  input  logic                        line_release,

  output logic                        axi_arvalid,
  input  logic                        axi_arready,
  output logic [3:0]                  axi_arid,
  output logic [PA_BITS-1:0]          axi_araddr,
  output logic [7:0]                  axi_arlen,
  output logic [2:0]                  axi_arsize,
  output logic [1:0]                  axi_arburst,
  output logic [3:0]                  axi_arcache,
  output logic [2:0]                  axi_arprot,
  input  logic                        axi_rvalid,
  output logic                        axi_rready,
  input  logic [3:0]                  axi_rid,
  input  logic [255:0]                axi_rdata,
  input  logic [1:0]                  axi_rresp,
  input  logic                        axi_rlast
);

  // Read address
  logic ar_pending;

  assign ar_free = ~ar_pending;
  assign axi_arvalid = ar_pending & rst_n;
  assign axi_arid = 4'd0;
  assign axi_arlen = 8'd1;
  assign axi_arsize = 3'd5;
  assign axi_arburst = 2'b01;
  assign axi_arcache = 4'b0011;
  assign axi_arprot = 3'b000;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_pending <= 1'b0;
    end else if (ar_load) begin
      ar_pending <= 1'b1;
    end else if (axi_arready) begin
      ar_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_load) begin
      axi_araddr <= {ar_ppn, ar_set, 6'd0};
    end
  end

  // Entry numbers in read address order
  logic [ENTRY_BITS-1:0] order [0:MISS_ENTRIES-1];
  logic [ENTRY_BITS-1:0] order_head;
  logic [ENTRY_BITS-1:0] order_tail;

  always_ff @(posedge clk) begin
    if (ar_load) begin
      order[order_tail] <= ar_entry;
    end
  end

  // Read data
  logic line_busy;
  logic second_beat;
  logic beat_error;
  logic beat;

  assign axi_rready = ~line_busy & rst_n;
  assign beat = axi_rvalid & ~line_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_head <= '0;
      order_tail <= '0;
      line_busy <= 1'b0;
      second_beat <= 1'b0;
      read_done <= 1'b0;
    end else begin
      read_done <= beat & second_beat;
      if (ar_load) begin
        order_tail <= order_tail + ENTRY_BITS'(1);
      end
      if (beat) begin
        second_beat <= ~second_beat;
      end
      if (beat && second_beat) begin
        order_head <= order_head + ENTRY_BITS'(1);
        line_busy <= 1'b1;
      end else if (line_release) begin
        line_busy <= 1'b0;
      end
    end
  end

  // ARLEN 1 gives exactly two beats, and rlast must mark the second
  always_ff @(posedge clk) begin
    if (rst_n && beat) begin
      assert (axi_rlast == second_beat);
    end
  end

  always_ff @(posedge clk) begin
    if (beat && !second_beat) begin
      line_data[255:0] <= axi_rdata;
      beat_error <= (axi_rresp != 2'b00);
    end
    if (beat && second_beat) begin
      line_data[511:256] <= axi_rdata;
      read_done_entry <= order[order_head];
      read_done_error <= beat_error | (axi_rresp != 2'b00);
    end
  end

endmodule
