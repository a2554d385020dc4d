// Bank to lane byte crossbar, one-hot bank select per byte
module vmu_crossbar (
  input  logic [4*128-1:0] bank_data,
  input  logic [4*64-1:0]  byte_source,
  output logic [4*128-1:0] lane_data
);

  always_comb begin
    lane_data = '0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int b = 0; b < 16; b++) begin
        for (int bank = 0; bank < 4; bank++) begin
          if (byte_source[lane*64 + b*4 + bank]) begin
            lane_data[lane*128 + 8*b +: 8] = lane_data[lane*128 + 8*b +: 8] | bank_data[bank*128 + 8*b +: 8];
          end
        end
      end
    end
  end

endmodule
