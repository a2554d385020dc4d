// AXI read address and read data for line refills.
// Reads use one ID, so lines return whole and in AR order, and a small FIFO of
// entry numbers names each line. The lower beat waits in a staging register, the
// upper beat completes the line in the back register, and the line moves to the
// front register, which drives fill_data, once the line ahead has been sent. A
// parity bit that alternates from line to line tells the two lines apart.
module vmu_refill
  import vmu_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // Read address from the miss queue
  input  logic                        ar_load,
  input  logic [ENTRY_BITS-1:0]       ar_entry,
  input  logic [PPN_BITS-1:0]         ar_ppn,
  input  logic [SET_BITS-1:0]         ar_set,
  output logic                        ar_free,

  // Line arrival
  output logic [ENTRY_BITS-1:0]       head_entry,
  output logic                        line_start,
  output logic                        line_arrive,
  output logic                        line_buffer,
  output logic                        expect_upper,
  output logic                        read_done,
  output logic [ENTRY_BITS-1:0]       read_done_entry,
  output logic                        read_done_buffer,
  output logic [1:0]                  buffer_error,

  // Line registers
  input  logic                        hold_upper,
  input  logic                        release_line,
  output logic [BANKS*128-1:0]        line_data,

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
  // A second register stands behind the AR register, so that ar_free comes from
  // a flip-flop and axi_arready reaches no further than the two registers.
  logic                         ar_pending;
  logic                         ar_take;
  logic                         skid_valid;
  logic [PPN_BITS+SET_BITS-1:0] skid_line;

  assign ar_free = ~skid_valid;
  assign ar_take = ~ar_pending | axi_arready;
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
      skid_valid <= 1'b0;
    end else if (ar_take) begin
      ar_pending <= skid_valid | ar_load;
      skid_valid <= 1'b0;
    end else if (ar_load) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_take && skid_valid) begin
      axi_araddr <= {skid_line, 6'd0};
    end else if (ar_take && ar_load) begin
      axi_araddr <= {ar_ppn, ar_set, 6'd0};
    end
    if (!ar_take && ar_load) begin
      skid_line <= {ar_ppn, ar_set};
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

  assign head_entry = order[order_head];

  // Read data
  // The upper beat is taken only when the back register is free or moves to the
  // front this cycle, and not while a finished line still waits for its
  // broadcast slot.
  logic       upper_beat;
  logic       back_full;
  logic       front_full;
  logic       move;
  logic       write_buffer;
  logic       upper_ready;
  logic       beat;

  assign move = back_full & (~front_full | release_line);
  assign upper_ready = (~back_full | move) & ~hold_upper;
  assign axi_rready = (~upper_beat | upper_ready) & rst_n;
  assign beat = axi_rvalid & axi_rready;
  assign line_start = beat & ~upper_beat;
  assign line_arrive = beat & upper_beat;
  assign line_buffer = write_buffer;
  assign expect_upper = upper_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_head <= '0;
      order_tail <= '0;
      upper_beat <= 1'b0;
      write_buffer <= 1'b0;
      back_full <= 1'b0;
      front_full <= 1'b0;
      read_done <= 1'b0;
    end else begin
      read_done <= line_arrive;
      if (ar_load) begin
        order_tail <= order_tail + ENTRY_BITS'(1);
      end
      if (beat) begin
        upper_beat <= ~upper_beat;
      end
      if (line_arrive) begin
        order_head <= order_head + ENTRY_BITS'(1);
        write_buffer <= ~write_buffer;
      end
      if (line_arrive) begin
        back_full <= 1'b1;
      end else if (move) begin
        back_full <= 1'b0;
      end
      if (move) begin
        front_full <= 1'b1;
      end else if (release_line) begin
        front_full <= 1'b0;
      end
    end
  end

  // ARLEN 1 gives exactly two beats, and rlast must mark the second
  always_ff @(posedge clk) begin
    if (rst_n && beat) begin
      assert (axi_rlast == upper_beat);
    end
  end

  // Staging and line registers
  logic [255:0] lower_half;
  logic         lower_error;
  logic [511:0] line_back;
  logic [511:0] line_front;

  always_ff @(posedge clk) begin
    if (line_start) begin
      lower_half <= axi_rdata;
      lower_error <= (axi_rresp != 2'b00);
    end
  end

  always_ff @(posedge clk) begin
    if (line_arrive) begin
      line_back <= {axi_rdata, lower_half};
    end
    if (move) begin
      line_front <= line_back;
    end
    for (int b = 0; b < 2; b++) begin
      if (line_arrive && write_buffer == 1'(b)) begin
        buffer_error[b] <= lower_error | (axi_rresp != 2'b00);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (line_arrive) begin
      read_done_entry <= head_entry;
      read_done_buffer <= write_buffer;
    end
  end

  assign line_data = line_front;

endmodule
