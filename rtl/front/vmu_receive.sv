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

  logic [127:0] data_q [2];
  logic [1:0]   status_q [2];
  logic [1:0]   count_q;
  logic [1:0]   slot;

  assign slot = count_q - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (push && slot == 2'd0) begin
      data_q[0] <= push_data;
      status_q[0] <= push_status;
    end else if (pop) begin
      data_q[0] <= data_q[1];
      status_q[0] <= status_q[1];
    end

    if (push && slot == 2'd1) begin
      data_q[1] <= push_data;
      status_q[1] <= push_status;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= 2'd0;
    end else begin
      count_q <= slot + {1'b0, push};
    end
  end

  assign count = count_q;
  assign head_data = data_q[0];
  assign head_status = status_q[0];

  // Overflow and underflow
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(pop && count_q == 2'd0));
      assert (!(push && slot == 2'd2));
    end
  end

endmodule
