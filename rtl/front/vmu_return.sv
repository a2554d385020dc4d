// Response order and lane assembly. Return records wait in a FIFO, one per issue
// cycle, and the oldest is expanded into per-slot lane and byte masks. Load
// responses are taken from the receive buffers in slot order, and the lane buffers
// count a beat once all of its bytes are taken. Store responses are accepted from
// the banks in slot order only, with ld_drop decided from the statuses already
// seen, so that no store at or after a faulting element of its command is committed.
module vmu_return
  import vmu_pkg::*;
#(
  // One record per issue cycle, so a bank can hold as many requests as its queue
  parameter int GROUP_DEPTH = REQ_DEPTH
) (
  input  logic             clk,
  input  logic             rst_n,

  // Records from the issue stage
  input  logic             record_push,
  input  logic [2:0]       record_slot,
  input  logic             record_store,
  input  logic             record_unit,
  input  logic [1:0]       record_size,
  input  logic [3:0]       record_offset,
  input  logic             record_group_end,
  input  logic             record_last,
  input  logic [3:0]       record_valid,
  input  logic [3:0]       record_local,
  input  logic [7:0]       record_bank,
  input  logic [3:0]       record_complete,
  input  logic [2:0]       store_issued,
  output logic             record_room,

  // Bank responses
  input  logic [3:0]       ld_valid,
  input  logic [7:0]       ld_status,
  output logic [3:0]       ld_ready,
  output logic [3:0]       ld_drop,

  // Receive buffers
  input  logic [7:0]       receive_count,
  input  logic [7:0]       receive_status,
  output logic [3:0]       receive_push,
  output logic [3:0]       receive_pop,

  // Lane buffers
  input  logic [3:0]       lane_room,
  output logic [4*16-1:0]  lane_write,
  output logic [4*16-1:0]  lane_next,
  output logic [4*64-1:0]  lane_source,
  output logic [4*2-1:0]   lane_complete,
  output logic [2:0]       lane_tag,

  // Command completion
  output logic             finish_valid,
  output logic [2:0]       finish_slot,
  output logic [1:0]       finish_status,
  output logic [8:0]       finish_index,
  output logic [2:0]       responses
);

  import vmu_pkg::*;

  localparam int POINTER_BITS = $clog2(GROUP_DEPTH);
  localparam int RECORD_BITS = 33;

  // Record FIFO
  logic [RECORD_BITS-1:0]  fifo [GROUP_DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   fifo_count;
  logic [POINTER_BITS:0]   fifo_count_next;
  logic                    room_q;
  logic                    head_load;
  logic [RECORD_BITS-1:0]  record_in;
  logic [RECORD_BITS-1:0]  record_out;

  assign record_in = {record_slot, record_store, record_unit, record_size, record_offset, record_group_end, record_last,
                      record_valid, record_local, record_bank, record_complete};
  assign record_out = fifo[read_pointer];

  // The free entry at write_pointer follows the issue stage, so its enable
  // comes from room_q rather than from the issue decision.
  always_ff @(posedge clk) begin
    if (room_q) begin
      fifo[write_pointer] <= record_in;
    end
  end

  assign fifo_count_next = fifo_count + {{POINTER_BITS{1'b0}}, record_push} - {{POINTER_BITS{1'b0}}, head_load};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
      room_q <= 1'b0;
    end else begin
      if (record_push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(GROUP_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (head_load) begin
        read_pointer <= (read_pointer == POINTER_BITS'(GROUP_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      fifo_count <= fifo_count_next;
      room_q <= fifo_count_next < GROUP_DEPTH[POINTER_BITS:0];
    end
  end

  assign record_room = room_q;

  // Expand the next record into lane positions and byte masks
  logic [2:0]  next_slot;
  logic        next_store;
  logic        next_unit;
  logic [1:0]  next_size;
  logic [3:0]  next_offset;
  logic [6:0]  next_group;
  logic        next_group_end;
  logic        next_last;
  logic [3:0]  next_valid;
  logic [3:0]  next_local;
  logic [7:0]  next_bank;
  logic [3:0]  next_complete;
  logic [3:0]  next_keep;
  logic [3:0]  next_second;
  logic [3:0]  next_bank_select [4];
  logic [3:0]  next_lane_primary [4];
  logic [15:0] next_mask_primary [4];
  logic [3:0]  next_lane_second [4];
  logic [8:0]  next_element [4];

  assign {next_slot, next_store, next_unit, next_size, next_offset, next_group_end, next_last,
          next_valid, next_local, next_bank, next_complete} = record_out;

  // Group count
  // A command's groups are issued in order, and the record that issues the
  // last slots of a group marks it, so the group of the next record is counted
  // here instead of being carried in every record.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_group <= '0;
    end else if (head_load) begin
      if (next_last) begin
        next_group <= '0;
      end else if (next_group_end) begin
        next_group <= next_group + 7'd1;
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic [8:0]  element;
      logic [11:0] position;
      logic [12:0] slice_first;
      logic [3:0]  size_bytes;
      logic [15:0] element_bytes;

      element = {next_group, 2'(j)};
      position = {3'd0, element} << next_size;
      slice_first = {element, 4'd0} - {9'd0, next_offset};
      size_bytes = 4'd1 << next_size;
      element_bytes = 16'((17'd1 << size_bytes) - 17'd1);
      next_bank_select[j] = 4'b0001 << next_bank[2*j +: 2];
      // keep and second follow from the record, so the FIFO does not carry them
      next_keep[j] = !next_unit && position[3:0] != 4'd0;
      next_second[j] = next_unit && next_offset != 4'd0 && (next_group != 7'd0 || j != 0);
      if (next_unit) begin
        next_lane_primary[j] = 4'b0001 << j;
        next_mask_primary[j] = 16'hffff >> next_offset;
        next_lane_second[j] = next_second[j] ? 4'b0001 << ((j + 3) % 4) : 4'b0000;
        if (element == 9'd0) begin
          next_element[j] = 9'd0;
        end else begin
          next_element[j] = 9'(slice_first >> next_size);
        end
      end else begin
        next_lane_primary[j] = 4'b0001 << position[5:4];
        next_mask_primary[j] = element_bytes << position[3:0];
        next_lane_second[j] = 4'b0000;
        next_element[j] = element;
      end
    end
  end

  // Oldest record, with its banks and lanes one-hot. The second lane of a slot,
  // when it has one, takes the bytes outside the primary mask.
  logic        head_valid;
  logic [2:0]  head_slot;
  logic        head_store;
  logic        head_last;
  logic [3:0]  head_pending;
  logic [3:0]  head_local;
  logic [3:0]  head_bank [4];
  logic [3:0]  head_source [4];
  logic [3:0]  head_complete;
  logic [3:0]  head_closes [4];
  logic [3:0]  head_keep;
  logic [3:0]  head_second;
  logic [3:0]  head_lane_primary [4];
  logic [15:0] head_mask_primary [4];
  logic [3:0]  head_lane_second [4];
  logic [8:0]  head_element [4];
  logic        head_consumed;

  assign head_load = fifo_count != '0 && (!head_valid || head_consumed);

  // Take responses in slot order
  logic [3:0] ld_valid_q;
  logic [3:0] ld_ready_last;
  logic [1:0] ld_status_q [4];
  logic [3:0] store_offered;
  logic [3:0] ld_ready_q;
  logic [3:0] ld_drop_q;
  logic [3:0] ld_store_q;
  logic [3:0] receive_valid;
  logic [3:0] take;
  logic [1:0] status [4];
  logic [3:0] fault_before;
  logic       fault_q;
  logic [1:0] fault_status_q;
  logic [8:0] fault_index_q;
  logic       fault_new;
  logic [1:0] fault_new_status;
  logic [8:0] fault_new_index;
  logic [3:0] load_take;
  logic [3:0] load_before;
  logic [3:0] primary_done;
  logic [3:0] second_done;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      receive_valid[b] = receive_count[2*b +: 2] != 2'd0;
    end
  end

  // A store response is judged from registered copies of ld_valid and ld_status, so
  // the store decision never waits for the bank inputs. The bank holds a response
  // until ld_ready, and a copy from a cycle in which ld_ready was high is the
  // response just taken. Each store response costs three cycles of its bank.
  assign store_offered = ld_valid_q & ~ld_ready_last & ~ld_ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ld_valid_q <= '0;
      ld_ready_last <= '0;
    end else begin
      ld_valid_q <= ld_valid;
      ld_ready_last <= ld_ready_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      ld_status_q[b] <= ld_status[2*b +: 2];
    end
  end

  // Loads and stores are taken by separate chains, so that the lane counts never
  // wait for the store handshake.
  always_comb begin
    logic       load_chain;
    logic       store_chain;
    logic       load_seen;
    logic       seen;
    logic       load_ready;
    logic       store_ready;
    logic [1:0] load_status;

    load_chain = head_valid && !head_store;
    store_chain = head_valid && head_store;
    load_seen = fault_q;
    seen = fault_q;
    fault_new = 1'b0;
    fault_new_status = STATUS_DONE;
    fault_new_index = '0;
    for (int j = 0; j < 4; j++) begin
      logic [1:0] bank_status;
      logic [1:0] response_status;

      bank_status = '0;
      response_status = '0;
      for (int b = 0; b < 4; b++) begin
        bank_status = bank_status | ({2{head_bank[j][b]}} & receive_status[2*b +: 2]);
        response_status = response_status | ({2{head_bank[j][b]}} & ld_status_q[b]);
      end
      load_ready = (head_local[j] || (head_bank[j] & receive_valid) != 4'b0000)
                   && (head_lane_primary[j] & ~lane_room) == 4'b0000 && (head_lane_second[j] & ~lane_room) == 4'b0000;
      store_ready = head_local[j] || (head_bank[j] & store_offered) != 4'b0000;
      load_status = head_local[j] ? STATUS_MISALIGNED : bank_status;
      if (head_store) begin
        status[j] = head_local[j] ? STATUS_MISALIGNED : response_status;
      end else begin
        status[j] = load_status;
      end
      if (head_pending[j] && !load_ready) begin
        load_chain = 1'b0;
      end
      if (head_pending[j] && !store_ready) begin
        store_chain = 1'b0;
      end
      load_take[j] = head_pending[j] && load_chain;
      take[j] = load_take[j] || (head_pending[j] && store_chain);

      fault_before[j] = seen;
      if (take[j] && status[j] != STATUS_DONE && !seen) begin
        fault_new = 1'b1;
        fault_new_status = status[j];
        fault_new_index = head_element[j];
        seen = 1'b1;
      end

      // A faulting element still closes the lane beat that holds earlier elements
      load_before[j] = load_seen;
      if (load_take[j] && load_status != STATUS_DONE) begin
        load_seen = 1'b1;
      end
      primary_done[j] = load_take[j] && !load_before[j] && (load_status == STATUS_DONE ? head_complete[j] : head_keep[j]);
      second_done[j] = load_take[j] && !load_before[j] && head_second[j];
    end
  end

  assign head_consumed = head_valid && ((head_pending & ~take) == 4'b0000);

  // Lane writes. Every pending load slot writes its bytes from the receive heads in
  // every cycle, taken or not, so that the byte enables and the crossbar selects come
  // from registers alone. A byte written before its response has arrived is written
  // again in the cycle that takes it, and bytes behind a fault are undefined anyway.
  // A slot writes into the next entry of a lane when a slot ahead of it completes the
  // entry at the write pointer.
  //
  // Each byte of a lane belongs to at most one slot of the head, so only the byte
  // enable takes the slot's pending bit, and the lane ignores the select and entry
  // choice of a byte whose enable is low. This keeps head_pending's fan-out off the
  // crossbar select (r33: 92 failing paths at sign-off from head_bank and
  // head_lane_second into the lanes' entries). The select reads head_source, a copy
  // of the banks that is zero for a store record, which keeps the crossbar quiet
  // during stores and keeps synthesis from merging the copy back into head_bank.
  always_comb begin
    lane_write = '0;
    lane_next = '0;
    lane_source = '0;
    for (int lane = 0; lane < 4; lane++) begin
      logic open;
      logic done_before;
      logic owns;

      open = head_valid && !head_store && lane_room[lane];
      done_before = 1'b0;
      for (int j = 0; j < 4; j++) begin
        for (int p = 0; p < 16; p++) begin
          owns = head_mask_primary[j][p] ? head_lane_primary[j][lane] : head_lane_second[j][lane];
          lane_write[16*lane + p] = lane_write[16*lane + p] | (open && owns && head_pending[j]);
          lane_next[16*lane + p] = lane_next[16*lane + p] | (owns && done_before);
          lane_source[64*lane + 4*p +: 4] = lane_source[64*lane + 4*p +: 4] | ({4{owns}} & head_source[j]);
        end
        if (head_pending[j] && head_closes[j][lane]) begin
          done_before = 1'b1;
        end
      end
    end
  end

  // Where a byte is written, its select and entry choice are those of the pending slot
  always_ff @(posedge clk) begin
    if (rst_n && head_valid) begin
      for (int lane = 0; lane < 4; lane++) begin
        for (int p = 0; p < 16; p++) begin
          logic       done_before;
          logic       next_written;
          logic [3:0] source_written;
          logic       owners;

          done_before = 1'b0;
          next_written = 1'b0;
          source_written = '0;
          owners = 1'b0;
          for (int j = 0; j < 4; j++) begin
            if (head_mask_primary[j][p] ? head_lane_primary[j][lane] : head_lane_second[j][lane]) begin
              assert (!owners);
              owners = 1'b1;
              if (head_pending[j]) begin
                next_written = done_before;
                source_written = head_bank[j];
              end
            end
            if (head_pending[j] && head_closes[j][lane]) begin
              done_before = 1'b1;
            end
          end
          if (lane_write[16*lane + p]) begin
            assert (lane_next[16*lane + p] == next_written);
            assert (lane_source[64*lane + 4*p +: 4] == source_written);
          end
        end
      end
    end
  end

  // Beats completed
  always_comb begin
    lane_complete = '0;
    for (int lane = 0; lane < 4; lane++) begin
      logic [1:0] done_count;

      done_count = 2'd0;
      for (int j = 0; j < 4; j++) begin
        if (primary_done[j] && head_lane_primary[j][lane]) begin
          done_count = done_count + 2'd1;
        end
        if (second_done[j] && head_lane_second[j][lane]) begin
          done_count = done_count + 2'd1;
        end
      end
      lane_complete[2*lane +: 2] = done_count;
    end
  end

  assign lane_tag = head_slot;

  always_comb begin
    receive_pop = '0;
    for (int j = 0; j < 4; j++) begin
      if (load_take[j] && !head_local[j]) begin
        receive_pop = receive_pop | head_bank[j];
      end
    end
  end

  assign receive_push = ld_valid & ld_ready_q & ~ld_store_q;

  // Completion of a command's last record
  assign finish_valid = head_consumed && head_last;
  assign finish_slot = head_slot;
  always_comb begin
    if (fault_new) begin
      finish_status = fault_new_status;
      finish_index = fault_new_index;
    end else if (fault_q) begin
      finish_status = fault_status_q;
      finish_index = fault_index_q;
    end else begin
      finish_status = STATUS_DONE;
      finish_index = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fault_q <= 1'b0;
    end else if (finish_valid) begin
      fault_q <= 1'b0;
    end else if (fault_new) begin
      fault_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (fault_new) begin
      fault_status_q <= fault_new_status;
      fault_index_q <= fault_new_index;
    end
  end

  // Head register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_pending <= '0;
    end else if (head_load) begin
      head_valid <= 1'b1;
      head_pending <= next_valid;
    end else begin
      if (head_consumed) begin
        head_valid <= 1'b0;
      end
      head_pending <= head_pending & ~take;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_slot <= next_slot;
      head_store <= next_store;
      head_last <= next_last;
      head_local <= next_local;
      head_complete <= next_complete;
      head_keep <= next_keep;
      head_second <= next_second;
      for (int j = 0; j < 4; j++) begin
        head_bank[j] <= next_bank_select[j];
        head_source[j] <= next_store ? 4'b0000 : next_bank_select[j];
        head_lane_primary[j] <= next_lane_primary[j];
        head_mask_primary[j] <= next_mask_primary[j];
        head_lane_second[j] <= next_lane_second[j];
        head_element[j] <= next_element[j];
        head_closes[j] <= next_lane_second[j] | ({4{next_complete[j]}} & next_lane_primary[j]);
      end
    end
  end

  // The lanes whose entry each slot of the head closes, loaded with the head's fields from the same values, so that
  // the lane writes' entry choice does not wait for head_complete meeting the lane masks: in r31, 765 of the 1,168
  // setup endpoints failing after detailed routing, before the ECO stage (and 1,135 of 1,549 at sign-off) started at head_complete[0] and
  // ended in the lanes' entries.
  always_ff @(posedge clk) begin
    if (rst_n && head_valid) begin
      for (int j = 0; j < 4; j++) begin
        assert (head_closes[j] == (head_lane_second[j] | ({4{head_complete[j]}} & head_lane_primary[j])));
      end
    end
  end

  // Bank handshake. While any store is outstanding, responses are accepted only for
  // the oldest record, so that a store is never accepted ahead of an earlier element.
  // The stores issued in a cycle are counted from the next one, because the
  // issue waits for req_ready. No response of theirs can reach the banks' pins
  // sooner than six cycles later.
  logic [6:0] store_count;
  logic [2:0] store_issued_q;
  logic [2:0] stores_taken;
  logic       store_mode;
  logic [3:0] ready_next;
  logic [3:0] drop_next;
  logic [3:0] store_next;

  assign store_mode = store_count != 7'd0 || store_issued_q != 3'd0;

  always_comb begin
    stores_taken = 3'd0;
    ready_next = '0;
    drop_next = '0;
    store_next = '0;
    for (int b = 0; b < 4; b++) begin
      if (!store_mode) begin
        ready_next[b] = receive_count[2*b +: 2] - {1'b0, receive_pop[b]} + {1'b0, receive_push[b]} < 2'd2;
      end
    end
    for (int j = 0; j < 4; j++) begin
      if (store_mode && head_valid && !head_store && head_pending[j] && !load_take[j] && !head_local[j]
          && (head_bank[j] & (receive_valid | receive_push)) == 4'b0000) begin
        ready_next = ready_next | head_bank[j];
      end
      if (head_store && take[j] && !head_local[j]) begin
        ready_next = ready_next | head_bank[j];
        store_next = store_next | head_bank[j];
        if (fault_before[j] || status[j] != STATUS_DONE) begin
          drop_next = drop_next | head_bank[j];
        end
        stores_taken = stores_taken + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ld_ready_q <= '0;
      ld_drop_q <= '0;
      ld_store_q <= '0;
      store_count <= '0;
      store_issued_q <= '0;
      responses <= '0;
    end else begin
      ld_ready_q <= ready_next;
      ld_drop_q <= drop_next;
      ld_store_q <= store_next;
      store_issued_q <= store_issued;
      store_count <= store_count + {4'd0, store_issued_q} - {4'd0, stores_taken};
      responses <= 3'(ld_valid[0] && ld_ready_q[0]) + 3'(ld_valid[1] && ld_ready_q[1])
                 + 3'(ld_valid[2] && ld_ready_q[2]) + 3'(ld_valid[3] && ld_ready_q[3]);
    end
  end

  assign ld_ready = ld_ready_q;
  assign ld_drop = ld_drop_q;

  // A planned store response must still be offered when it is accepted
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int b = 0; b < 4; b++) begin
        assert (!(ld_store_q[b] && !ld_valid[b]));
      end
      assert (store_count >= {4'd0, stores_taken});
    end
  end

endmodule
