// Length of the front's reset, in samples at the rising edges of clk

module reset_length (
  input logic clk,
  input logic rst_n,
  input logic test_mode
);

  logic core_rst_n;
  logic front_rst_n;

  vmu_reset_sync u_core_reset (.clk(clk), .rst_n_in(rst_n), .test_mode(test_mode), .rst_n_out(core_rst_n));
  vmu_reset_copy u_front_reset (.clk(clk), .rst_n_in(core_rst_n), .rst_n_out(front_rst_n));

  // A flop that takes front_rst_n synchronously sees its value from the
  // step before the edge. The samples start low, as in a power-up reset.
  reg clk_before = 1'b1;
  reg front_before = 1'b0;
  reg sample_older = 1'b0;
  reg sample_last = 1'b0;
  wire rising = !clk_before && clk;

  always @($global_clock) begin
    clk_before <= clk;
    front_before <= front_rst_n;
    if (rising) begin
      sample_older <= sample_last;
      sample_last <= front_before;
    end
  end

`ifdef FUNCTIONAL
  always @* assume (!test_mode);
`else
  always @* assume (test_mode);
`endif

  // A reset that starts at one edge is still seen at the next
  always @* begin
    if (rising && sample_older && !sample_last)
      assert (!front_before);
  end

endmodule
