// Behavioural model of the fakeram7_64x256 macro for simulation

module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] memory [0:63];
  logic [255:0] stuck_mask;

  // Stuck-at-0 read bit set by the testbench through vmu_ram_fault_pkg
  assign stuck_mask = (vmu_ram_fault_pkg::tlb_stuck_bit >= 0) ? 256'd1 << vmu_ram_fault_pkg::tlb_stuck_bit : 256'd0;

  // A write leaves rd_out as it was, unlike the kit model, which also reads.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= memory[addr_in] & ~stuck_mask;
      end
    end
  end

endmodule
