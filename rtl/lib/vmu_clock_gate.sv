// Integrated clock gate

module vmu_clock_gate (
  input  logic CLK,
  input  logic EN,
  input  logic SE,
  output logic GCLK
);

  ICGx1_ASAP7_75t_R u_cell (
    .CLK  (CLK),
    .ENA  (EN),
    .SE   (SE),
    .GCLK (GCLK)
  );

endmodule
