// Load beats for one lane, assembled in place and sent in order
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

  // Entries below count_q are complete, and entry count_q is being assembled.
  logic [127:0]          entry [DEPTH];
  logic [2:0]            tag [DEPTH];
  logic [127:0]          shifted [DEPTH];
  logic [2:0]            shifted_tag [DEPTH];
  logic [COUNT_BITS-1:0] count_q;
  logic [COUNT_BITS-1:0] tail;
  logic [COUNT_BITS-1:0] count_next;
  logic                  valid_q;
  logic                  room_q;
  logic                  pop;

  assign pop = valid_q && ld_ready;
  assign tail = count_q - {{(COUNT_BITS-1){1'b0}}, pop};
  assign count_next = tail + {{(COUNT_BITS-2){1'b0}}, complete_count};

  // Shift on pop
  for (genvar e = 0; e < DEPTH; e++) begin : g_shift
    if (e + 1 < DEPTH) begin : g_inner
      assign shifted[e] = pop ? entry[e + 1] : entry[e];
      assign shifted_tag[e] = pop ? tag[e + 1] : tag[e];
    end else begin : g_top
      assign shifted[e] = entry[e];
      assign shifted_tag[e] = tag[e];
    end
  end

  // Byte writes at the tail or the entry after it
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      for (int b = 0; b < 16; b++) begin
        if (write_enable[b] && (tail + {{(COUNT_BITS-1){1'b0}}, write_next[b]}) == e[COUNT_BITS-1:0]) begin
          entry[e][8*b +: 8] <= write_data[8*b +: 8];
        end else begin
          entry[e][8*b +: 8] <= shifted[e][8*b +: 8];
        end
      end

      if (complete_count != 2'd0 && tail == e[COUNT_BITS-1:0]) begin
        tag[e] <= complete_tag;
      end else if (complete_count == 2'd2 && tail + 1'b1 == e[COUNT_BITS-1:0]) begin
        tag[e] <= complete_tag;
      end else begin
        tag[e] <= shifted_tag[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
      valid_q <= 1'b0;
      room_q <= 1'b0;
    end else begin
      count_q <= count_next;
      valid_q <= count_next != '0;
      room_q <= count_next <= COUNT_BITS'(DEPTH - 2);
    end
  end

  assign room = room_q;
  assign head_valid = valid_q;
  assign head_tag = tag[0];
  assign ld_valid = valid_q && rst_n;
  assign ld_data = entry[0];

  // Writes stay inside the buffer
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (complete_count == 2'd0 || room_q);
    end
  end

endmodule
