// Reset synchroniser, asserted at once and released after two clock edges

module vmu_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic reset_meta;
  logic reset_q;

  // These two flops are not scanned, so they may take the reset asynchronously.
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      reset_meta <= 1'b0;
      reset_q <= 1'b0;
    end else begin
      reset_meta <= 1'b1;
      reset_q <= reset_meta;
    end
  end

  // Scan controls the reset directly in test mode
  assign rst_n_out = test_mode ? rst_n_in : reset_q;

endmodule
