// Four elements of an aligned group from the lane words, zero-extended
module vmu_element_pick (
  input  logic [4*128-1:0] lane_word,
  input  logic [1:0]       size,
  input  logic [3:0]       group,
  output logic [4*64-1:0]  element
);

  logic [1:0]   lane_first;
  logic [127:0] word_first;
  logic [127:0] word_second;
  logic [31:0]  bytes;
  logic [63:0]  halves;

  // Lane of the group's first chunk, and the next lane for eight-byte groups
  always_comb begin
    case (size)
      2'd0: lane_first = group[3:2];
      2'd1: lane_first = group[2:1];
      2'd2: lane_first = group[1:0];
      default: lane_first = {group[0], 1'b0};
    endcase
  end

  assign word_first = lane_word[lane_first*128 +: 128];
  assign word_second = lane_word[{group[0], 1'b1}*128 +: 128];
  assign bytes = word_first[32*group[1:0] +: 32];
  assign halves = word_first[64*group[0] +: 64];

  always_comb begin
    element = '0;
    for (int j = 0; j < 4; j++) begin
      case (size)
        2'd0: element[64*j +: 8] = bytes[8*j +: 8];
        2'd1: element[64*j +: 16] = halves[16*j +: 16];
        2'd2: element[64*j +: 32] = word_first[32*j +: 32];
        default: begin
          if (j < 2) begin
            element[64*j +: 64] = word_first[64*j +: 64];
          end else begin
            element[64*j +: 64] = word_second[64*(j-2) +: 64];
          end
        end
      endcase
    end
  end

endmodule
