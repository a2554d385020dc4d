// Local copy of a synchronised reset, asserted with it and released one edge later

module vmu_reset_copy (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  // keep stops synthesis from merging the copies
  (* keep *) always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      rst_n_out <= 1'b0;
    end else begin
      rst_n_out <= 1'b1;
    end
  end

endmodule
