// Load beats for one lane, assembled in place in a ring of entries and sent in order
module vmu_lane_out #(
  parameter int DEPTH = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] write_data,
  input  logic [15:0]  write_enable,
  input  logic [15:0]  write_next,
  input  logic [1:0]   complete_count,
  input  logic [2:0]   complete_tag,
  output logic         room,
  output logic         head_valid,
  output logic [2:0]   head_tag,
  output logic         ld_valid,
  input  logic         ld_ready,
  output logic [127:0] ld_data
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // Entries from the read pointer on are complete, count_q of them, and the entry at
  // the write pointer is being assembled. The write pointer does not move on a pop,
  // so the byte writes never wait for ld_ready.
  logic [127:0]          entry [DEPTH];
  logic [2:0]            tag [DEPTH];
  logic [DEPTH-1:0]      read_select;
  logic [DEPTH-1:0]      write_select;
  logic [DEPTH-1:0]      next_select;
  logic [DEPTH-1:0]      after_select;
  logic [COUNT_BITS-1:0] count_q;
  logic [COUNT_BITS-1:0] count_next;
  logic                  valid_q;
  logic                  room_q;
  logic                  pop;

  assign pop = valid_q && ld_ready;
  assign count_next = count_q - {{(COUNT_BITS-1){1'b0}}, pop} + {{(COUNT_BITS-2){1'b0}}, complete_count};
  assign next_select = {write_select[DEPTH-2:0], write_select[DEPTH-1]};
  assign after_select = {next_select[DEPTH-2:0], next_select[DEPTH-1]};

  // Byte writes at the write pointer or the entry after it
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      for (int b = 0; b < 16; b++) begin
        if (write_enable[b] && (write_next[b] ? next_select[e] : write_select[e])) begin
          entry[e][8*b +: 8] <= write_data[8*b +: 8];
        end
      end

      if (complete_count != 2'd0 && write_select[e]) begin
        tag[e] <= complete_tag;
      end
      if (complete_count == 2'd2 && next_select[e]) begin
        tag[e] <= complete_tag;
      end
    end
  end

  // One-hot pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_select <= DEPTH'(1);
      write_select <= DEPTH'(1);
      count_q <= '0;
      valid_q <= 1'b0;
      room_q <= 1'b0;
    end else begin
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      if (complete_count == 2'd1) begin
        write_select <= next_select;
      end else if (complete_count == 2'd2) begin
        write_select <= after_select;
      end
      count_q <= count_next;
      valid_q <= count_next != '0;
      room_q <= count_next <= COUNT_BITS'(DEPTH - 2);
    end
  end

  // Head of the ring
  always_comb begin
    ld_data = '0;
    head_tag = '0;
    for (int e = 0; e < DEPTH; e++) begin
      ld_data = ld_data | ({128{read_select[e]}} & entry[e]);
      head_tag = head_tag | ({3{read_select[e]}} & tag[e]);
    end
  end

  assign room = room_q;
  assign head_valid = valid_q;
  assign ld_valid = valid_q && rst_n;

  // Writes stay inside the buffer
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (complete_count == 2'd0 || room_q);
    end
  end

endmodule
