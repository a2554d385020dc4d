// Four elements of an aligned group from the lane words, zero-extended
module vmu_element_pick (
  input  logic [4*128-1:0] lane_word,
  input  logic [1:0]       size,
  input  logic [3:0]       group,
  output logic [4*64-1:0]  element
);

  logic [127:0] word_byte;
  logic [127:0] word_half;
  logic [127:0] word_single;
  logic [127:0] word_low;
  logic [127:0] word_high;

  // Lane of the group's chunk for each size
  assign word_byte = lane_word[group[3:2]*128 +: 128];
  assign word_half = lane_word[group[2:1]*128 +: 128];
  assign word_single = lane_word[group[1:0]*128 +: 128];
  assign word_low = lane_word[{group[0], 1'b0}*128 +: 128];
  assign word_high = lane_word[{group[0], 1'b1}*128 +: 128];

  always_comb begin
    element = '0;
    for (int j = 0; j < 4; j++) begin
      case (size)
        2'd0: element[64*j +: 8] = word_byte[8*(4*group[1:0] + j) +: 8];
        2'd1: element[64*j +: 16] = word_half[16*(4*group[0] + j) +: 16];
        2'd2: element[64*j +: 32] = word_single[32*j +: 32];
        default: begin
          if (j < 2) begin
            element[64*j +: 64] = word_low[64*j +: 64];
          end else begin
            element[64*j +: 64] = word_high[64*(j-2) +: 64];
          end
        end
      endcase
    end
  end

endmodule
