// Element addresses and store data of a strided or indexed group. The four adders
// are shared: a strided group adds multiples of the stride to the running group
// base, and an indexed group adds the indices picked from the lane heads.
module vmu_index (
  input  logic             clk,
  input  logic             indexed,
  input  logic             first,
  input  logic [1:0]       size,
  input  logic [6:0]       group,
  input  logic [38:0]      base,
  input  logic [38:0]      stride,
  input  logic [4*128-1:0] lane_head,
  input  logic [4*128-1:0] lane_second,
  output logic [4*39-1:0]  address,
  output logic [4*64-1:0]  data,
  output logic [38:0]      base_next
);

  // Elements from the lane heads
  logic [4*64-1:0] head_element;
  logic [4*64-1:0] second_element;

  vmu_element_pick u_pick_head (
    .lane_word (lane_head),
    .size      (size),
    .group     (group[3:0]),
    .element   (head_element)
  );

  vmu_element_pick u_pick_second (
    .lane_word (lane_second),
    .size      (size),
    .group     (group[3:0]),
    .element   (second_element)
  );

  // An indexed store has its index beat ahead of its data beat
  assign data = indexed ? second_element : head_element;

  // Stride multiples. 3s is registered for every group after the first, which forms
  // element 3 through a carry-save step ahead of its adder instead.
  logic [38:0] stride_twice;
  logic [38:0] stride_three_q;
  logic [38:0] save_sum;
  logic [38:0] save_carry;
  logic [38:0] left [4];
  logic [38:0] right [4];

  assign stride_twice = {stride[37:0], 1'b0};
  assign base_next = base + {stride[36:0], 2'd0};
  assign save_sum = base ^ stride ^ stride_twice;
  assign save_carry = {(base[37:0] & stride[37:0]) | (base[37:0] & stride_twice[37:0]) | (stride[37:0] & stride_twice[37:0]), 1'b0};

  always_ff @(posedge clk) begin
    stride_three_q <= stride + stride_twice;
  end

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      left[j] = base;
    end
    left[3] = (first && !indexed) ? save_sum : base;

    if (indexed) begin
      for (int j = 0; j < 4; j++) begin
        right[j] = head_element[64*j +: 39];
      end
    end else begin
      right[0] = '0;
      right[1] = stride;
      right[2] = stride_twice;
      right[3] = first ? save_carry : stride_three_q;
    end
  end

  // Element addresses
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      address[39*j +: 39] = left[j] + right[j];
    end
  end

endmodule
