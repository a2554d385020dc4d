// Four elements of an aligned group from the lane heads, zero-extended and cut to WIDTH bits
module vmu_element_pick #(
  parameter int WIDTH = 39
) (
  input  logic [4*256-1:0]   lane_entry,
  input  logic [3:0]         lane_pointer,
  input  logic [1:0]         size,
  input  logic [3:0]         group,
  output logic [4*WIDTH-1:0] element
);

  logic [1:0]   lane_first;
  logic [1:0]   lane_second;
  logic [7:0]   first_select;
  logic [7:0]   second_select;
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

  // Head entries of the two lanes, one-hot over the eight entries
  assign lane_second = {group[0], 1'b1};

  // Each entry is picked by its lane's compare and its own read pointer, so the
  // pointers do not pass through a lane mux first.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      first_select[2*lane] = (lane_first == 2'(lane)) & ~lane_pointer[lane];
      first_select[2*lane + 1] = (lane_first == 2'(lane)) & lane_pointer[lane];
      second_select[2*lane] = (lane_second == 2'(lane)) & ~lane_pointer[lane];
      second_select[2*lane + 1] = (lane_second == 2'(lane)) & lane_pointer[lane];
    end
    word_first = '0;
    word_second = '0;
    for (int k = 0; k < 8; k++) begin
      word_first = word_first | ({128{first_select[k]}} & lane_entry[128*k +: 128]);
      word_second = word_second | ({128{second_select[k]}} & lane_entry[128*k +: 128]);
    end
  end

  assign bytes = word_first[32*group[1:0] +: 32];
  assign halves = word_first[64*group[0] +: 64];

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
