// Address generation and request issue. A command is worked through in aligned
// groups of four slots, which are four 16-byte slices for unit-stride and four
// elements for strided and indexed commands. Each cycle the remaining slots of the
// group are issued in order, at most one per bank, stopping at the first slot whose
// bank is taken this cycle or not ready, and every issue cycle writes one return record.
// A store issues one slot per cycle, the rate at which write-through drains, so its
// data comes through one rotator shared by the four banks. A unit-stride command
// runs as a stride of 16 bytes, so its slice addresses come from the element adders.
module vmu_agu (
  input  logic             clk,
  input  logic             rst_n,

  // Command start
  input  logic             start_valid,
  output logic             start_take,
  input  logic [1:0]       start_op,
  input  logic [1:0]       start_mode,
  input  logic [1:0]       start_size,
  input  logic [38:0]      start_base,
  input  logic [38:0]      start_stride,
  input  logic [9:0]       start_vl,
  input  logic             start_illegal,
  input  logic [2:0]       start_slot,

  // Store data and index lanes
  input  logic [4*256-1:0] lane_entry,
  input  logic [3:0]       lane_pointer,
  input  logic [7:0]       lane_count,
  output logic [7:0]       lane_pop,

  // Return records
  input  logic             record_room,
  output logic             record_push,
  output logic [2:0]       record_slot,
  output logic             record_store,
  output logic             record_unit,
  output logic [1:0]       record_size,
  output logic [3:0]       record_offset,
  output logic             record_group_end,
  output logic             record_last,
  output logic [3:0]       record_valid,
  output logic [3:0]       record_local,
  output logic [7:0]       record_bank,
  output logic [3:0]       record_complete,
  output logic [2:0]       store_issued,

  // Bank requests
  output logic [3:0]       req_valid,
  input  logic [3:0]       req_ready,
  output logic [3:0]       req_store,
  output logic [4*27-1:0]  req_vtag,
  output logic [4*6-1:0]   req_set,
  output logic [4*16-1:0]  req_mask,
  output logic [4*4-1:0]   req_rotate,
  output logic [4*128-1:0] req_wdata
);

  import vmu_pkg::*;

  // Slices of a unit-stride group: present, lanes with store data, last group
  function automatic logic [8:0] unit_group(logic [6:0] group, logic [3:0] offset, logic [9:0] length);
    logic [10:0] last_byte;
    logic [8:0]  result;
    last_byte = {7'd0, offset} + {1'b0, length};
    for (int j = 0; j < 4; j++) begin
      result[j] = {group, 2'(j), 4'd0} < {2'd0, last_byte};
      result[4 + j] = {group, 6'd0} + 13'(16 * j) < {3'd0, length};
    end
    result[8] = {1'b0, group, 6'd0} + 14'd64 >= {3'd0, last_byte};
    return result;
  endfunction

  // Slices of the first unit-stride group. Only the low six bits of the length
  // are added to the offset, and any longer vector fills the group.
  function automatic logic [8:0] first_group(logic [3:0] offset, logic [9:0] length);
    logic        long_vector;
    logic [6:0]  low_end;
    logic [8:0]  result;
    long_vector = |length[9:6];
    low_end = {1'b0, length[5:0]} + {3'd0, offset};
    for (int j = 0; j < 4; j++) begin
      result[j] = long_vector | (low_end > 7'(16 * j));
      result[4 + j] = long_vector | (length[5:0] > 6'(16 * j));
    end
    result[8] = (~long_vector & (low_end <= 7'd64)) | (length == 10'd64 && offset == 4'd0);
    return result;
  endfunction

  // Elements of a strided group: present, last group
  function automatic logic [4:0] strided_group(logic [6:0] group, logic [9:0] vl);
    logic [4:0] result;
    for (int j = 0; j < 4; j++) begin
      result[j] = {1'b0, group, 2'(j)} < vl;
    end
    result[4] = ({1'b0, group} + 8'd1) * 4 >= {1'b0, vl};
    return result;
  endfunction

  // Current command
  logic         cur_valid;
  logic [2:0]   cur_slot;
  logic         cur_store;
  logic [1:0]   cur_mode;
  logic [1:0]   cur_size;
  logic [3:0]   cur_offset;
  logic [38:0]  cur_address;
  logic [38:0]  cur_stride;
  logic [9:0]   cur_vl;
  logic         cur_illegal;
  logic [6:0]   cur_group;
  logic [6:0]   cur_group_next;
  logic [3:0]   cur_issued;
  logic         cur_drain;
  logic         cur_first;
  logic [127:0] cur_saved;

  // Group controls, registered so that issue starts from flip-flops after the
  // first group
  logic [3:0]   unit_exists_q;
  logic [3:0]   unit_needed_q;
  logic         unit_last_q;
  logic         unit_local_q;
  logic [3:0]   strided_exists_q;
  logic         strided_last_q;

  // Issue state
  logic [3:0]   req_valid_q;
  logic [3:0]   req_free;
  logic         store_hold;
  logic [3:0]   pending;
  (* keep *) logic [3:0] issue;
  logic         go;
  (* keep *) logic local_issue;
  (* keep *) logic group_done;
  logic         need_drain;
  logic         drain_step;
  logic         cur_finish;
  logic         advance;
  logic         consume;
  logic         start_load;

  logic         unit_mode;
  logic         strided_mode;
  logic         indexed_mode;
  logic [9:0]   length;
  logic [3:0]   size_bytes;
  logic [2:0]   size_mask;
  logic [15:0]  element_bytes;

  assign size_bytes = 4'd1 << cur_size;
  assign size_mask = 3'(size_bytes - 4'd1);
  assign element_bytes = 16'((17'd1 << size_bytes) - 17'd1);

  // First group
  // A command reaches the AGU in its acceptance cycle, late, so its first group's
  // controls are formed from the command registers in the cycle after, while
  // cur_first is set, and held in the group registers from then on.
  logic [8:0]   first_unit;
  logic [4:0]   first_strided;
  logic         first_local;
  logic [3:0]   unit_exists;
  logic [3:0]   unit_needed;
  logic         unit_last;
  logic         unit_local;
  logic [3:0]   strided_exists;
  logic         strided_last;

  assign first_unit = first_group(cur_offset, length);
  assign first_strided = strided_group(7'd0, cur_vl);
  assign first_local = (cur_offset[2:0] & size_mask) != 3'd0;
  assign unit_exists = cur_first ? first_unit[3:0] : unit_exists_q;
  assign unit_needed = cur_first ? first_unit[7:4] : unit_needed_q;
  assign unit_last = cur_first ? first_unit[8] : unit_last_q;
  assign unit_local = cur_first ? first_local : unit_local_q;
  assign strided_exists = cur_first ? first_strided[3:0] : strided_exists_q;
  assign strided_last = cur_first ? first_strided[4] : strided_last_q;

  // Unit-stride slices
  logic [10:0]  unit_end;
  logic [12:0]  slice_start [4];
  logic [12:0]  slice_left [4];
  logic [15:0]  unit_mask [4];
  logic [3:0]   unit_complete;
  logic         unit_data_ok;
  logic [8:0]   next_unit;

  assign unit_end = {7'd0, cur_offset} + {1'b0, length};
  assign next_unit = unit_group(cur_group_next, cur_offset, length);

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic [15:0] first_bytes;
      logic [15:0] last_bytes;

      slice_start[j] = {cur_group, 2'(j), 4'd0};
      slice_left[j] = {2'd0, unit_end} - slice_start[j];
      if (cur_group == 7'd0 && j == 0) begin
        first_bytes = 16'hffff << cur_offset;
      end else begin
        first_bytes = 16'hffff;
      end
      if (slice_left[j] >= 13'd16) begin
        last_bytes = 16'hffff;
      end else begin
        last_bytes = ~(16'hffff << slice_left[j][3:0]);
      end
      unit_mask[j] = first_bytes & last_bytes;

      unit_complete[j] = slice_start[j] < {3'd0, length} && (cur_offset == 4'd0 || slice_left[j] <= 13'd16);
    end
  end

  assign unit_data_ok = &(~unit_needed | {lane_count[6] | lane_count[7], lane_count[4] | lane_count[5], lane_count[2] | lane_count[3], lane_count[0] | lane_count[1]});

  // Strided and indexed elements
  logic [6:0]   element_group;
  logic [38:0]  element_address [4];
  logic [8:0]   element_index [4];
  logic [11:0]  element_position [4];
  logic [3:0]   element_rotate [4];
  logic [15:0]  element_mask [4];
  logic [3:0]   element_complete;
  logic [4*39-1:0] index_address;
  logic [38:0]  base_next;
  logic [1:0]   lane_need;
  logic [3:0]   lane_low_hit;
  logic [3:0]   lane_count_ok;
  logic [1:0]   lane_high;
  logic         two_chunks;
  logic         element_data_ok;
  logic         pop_low;
  logic [4:0]   next_strided;

  assign element_group = cur_group;
  assign next_strided = strided_group(cur_group_next, cur_vl);

  // Indices are registered a cycle ahead of their group. While a group issues, the
  // next group's indices are taken from the lane heads, which already hold them,
  // because a group that ends its lane chunk hands over to another lane.
  logic         index_hit;
  logic [3:0]   index_group;
  logic [1:0]   index_position;
  logic [3:0]   index_first;
  logic [3:0]   index_stay;
  logic [3:0]   index_move;
  logic [3:0]   lane_filled;
  logic         index_two;
  logic         index_lanes_ok;
  logic         index_load;

  function automatic logic [1:0] group_lane(logic [3:0] group, logic [1:0] size);
    case (size)
      2'd0: return group[3:2];
      2'd1: return group[2:1];
      2'd2: return group[1:0];
      default: return {group[0], 1'b0};
    endcase
  endfunction

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      lane_filled[n] = lane_count[2*n +: 2] != 2'd0;
    end
  end

  assign index_group = index_hit ? cur_group_next[3:0] : cur_group[3:0];
  assign index_two = cur_size == 2'd3 && (index_hit ? next_strided[2] : strided_exists[2]);
  assign index_lanes_ok = (|(index_first & lane_filled)) && (!index_two || lane_filled[{index_position[0], 1'b1}]);
  assign index_load = cur_valid && indexed_mode && (advance || !index_hit);

  // The group whose indices the pick reads, as its low two bits and its first lane one-hot, follows index_hit and
  // the group counters a cycle ahead. The pick's selects then start at flip-flops rather than behind index_hit, the
  // size and the lane decode (r33: index_hit to element_low, -83.7 ps at sign-off, the worst path).
  assign index_stay = (index_hit || (cur_valid && indexed_mode && index_lanes_ok)) ? cur_group_next[3:0] : cur_group[3:0];
  assign index_move = (index_hit && index_lanes_ok) ? cur_group_next[3:0] + 4'd1 : cur_group_next[3:0];

  always_ff @(posedge clk) begin
    if (!rst_n || start_take) begin
      index_position <= 2'd0;
      index_first <= 4'b0001;
    end else if (advance) begin
      index_position <= index_move[1:0];
      index_first <= 4'b0001 << group_lane(index_move, cur_size);
    end else begin
      index_position <= index_stay[1:0];
      index_first <= 4'b0001 << group_lane(index_stay, cur_size);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && cur_valid) begin
      assert (index_position == index_group[1:0]);
      assert (index_first == 4'b0001 << group_lane(index_group, cur_size));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start_take) begin
      index_hit <= 1'b0;
    end else if (advance) begin
      index_hit <= index_hit && index_lanes_ok;
    end else if (!index_hit) begin
      index_hit <= cur_valid && indexed_mode && index_lanes_ok;
    end
  end

  logic [5:0]   element_low [4];
  logic [5:0]   stride_ahead [4];
  logic [5:0]   low [4];
  logic [5:0]   ahead [4];
  logic [4*6-1:0] head_low;
  logic [5:0]   low_next [4];

  vmu_index u_index (
    .clk            (clk),
    .indexed        (indexed_mode),
    .size           (cur_size),
    .index_first    (index_first),
    .index_position (index_position),
    .index_load     (index_load),
    .base           (cur_address),
    .stride         (cur_stride),
    .lane_entry     (lane_entry),
    .lane_pointer   (lane_pointer),
    .address        (index_address),
    .head_low       (head_low),
    .base_next      (base_next)
  );

  // The low six bits of each element's address (its bank, alignment and byte lanes) are held in flip-flops, so
  // that the issue choice and the enables behind it do not wait for the address adders. For a strided group they
  // are the group base plus j strides, and cur_address plus 4 + j strides when the group advances; in the first
  // group's cycle both come from the command registers. For an indexed group they are the base plus the index, set
  // when index_load takes the indices. element_address keeps the full sums for the line address.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      low[j] = cur_first ? cur_address[5:0] + 6'(j) * cur_stride[5:0] : element_low[j];
      ahead[j] = cur_first ? 6'(4 + j) * cur_stride[5:0] : stride_ahead[j];
    end
  end

  // The adder's operand is chosen by the mode alone, and advance only selects its sum. Synthesis had shared one
  // adder behind a mux of both operands, so advance reached element_low through the adder.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      low_next[j] = cur_address[5:0] + (strided_mode ? ahead[j] : head_low[6*j +: 6]);
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      if ((advance && strided_mode) || index_load) begin
        element_low[j] <= low_next[j];
      end else if (cur_first) begin
        element_low[j] <= low[j];
      end
      if (cur_first) begin
        stride_ahead[j] <= ahead[j];
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      element_address[j] = index_address[39*j +: 39];
      element_index[j] = {element_group, 2'(j)};
      element_position[j] = {3'd0, element_index[j]} << cur_size;
      element_rotate[j] = low[j][3:0] - element_position[j][3:0];
      element_mask[j] = element_bytes << low[j][3:0];
      element_complete[j] = {1'b0, element_position[j][3:0]} + {1'b0, size_bytes} == 5'd16 || {1'b0, element_index[j]} == cur_vl - 10'd1;
    end
  end

  // Lanes that hold a strided store group
  // The lane of the current group's first chunk is held one-hot beside
  // cur_group, so the lane counts meet it in one AND-OR.
  always_ff @(posedge clk) begin
    if (!rst_n || start_take) begin
      lane_low_hit <= 4'b0001;
    end else if (advance) begin
      lane_low_hit <= 4'b0001 << group_lane(cur_group_next[3:0], cur_size);
    end
  end

  assign lane_high = {cur_group[0], 1'b1};
  assign two_chunks = cur_size == 2'd3 && strided_exists[2];
  assign lane_need = (indexed_mode && cur_store) ? 2'd2 : 2'd1;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      lane_count_ok[n] = lane_count[2*n +: 2] >= lane_need;
    end
  end

  assign element_data_ok = (|(lane_low_hit & lane_count_ok)) && (!two_chunks || lane_count_ok[lane_high]);
  assign pop_low = cur_size[1] || (cur_size == 2'd1 && cur_group[0]) || (cur_size == 2'd0 && cur_group[1:0] == 2'd3) || strided_last;

  // Slot view of the current group
  logic [3:0]   exists;
  logic [3:0]   local_fault;
  logic [1:0]   bank [4];
  logic [38:0]  address [4];
  logic [15:0]  mask [4];
  logic [3:0]   rotate [4];
  logic [3:0]   complete;
  logic         last;
  logic         data_ok;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      address[j] = element_address[j];
      if (unit_mode) begin
        mask[j] = unit_mask[j];
        rotate[j] = cur_offset;
        bank[j] = cur_address[5:4] + 2'(j);
      end else begin
        mask[j] = element_mask[j];
        rotate[j] = element_rotate[j];
        bank[j] = low[j][5:4];
      end
    end

    if (cur_illegal) begin
      exists = 4'b0001;
      local_fault = 4'b0001;
      complete = 4'b0000;
      last = 1'b1;
      data_ok = 1'b1;
    end else if (unit_mode) begin
      exists = unit_exists;
      local_fault = {3'b000, unit_local};
      complete = unit_complete;
      last = unit_last;
      data_ok = !cur_store || unit_data_ok;
    end else if (strided_mode) begin
      exists = strided_exists;
      for (int j = 0; j < 4; j++) begin
        local_fault[j] = (low[j][2:0] & size_mask) != 3'd0;
      end
      complete = element_complete;
      last = strided_last;
      data_ok = !cur_store || element_data_ok;
    end else begin
      exists = strided_exists;
      for (int j = 0; j < 4; j++) begin
        local_fault[j] = (low[j][2:0] & size_mask) != 3'd0;
      end
      complete = element_complete;
      last = strided_last;
      data_ok = element_data_ok;
    end
  end

  // Issue in slot order

  assign req_free = ~req_valid_q | req_ready;

  // The four banks share one store data register, so a store waits while another
  // bank still has to take the store in it
  assign store_hold = (req_valid_q & req_store & ~req_ready) != 4'b0000;
  assign pending = exists & ~cur_issued;
  assign go = cur_valid && !cur_drain && data_ok && record_room && (index_hit || !indexed_mode || cur_illegal);

  // The banks that each slot and the slots ahead of it need are known early, so
  // req_ready, which comes from the banks late in the cycle, meets them in one step.
  // The group's completion and a local fault's issue are formed the same way
  // from the whole group, rather than from the four issue bits, because the
  // command state, the lane pops and the command queue all wait for them.
  // Each choice has a mask of the banks that stop it, those it needs and, for a
  // store, those that still hold the store data, already ANDed with
  // req_valid_q, so req_ready meets the masks and nothing else. The masks and
  // the choices are kept as nets: synthesis takes req_ready for an early input
  // and otherwise folds it deep into the slot logic (r28: 17 gates from the pin).
  logic [3:0] slot_ok;
  logic [3:0] need_all;
  logic [3:0] need_fault;
  logic       fault_ok;
  logic       all_ok;
  logic [3:0] store_wait;
  logic [3:0] group_store_wait;
  (* keep *) logic [3:0] issue_wait [4];
  (* keep *) logic [3:0] fault_wait;
  (* keep *) logic [3:0] group_wait;

  assign store_wait = cur_store ? req_valid_q & req_store : 4'b0000;
  assign group_store_wait = pending != 4'b0000 ? store_wait : 4'b0000;

  always_comb begin
    logic       early;
    logic       local_before;
    logic       store_before;
    logic       conflict;
    logic [3:0] need;

    early = go;
    local_before = 1'b0;
    store_before = 1'b0;
    need = 4'b0000;
    need_fault = 4'b0000;
    fault_ok = 1'b0;
    for (int j = 0; j < 4; j++) begin
      conflict = 1'b0;
      for (int i = 0; i < j; i++) begin
        if (pending[i] && bank[i] == bank[j]) begin
          conflict = 1'b1;
        end
      end
      if (pending[j] && !local_fault[j]) begin
        need[bank[j]] = 1'b1;
        if (conflict) begin
          early = 1'b0;
        end
      end
      slot_ok[j] = pending[j] && early && !local_before && !store_before;
      issue_wait[j] = (req_valid_q & need) | store_wait;
      issue[j] = slot_ok[j] && (issue_wait[j] & ~req_ready) == 4'b0000;
      if (slot_ok[j] && local_fault[j]) begin
        fault_ok = 1'b1;
        need_fault = need;
      end
      if (pending[j] && local_fault[j]) begin
        local_before = 1'b1;
      end
      if (pending[j] && !local_fault[j] && cur_store) begin
        store_before = 1'b1;
      end
    end
    need_all = need;
  end

  assign all_ok = go && ((pending & ~slot_ok) == 4'b0000);
  assign fault_wait = (req_valid_q & need_fault) | group_store_wait;
  assign group_wait = (req_valid_q & need_all) | group_store_wait;
  assign local_issue = fault_ok && (fault_wait & ~req_ready) == 4'b0000;
  assign group_done = all_ok && (group_wait & ~req_ready) == 4'b0000;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int j = 0; j < 4; j++) begin
        assert (!(go && !unit_mode && !cur_illegal) || low[j] == element_address[j][5:0]);
      end
      assert (local_issue == |(issue & local_fault));
      assert (group_done == (go && ((pending & ~issue) == 4'b0000)));
    end
  end

  // A group that is done with a fault slot chosen has issued that slot too,
  // since the fault's banks are among the group's, so the terms below take
  // fault_ok, which is early, in place of local_issue.
  logic fault_ends;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(group_done && fault_ok) || local_issue);
    end
  end

  assign fault_ends = cur_illegal || !(cur_store || indexed_mode);
  assign need_drain = local_issue && !fault_ends;
  assign drain_step = cur_valid && cur_drain && data_ok;
  assign cur_finish = (group_done && last && !fault_ok) || (local_issue && fault_ends) || (drain_step && last);
  assign advance = (group_done && !last && !fault_ok) || (drain_step && !last);
  assign consume = (group_done && !fault_ok) || drain_step;
  // The command registers load whenever the AGU is free to take a command, whether one comes or not, so that their
  // enables do not wait for the command port (whose command reaches here in its acceptance cycle); cur_valid and
  // the state with a reset follow start_take alone, and nothing reads the command registers while cur_valid is low.
  assign start_load = !cur_valid || cur_finish;
  assign start_take = start_valid && start_load;

  // Lane beats released with their group
  always_comb begin
    lane_pop = '0;
    if (consume && (cur_store || indexed_mode) && !cur_illegal) begin
      if (unit_mode) begin
        for (int n = 0; n < 4; n++) begin
          lane_pop[2*n] = unit_needed[n];
        end
      end else begin
        // Written per lane with constant selects, because Verilator reads Yosys's
        // shifted select of a variable position as zero.
        for (int n = 0; n < 4; n++) begin
          if ((pop_low && lane_low_hit[n]) || (two_chunks && lane_high == 2'(n))) begin
            lane_pop[2*n +: 2] = lane_need;
          end
        end
      end
    end
  end


  // Store data of the first pending slot. A unit-stride slice takes its upper bytes
  // from its own chunk and the rest from the chunk before, merged ahead of the rotator.
  // Its slices issue one per cycle in order, so the chunk before is the one that the
  // last store issue used, kept in cur_saved.
  logic [1:0]   first_slot;
  logic [3:0]   first_onehot;
  logic         store_upper;
  logic [3:0]   store_lanes;
  logic [3:0]   store_entries;
  logic [7:0]   chunk_select;
  logic [127:0] store_chunk;
  logic [127:0] store_merged;
  logic [3:0]   store_amount;
  logic [127:0] store_word;
  logic [127:0] store_merged_q;
  logic [3:0]   store_amount_q;

  // First pending slot, one-hot
  // A first group has either slot 0 pending or none, so in its first cycle slot 0
  // is taken without waiting for the group's controls, which are formed from the
  // command registers in that cycle. After it the held controls alone give the
  // pending slots.
  logic [3:0] held_pending;

  assign held_pending = (cur_illegal ? 4'b0001 : unit_mode ? unit_exists_q : strided_exists_q) & ~cur_issued;
  assign first_onehot[0] = cur_first | held_pending[0];
  assign first_onehot[1] = ~first_onehot[0] & held_pending[1];
  assign first_onehot[2] = ~first_onehot[0] & ~held_pending[1] & held_pending[2];
  assign first_onehot[3] = ~first_onehot[0] & ~held_pending[1] & ~held_pending[2];
  assign first_slot = {first_onehot[3] | first_onehot[2], first_onehot[3] | first_onehot[1]};

  always_ff @(posedge clk) begin
    if (rst_n && cur_first) begin
      assert (pending == 4'b0000 || pending[0]);
    end
    if (rst_n && !cur_first) begin
      assert (held_pending == pending);
    end
  end

  // Lane of the store data
  // A strided or indexed slot lies in the group's low lane, held one-hot in
  // lane_low_hit, except the upper two slots of a 64-bit group. An indexed store
  // has its data beat behind its index beat.
  assign store_upper = cur_size == 2'd3 && (first_onehot[2] || first_onehot[3]);
  assign store_entries = lane_pointer ^ {4{indexed_mode}};
  assign store_amount = unit_mode ? cur_offset : element_rotate[first_slot];

  always_comb begin
    if (unit_mode) begin
      store_lanes = first_onehot;
    end else if (store_upper) begin
      store_lanes = cur_group[0] ? 4'b1000 : 4'b0010;
    end else begin
      store_lanes = lane_low_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && cur_valid && !unit_mode) begin
      assert (store_lanes == 4'b0001 << element_position[first_slot][5:4]);
    end
  end

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      chunk_select[2*n] = store_lanes[n] & ~store_entries[n];
      chunk_select[2*n + 1] = store_lanes[n] & store_entries[n];
    end
    store_chunk = '0;
    for (int k = 0; k < 8; k++) begin
      store_chunk = store_chunk | ({128{chunk_select[k]}} & lane_entry[128*k +: 128]);
    end
  end

  always_comb begin
    for (int q = 0; q < 16; q++) begin
      if (!unit_mode || 5'(q) + {1'b0, cur_offset} < 5'd16) begin
        store_merged[8*q +: 8] = store_chunk[8*q +: 8];
      end else begin
        store_merged[8*q +: 8] = cur_saved[8*q +: 8];
      end
    end
  end

  // The rotation follows the store data register, so that the register waits for the chunk select but not for the
  // rotate amount's fan-out to 128 bits (record_size to the store data, -62 ps at global routing in run r24).
  always_comb begin
    logic [127:0] stage;

    stage = store_merged_q;
    if (store_amount_q[0]) begin
      stage = {stage[119:0], stage[127:120]};
    end
    if (store_amount_q[1]) begin
      stage = {stage[111:0], stage[127:112]};
    end
    if (store_amount_q[2]) begin
      stage = {stage[95:0], stage[127:96]};
    end
    if (store_amount_q[3]) begin
      stage = {stage[63:0], stage[127:64]};
    end
    store_word = stage;
  end

  // Command state
  // cur_group_next is cur_group + 1, held in flip-flops so that the next group's
  // controls and the index selects do not wait for an incrementer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_valid <= 1'b0;
      cur_drain <= 1'b0;
      cur_group <= '0;
      cur_group_next <= 7'd1;
      cur_issued <= '0;
    end else if (start_take) begin
      cur_valid <= 1'b1;
      cur_drain <= 1'b0;
      cur_group <= '0;
      cur_group_next <= 7'd1;
      cur_issued <= '0;
    end else if (cur_finish) begin
      cur_valid <= 1'b0;
      cur_drain <= 1'b0;
    end else begin
      if (need_drain) begin
        cur_drain <= 1'b1;
      end
      if (advance) begin
        cur_group <= cur_group_next;
        cur_group_next <= cur_group_next + 7'd1;
        cur_issued <= '0;
      end else begin
        cur_issued <= cur_issued | issue;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_load) begin
      cur_slot <= start_slot;
      cur_store <= start_op == OP_STORE;
      cur_mode <= start_mode;
      unit_mode <= start_mode == MODE_UNIT;
      strided_mode <= start_mode == MODE_STRIDED;
      indexed_mode <= start_mode == MODE_INDEXED;
      cur_size <= start_size;
      length <= 10'({3'd0, start_vl} << start_size);
      cur_offset <= start_base[3:0];
      cur_vl <= start_vl;
      cur_illegal <= start_illegal;
      if (start_mode == MODE_UNIT) begin
        cur_address <= {start_base[38:4], 4'd0};
        cur_stride <= 39'd16;
      end else begin
        cur_address <= start_base;
        cur_stride <= start_stride;
      end
    end else if (advance && !indexed_mode) begin
      cur_address <= base_next;
    end

    if (cur_store && unit_mode && (issue & ~local_fault) != 4'b0000) begin
      cur_saved <= store_chunk;
    end
  end

  // The mode's decode and the length in bytes load with the command, so that the first group's controls and the
  // address adders' operand selects start at flip-flops (r33: record_size, which is cur_size, and cur_mode began 51
  // of the failing paths at sign-off).
  always_ff @(posedge clk) begin
    if (rst_n && cur_valid) begin
      assert (unit_mode == (cur_mode == MODE_UNIT));
      assert (strided_mode == (cur_mode == MODE_STRIDED));
      assert (indexed_mode == (cur_mode == MODE_INDEXED));
      assert (length == 10'({3'd0, cur_vl} << cur_size));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_first <= 1'b0;
    end else begin
      cur_first <= start_take;
    end
  end

  // Group controls
  always_ff @(posedge clk) begin
    if (advance) begin
      unit_exists_q <= next_unit[3:0];
      unit_needed_q <= next_unit[7:4];
      unit_last_q <= next_unit[8];
      unit_local_q <= 1'b0;
      strided_exists_q <= next_strided[3:0];
      strided_last_q <= next_strided[4];
    end else if (cur_first) begin
      unit_exists_q <= first_unit[3:0];
      unit_needed_q <= first_unit[7:4];
      unit_last_q <= first_unit[8];
      unit_local_q <= first_local;
      strided_exists_q <= first_strided[3:0];
      strided_last_q <= first_strided[4];
    end
  end


  // Return record
  always_comb begin
    logic [2:0] stores;

    record_push = |issue;
    record_slot = cur_slot;
    record_store = cur_store;
    record_unit = unit_mode;
    record_size = cur_size;
    record_offset = cur_offset;
    record_group_end = group_done;
    record_last = (group_done && last) || local_issue;
    record_valid = issue;
    record_local = issue & local_fault;
    record_complete = complete;
    stores = 3'd0;
    for (int j = 0; j < 4; j++) begin
      record_bank[2*j +: 2] = bank[j];
      if (issue[j] && !local_fault[j]) begin
        stores = stores + 3'd1;
      end
    end
    store_issued = cur_store ? stores : 3'd0;
  end

  // Request registers, one per bank
  // Only the first pending slot of a bank can issue to it, so the request fields
  // are selected without waiting for req_ready, which then only loads them.
  logic [3:0]   bank_load;
  logic [3:0]   bank_first [4];
  logic [32:0]  bank_line [4];
  logic [15:0]  bank_mask [4];
  logic [3:0]   bank_rotate [4];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic taken;

      taken = 1'b0;
      bank_load[b] = 1'b0;
      bank_line[b] = '0;
      bank_mask[b] = '0;
      bank_rotate[b] = '0;
      for (int j = 0; j < 4; j++) begin
        bank_first[b][j] = pending[j] && bank[j] == 2'(b) && !taken;
        if (pending[j] && bank[j] == 2'(b)) begin
          taken = 1'b1;
        end
        bank_load[b] = bank_load[b] | (issue[j] && !local_fault[j] && bank[j] == 2'(b));
        bank_line[b] = bank_line[b] | ({33{bank_first[b][j]}} & address[j][38:6]);
        bank_mask[b] = bank_mask[b] | ({16{bank_first[b][j]}} & mask[j]);
        bank_rotate[b] = bank_rotate[b] | ({4{bank_first[b][j]}} & rotate[j]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid_q <= '0;
    end else begin
      req_valid_q <= bank_load | (req_valid_q & ~req_ready);
    end
  end

  // A bank's request fields load whenever its request register is free, issued or not, so that their enables wait
  // for req_ready but not for the issue choice behind it; req_valid_q says whether they hold a request.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (req_free[b]) begin
        req_store[b] <= cur_store;
        req_vtag[27*b +: 27] <= bank_line[b][32:6];
        req_set[6*b +: 6] <= bank_line[b][5:0];
        req_mask[16*b +: 16] <= bank_mask[b];
        req_rotate[4*b +: 4] <= bank_rotate[b];
      end
    end
  end

  // The store data register, the merged chunk and its rotate amount, follows the chunk select whenever no bank still
  // has to take a store from it, so its enable waits for req_ready but not for the issue. The banks take the rotated
  // word.
  always_ff @(posedge clk) begin
    if (cur_store && !store_hold) begin
      store_merged_q <= store_merged;
      store_amount_q <= store_amount;
    end
  end

  assign req_valid = req_valid_q;
  assign req_wdata = {4{store_word}};

  // Record room, and no flush in the AGU
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(record_push && !record_room));
      assert (!(start_take && start_op == OP_FLUSH));
    end
  end

endmodule
