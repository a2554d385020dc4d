// Element addresses of a group. The four adders are shared: a strided or
// unit-stride group adds multiples of the stride to the running group base, and
// an indexed group adds the indices registered from the lane heads.
module vmu_index (
  input  logic             clk,
  input  logic             indexed,
  input  logic [1:0]       size,
  input  logic [3:0]       index_first,
  input  logic [1:0]       index_position,
  input  logic             index_load,
  input  logic [38:0]      base,
  input  logic [38:0]      stride,
  input  logic [4*256-1:0] lane_entry,
  input  logic [3:0]       lane_pointer,
  output logic [4*39-1:0]  address,
  output logic [4*6-1:0]   head_low,
  output logic [38:0]      base_next
);

  // Indices from the lane heads, only as wide as an address
  logic [4*39-1:0] head_index;
  logic [4*39-1:0] index_q;

  vmu_element_pick #(
    .WIDTH (39)
  ) u_pick (
    .lane_entry   (lane_entry),
    .lane_pointer (lane_pointer),
    .size         (size),
    .first_lane   (index_first),
    .position     (index_position),
    .element      (head_index)
  );

  always_ff @(posedge clk) begin
    if (index_load) begin
      index_q <= head_index;
    end
  end

  // The low six bits of the indices that index_load takes, for the AGU's registered element offsets
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      head_low[6*j +: 6] = head_index[39*j +: 6];
    end
  end

  // Stride multiples. Element 3 adds base, s and 2s through a carry-save step
  // ahead of its adder, so 3s needs no adder of its own.
  logic [38:0] stride_twice;
  logic [38:0] save_sum;
  logic [38:0] save_carry;
  logic [38:0] left [4];
  logic [38:0] right [4];

  assign stride_twice = {stride[37:0], 1'b0};
  assign base_next = base + {stride[36:0], 2'd0};
  assign save_sum = base ^ stride ^ stride_twice;
  assign save_carry = {(base[37:0] & stride[37:0]) | (base[37:0] & stride_twice[37:0]) | (stride[37:0] & stride_twice[37:0]), 1'b0};

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      left[j] = base;
    end
    left[3] = indexed ? base : save_sum;

    if (indexed) begin
      for (int j = 0; j < 4; j++) begin
        right[j] = index_q[39*j +: 39];
      end
    end else begin
      right[0] = '0;
      right[1] = stride;
      right[2] = stride_twice;
      right[3] = save_carry;
    end
  end

  // Element addresses
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      address[39*j +: 39] = left[j] + right[j];
    end
  end

endmodule
