// Four elements of an aligned group from the lane heads, zero-extended and cut to WIDTH bits. The group comes as
// its first lane, one-hot, and the low two bits of its number.
module vmu_element_pick #(
  parameter int WIDTH = 39
) (
  input  logic [4*256-1:0]   lane_entry,
  input  logic [3:0]         lane_pointer,
  input  logic [1:0]         size,
  input  logic [3:0]         first_lane,
  input  logic [1:0]         position,
  output logic [4*WIDTH-1:0] element
);

  logic [3:0]   second_lane;
  logic [7:0]   first_select;
  logic [7:0]   second_select;
  logic [127:0] word_first;
  logic [127:0] word_second;
  logic [31:0]  bytes;
  logic [63:0]  halves;

  // Second lane of an eight-byte group
  assign second_lane = position[0] ? 4'b1000 : 4'b0010;

  // Head entries of the two lanes, one-hot over the eight entries. Each entry is
  // picked by its lane's bit and its own read pointer, so the pointers do not pass
  // through a lane mux first.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      first_select[2*lane] = first_lane[lane] & ~lane_pointer[lane];
      first_select[2*lane + 1] = first_lane[lane] & lane_pointer[lane];
      second_select[2*lane] = second_lane[lane] & ~lane_pointer[lane];
      second_select[2*lane + 1] = second_lane[lane] & lane_pointer[lane];
    end
    word_first = '0;
    word_second = '0;
    for (int k = 0; k < 8; k++) begin
      word_first = word_first | ({128{first_select[k]}} & lane_entry[128*k +: 128]);
      word_second = word_second | ({128{second_select[k]}} & lane_entry[128*k +: 128]);
    end
  end

  assign bytes = word_first[32*position +: 32];
  assign halves = word_first[64*position[0] +: 64];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic [63:0] value;

      value = '0;
      case (size)
        2'd0: value[7:0] = bytes[8*j +: 8];
        2'd1: value[15:0] = halves[16*j +: 16];
        2'd2: value[31:0] = word_first[32*j +: 32];
        default: begin
          if (j < 2) begin
            value = word_first[64*j +: 64];
          end else begin
            value = word_second[64*(j-2) +: 64];
          end
        end
      endcase
      element[WIDTH*j +: WIDTH] = value[WIDTH-1:0];
    end
  end

endmodule
