// Store data and index beats from one lane
module vmu_lane_in #(
  parameter int DEPTH = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         st_valid,
  output logic         st_ready,
  input  logic [127:0] st_data,
  input  logic [1:0]   pop_count,
  output logic [1:0]   count,
  output logic [127:0] head_data,
  output logic [127:0] second_data
);

  logic [127:0] entry [DEPTH];
  logic [127:0] shifted [DEPTH];
  logic [1:0]   count_q;
  logic [1:0]   count_after_pop;
  logic [1:0]   count_next;
  logic         ready_q;
  logic         push;

  assign push = st_valid && ready_q;
  assign count_after_pop = count_q - pop_count;
  assign count_next = count_after_pop + {1'b0, push};

  // Shift out popped beats
  for (genvar e = 0; e < DEPTH; e++) begin : g_shift
    if (e + 2 < DEPTH) begin : g_two
      assign shifted[e] = (pop_count == 2'd2) ? entry[e + 2] : ((pop_count == 2'd1) ? entry[e + 1] : entry[e]);
    end else if (e + 1 < DEPTH) begin : g_one
      assign shifted[e] = (pop_count == 2'd1) ? entry[e + 1] : entry[e];
    end else begin : g_last
      assign shifted[e] = entry[e];
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (push && count_after_pop == e[1:0]) begin
        entry[e] <= st_data;
      end else begin
        entry[e] <= shifted[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= 2'd0;
      ready_q <= 1'b0;
    end else begin
      count_q <= count_next;
      ready_q <= count_next < DEPTH[1:0];
    end
  end

  assign st_ready = ready_q && rst_n;
  assign count = count_q;
  assign head_data = entry[0];
  assign second_data = entry[1];

  // Pops never exceed the beats held
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (pop_count <= count_q);
    end
  end

endmodule
