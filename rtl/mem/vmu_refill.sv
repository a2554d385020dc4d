// AXI read address and read data for line refills.
// Reads use one ID, so lines return whole and in AR order, and a small FIFO of
// entry numbers names each line. The two beats wait in staging registers, the
// line moves to the back register, and from there to the front register, which
// drives fill_data, once the line ahead has been sent. A parity bit that
// alternates from line to line tells the two lines apart.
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
  input  logic                        hold_upper_next,
  input  logic                        release_line,
  input  logic                        release_line_next,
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
  // A read is decided only with the address register empty, because a store
  // drain to its line could otherwise reach AW while the read waits unraised
  // behind another, and the fabric would then serve the read after that write.
  // One register is therefore enough, and ar_free comes from its valid flop.
  logic                         ar_valid;
  logic [PPN_BITS+SET_BITS-1:0] ar_line;

  assign ar_free = ~ar_valid;
  assign axi_arvalid = ar_valid;
  assign axi_araddr = {ar_line, 6'd0};
  assign axi_arid = 4'd0;
  assign axi_arlen = 8'd1;
  assign axi_arsize = 3'd5;
  assign axi_arburst = 2'b01;
  assign axi_arcache = 4'b0011;
  assign axi_arprot = 3'b000;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_valid <= 1'b0;
    end else if (ar_load) begin
      ar_valid <= 1'b1;
    end else if (axi_arready) begin
      ar_valid <= 1'b0;
    end
  end

  // A free register follows the miss queue's stage 3 line
  always_ff @(posedge clk) begin
    if (!ar_valid) begin
      ar_line <= {ar_ppn, ar_set};
    end
  end

  // The miss queue loads a read only into the free register
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(ar_load && ar_valid));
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
  // Both beats of a line land in staging registers straight from the pins, and
  // the line is counted when it moves on to the back register. That move waits
  // until the back register is free or moves to the front this cycle, and not
  // while a finished line still waits for its broadcast slot. A lower beat is
  // taken only when the staging registers are free or the line in them moves.
  logic       accept_upper;
  logic       line_full;
  logic       lower_taken;
  logic       back_full;
  logic       front_full;
  logic       move;
  logic       write_buffer;
  logic       take;

  assign move = back_full & (~front_full | release_line);
  assign line_arrive = line_full & ~hold_upper & (~back_full | move);
  assign take = axi_rvalid & axi_rready;
  assign line_start = lower_taken;
  assign line_buffer = write_buffer;
  assign expect_upper = line_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_upper <= 1'b0;
      lower_taken <= 1'b0;
      line_full <= 1'b0;
    end else begin
      accept_upper <= accept_upper ^ take;
      lower_taken <= take & ~accept_upper;
      if (take && accept_upper) begin
        line_full <= 1'b1;
      end else if (line_arrive) begin
        line_full <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_head <= '0;
      order_tail <= '0;
      write_buffer <= 1'b0;
      back_full <= 1'b0;
      front_full <= 1'b0;
      read_done <= 1'b0;
    end else begin
      read_done <= line_arrive;
      if (ar_load) begin
        order_tail <= order_tail + ENTRY_BITS'(1);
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

  // Read data ready
  // axi_rready is ~line_full | line_arrive, formed a cycle ahead from the next
  // values of the same flip-flops, so that the output leaves a flip-flop of its
  // own rather than the line registers' state in the middle of the strip.
  logic line_full_next;
  logic back_full_next;
  logic front_full_next;

  assign line_full_next = (take & accept_upper) | (line_full & ~line_arrive);
  assign back_full_next = line_arrive | (back_full & ~move);
  assign front_full_next = move | (front_full & ~release_line);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_rready <= 1'b1;
    end else begin
      axi_rready <= ~line_full_next | (~hold_upper_next & (~back_full_next | ~front_full_next | release_line_next));
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (axi_rready == (~line_full | line_arrive));
    end
  end

  // ARLEN 1 gives exactly two beats, and rlast must mark the second
  always_ff @(posedge clk) begin
    if (rst_n && take) begin
      assert (axi_rlast == accept_upper);
    end
  end

  // Staging and line registers
  // The upper staging register follows the pins for as long as the upper beat
  // is expected, so its enable is the accept_upper flip-flop alone.
  logic [255:0] lower_half;
  logic         lower_error;
  logic [255:0] upper_half;
  logic         upper_error;
  logic [511:0] line_back;
  logic [511:0] line_front;

  always_ff @(posedge clk) begin
    if (!accept_upper && (!line_full || line_arrive)) begin
      lower_half <= axi_rdata;
      lower_error <= (axi_rresp != 2'b00);
    end
    if (accept_upper) begin
      upper_half <= axi_rdata;
      upper_error <= (axi_rresp != 2'b00);
    end
  end

  always_ff @(posedge clk) begin
    if (line_arrive) begin
      line_back <= {upper_half, lower_half};
    end
    if (move) begin
      line_front <= line_back;
    end
    for (int b = 0; b < 2; b++) begin
      if (line_arrive && write_buffer == 1'(b)) begin
        buffer_error[b] <= lower_error | upper_error;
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
