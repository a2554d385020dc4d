// Load alignment of one bank. A slice read from the data macro, or refill
// data held raw in a queue entry, is rotated so that response byte p is slice
// byte (p + rotate) mod 16. Macro reads have priority, and raw data waits in
// its own register for a free cycle.
module vmu_bank_align
  import vmu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Macro read result
  input  logic                  stage_valid,
  input  logic [QIDX_BITS-1:0]  stage_idx,
  input  logic [3:0]            stage_rotate,
  input  logic [127:0]          stage_data,

  // Raw refill data from the queue
  input  logic                  raw_load,
  input  logic [QIDX_BITS-1:0]  raw_idx,
  input  logic [3:0]            raw_rotate,
  input  logic [127:0]          raw_data,
  output logic                  raw_busy,

  // Aligned slice
  output logic                  align_valid,
  output logic [QIDX_BITS-1:0]  align_idx,
  output logic [127:0]          align_data
);

  logic                 held_valid;
  logic [QIDX_BITS-1:0] held_idx;
  logic [3:0]           held_rotate;
  logic [127:0]         held_data;

  always_ff @(posedge clk) begin
    if (!rst_n)
      held_valid <= 1'b0;
    else if (raw_load)
      held_valid <= 1'b1;
    else if (!stage_valid)
      held_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (raw_load) begin
      held_idx <= raw_idx;
      held_rotate <= raw_rotate;
      held_data <= raw_data;
    end
  end

  assign raw_busy = held_valid;

  // Source select
  logic [3:0]   rotate;
  logic [127:0] source;

  assign align_valid = stage_valid || held_valid;
  assign align_idx = stage_valid ? stage_idx : held_idx;
  assign rotate = stage_valid ? stage_rotate : held_rotate;
  assign source = stage_valid ? stage_data : held_data;

  // Byte rotate
  logic [127:0] by_one;
  logic [127:0] by_two;
  logic [127:0] by_four;

  assign by_one = rotate[0] ? {source[7:0], source[127:8]} : source;
  assign by_two = rotate[1] ? {by_one[15:0], by_one[127:16]} : by_one;
  assign by_four = rotate[2] ? {by_two[31:0], by_two[127:32]} : by_two;
  assign align_data = rotate[3] ? {by_four[63:0], by_four[127:64]} : by_four;

  always_ff @(posedge clk) begin
    if (rst_n)
      assert (!(raw_load && held_valid));
  end

endmodule
