// Index pipeline for indexed commands. Stage one picks the four indices (and for a
// store the four data elements) of the next aligned element group from the lane
// buffers, stage two adds the base, and the issue stage takes the finished group.
// The pipeline runs to the command's last group even after a fault, so every index
// and data beat of the command is consumed.
module vmu_index (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic [38:0]      base,
  input  logic [1:0]       size,
  input  logic [9:0]       vl,
  input  logic             store,
  input  logic [4*128-1:0] lane_head,
  input  logic [4*128-1:0] lane_second,
  input  logic [7:0]       lane_count,
  output logic [7:0]       lane_pop,
  output logic             w_valid,
  output logic [6:0]       w_group,
  output logic [4*39-1:0]  w_address,
  output logic [3:0]       w_misaligned,
  output logic [4*64-1:0]  w_data,
  output logic [3:0]       w_exists,
  output logic             w_last,
  input  logic             w_take
);

  logic [6:0]      fetch_group;
  logic            fetch_active;

  logic            pick_valid;
  logic [6:0]      pick_group;
  logic [4*39-1:0] pick_index;
  logic [4*64-1:0] pick_data;
  logic [3:0]      pick_exists;
  logic            pick_last;

  logic [4*64-1:0] index_element;
  logic [4*64-1:0] data_element;
  logic [8:0]      first_element;
  logic [3:0]      exists;
  logic            last;
  logic [1:0]      lane_low;
  logic [1:0]      lane_high;
  logic            two_chunks;
  logic [1:0]      need;
  logic            available;
  logic            pop_low;
  logic            fetch;
  logic            pick_move;
  logic [2:0]      size_mask;

  assign size_mask = 3'((4'd1 << size) - 4'd1);

  // Next group to fetch
  assign first_element = {fetch_group, 2'b00};
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      exists[j] = (first_element + 9'(j)) < vl;
    end
  end
  assign last = ({1'b0, fetch_group} + 8'd1) * 4 >= vl;

  // Lanes holding the group
  always_comb begin
    case (size)
      2'd0: lane_low = fetch_group[3:2];
      2'd1: lane_low = fetch_group[2:1];
      2'd2: lane_low = fetch_group[1:0];
      default: lane_low = {fetch_group[0], 1'b0};
    endcase
  end
  assign lane_high = {fetch_group[0], 1'b1};
  assign two_chunks = size == 2'd3 && exists[2];
  assign need = store ? 2'd2 : 2'd1;

  assign available = lane_count[2*lane_low +: 2] >= need && (!two_chunks || lane_count[2*lane_high +: 2] >= need);

  // A chunk is released with the group that holds its last element
  assign pop_low = size[1] || (size == 2'd1 && fetch_group[0]) || (size == 2'd0 && fetch_group[1:0] == 2'd3) || last;

  assign pick_move = pick_valid && (!w_valid || w_take);
  assign fetch = fetch_active && available && (!pick_valid || pick_move);

  always_comb begin
    lane_pop = '0;
    if (fetch && pop_low) begin
      lane_pop[2*lane_low +: 2] = need;
    end
    if (fetch && two_chunks) begin
      lane_pop[2*lane_high +: 2] = need;
    end
  end

  vmu_element_pick u_pick_index (
    .lane_word (lane_head),
    .size      (size),
    .group     (fetch_group[3:0]),
    .element   (index_element)
  );

  vmu_element_pick u_pick_data (
    .lane_word (lane_second),
    .size      (size),
    .group     (fetch_group[3:0]),
    .element   (data_element)
  );

  // Fetch state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_active <= 1'b0;
      fetch_group <= '0;
    end else if (start) begin
      fetch_active <= 1'b1;
      fetch_group <= '0;
    end else if (fetch) begin
      fetch_group <= fetch_group + 7'd1;
      if (last) begin
        fetch_active <= 1'b0;
      end
    end
  end

  // Picked indices
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else if (fetch) begin
      pick_valid <= 1'b1;
    end else if (pick_move) begin
      pick_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      pick_group <= fetch_group;
      for (int j = 0; j < 4; j++) begin
        pick_index[39*j +: 39] <= index_element[64*j +: 39];
      end
      pick_data <= data_element;
      pick_exists <= exists;
      pick_last <= last;
    end
  end

  // Element addresses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid <= 1'b0;
    end else if (pick_move) begin
      w_valid <= 1'b1;
    end else if (w_take) begin
      w_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_move) begin
      w_group <= pick_group;
      w_data <= pick_data;
      w_exists <= pick_exists;
      w_last <= pick_last;
      for (int j = 0; j < 4; j++) begin
        w_address[39*j +: 39] <= base + pick_index[39*j +: 39];
        w_misaligned[j] <= ((base[2:0] + pick_index[39*j +: 3]) & size_mask) != 3'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(w_take && !w_valid));
    end
  end

endmodule
