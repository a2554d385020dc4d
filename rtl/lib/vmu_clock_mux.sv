// Static clock select

module vmu_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic sel,
  output logic clk_out
);

  // The kit has no clock mux cell. A plain mux is enough because sel only
  // changes during test set-up with both clocks stopped.
  assign clk_out = sel ? clk1 : clk0;

endmodule
