// Two-entry receive buffer for one bank's responses
module vmu_receive (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         push,
  input  logic [127:0] push_data,
  input  logic [1:0]   push_status,
  input  logic         pop,
  output logic [1:0]   count,
  output logic [127:0] head_data,
  output logic [1:0]   head_status
);

  // Entries do not move, so a pop only turns the read pointer
  logic [127:0] data_q [2];
  logic [1:0]   status_q [2];
  logic [1:0]   count_q;
  logic         read_pointer;
  logic         write_pointer;

  always_ff @(posedge clk) begin
    if (push) begin
      data_q[write_pointer] <= push_data;
      status_q[write_pointer] <= push_status;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= 2'd0;
      read_pointer <= 1'b0;
      write_pointer <= 1'b0;
    end else begin
      count_q <= count_q - {1'b0, pop} + {1'b0, push};
      if (pop) begin
        read_pointer <= !read_pointer;
      end
      if (push) begin
        write_pointer <= !write_pointer;
      end
    end
  end

  assign count = count_q;
  assign head_data = read_pointer ? data_q[1] : data_q[0];
  assign head_status = read_pointer ? status_q[1] : status_q[0];

  // Overflow and underflow
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(pop && count_q == 2'd0));
      assert (!(push && count_q == 2'd2 && !pop));
    end
  end

endmodule
