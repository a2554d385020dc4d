// Store data and index beats from one lane, in a two-entry ring
module vmu_lane_in (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         st_valid,
  output logic         st_ready,
  input  logic [127:0] st_data,
  input  logic [1:0]   pop_count,
  output logic [1:0]   count,
  output logic [255:0] entry_data,
  output logic         read_pointer
);

  // Entries do not move, so a pop only turns the read pointer. This keeps the
  // AGU's issue decision, which waits for req_ready, off the entry data. Both
  // entries leave as they are, and the AGU folds the pointer into its own selects.
  logic [127:0] entry [2];
  logic [1:0]   count_q;
  logic [1:0]   count_next;
  logic         read_q;
  logic         write_pointer;
  logic         ready_q;
  logic         push;

  // The pops come late from the AGU's issue decision, so the room for each pop
  // count is formed first and the pops only pick one.
  logic [2:0] count_pushed;
  logic       room_next;

  assign push = st_valid && ready_q;
  assign count_next = count_q - pop_count + {1'b0, push};
  assign count_pushed = {1'b0, count_q} + {2'd0, push};

  always_comb begin
    case (pop_count)
      2'd0: room_next = count_pushed < 3'd2;
      2'd1: room_next = count_pushed < 3'd3;
      default: room_next = 1'b1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= st_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= 2'd0;
      ready_q <= 1'b0;
      read_q <= 1'b0;
      write_pointer <= 1'b0;
    end else begin
      count_q <= count_next;
      ready_q <= room_next;
      read_q <= read_q ^ pop_count[0];
      if (push) begin
        write_pointer <= !write_pointer;
      end
    end
  end

  assign st_ready = ready_q && rst_n;
  assign count = count_q;
  assign entry_data = {entry[1], entry[0]};
  assign read_pointer = read_q;

  // Pops never exceed the beats held
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (pop_count <= count_q);
    end
  end

endmodule
