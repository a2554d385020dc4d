// Request queue of one bank. Requests are allocated in arrival order and
// looked up in that order, either straight from the input register or from a
// look-ahead copy of the oldest entry not yet looked up. Entries that miss
// wait for their miss queue entry, and refused or retagged ones are looked up
// again from a replay register. Responses leave through the ld_ register
// strictly in queue order, and a committed store moves on to the merge buffer.
module vmu_bank_queue
  import vmu_pkg::*;
#(
  parameter int DEPTH = REQ_DEPTH,
  parameter int HOLDS = FILL_LEAD + 1
)
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  // Input register
  input  logic                                 in_valid,
  input  logic                                 in_store,
  input  logic [VTAG_BITS-1:0]                 in_vtag,
  input  logic [SET_BITS-1:0]                  in_set,
  input  logic [15:0]                          in_mask,
  input  logic [3:0]                           in_rotate,
  input  logic [127:0]                         in_wdata,
  output logic                                 req_ready,

  // Lookup select
  input  logic                                 look_block,
  input  logic [HOLDS-1:0]                     hold_valid,
  input  logic [HOLDS-1:0][SET_BITS-1:0]       hold_set,
  input  logic [MERGE_DEPTH-1:0]               mb_wait_valid,
  input  logic [MERGE_DEPTH-1:0][SET_BITS-1:0] mb_wait_set,
  output logic                                 look_read,
  output logic                                 look_fire,
  output logic [QIDX_BITS-1:0]                 look_idx,
  output logic                                 look_store,
  output logic [SET_BITS-1:0]                  look_set,
  output logic [VTAG_BITS-1:0]                 look_vtag,
  output logic [3:0]                           look_rotate,

  // Lookup result
  input  logic                                 result_valid,
  input  logic [QIDX_BITS-1:0]                 result_idx,
  input  logic                                 result_store,
  input  logic                                 result_hit,
  input  logic                                 result_writable,
  input  logic [1:0]                           result_way,

  // Miss acknowledge
  input  logic                                 ack_valid,
  input  logic [QIDX_BITS-1:0]                 ack_idx,
  input  logic                                 ack_taken,
  input  logic [ENTRY_BITS-1:0]                ack_entry,

  // Broadcast
  input  logic                                 fill_valid,
  input  logic [2:0]                           fill_kind,
  input  logic [ENTRY_BITS-1:0]                fill_entry,
  input  logic [1:0]                           fill_way,
  input  logic                                 fill_install,
  input  logic [PPN_BITS-1:0]                  fill_ppn,
  input  logic [127:0]                         fill_data,

  // Alignment
  input  logic                                 align_valid,
  input  logic [QIDX_BITS-1:0]                 align_idx,
  input  logic [127:0]                         align_data,
  input  logic                                 raw_busy,
  output logic                                 raw_load,
  output logic [QIDX_BITS-1:0]                 raw_idx,
  output logic [3:0]                           raw_rotate,
  output logic [127:0]                         raw_data,

  // Responses
  output logic                                 ld_valid,
  input  logic                                 ld_ready,
  input  logic                                 ld_drop,
  output logic [127:0]                         ld_data,
  output logic [1:0]                           ld_status,

  // Store commit
  input  logic                                 mb_room_one,
  input  logic                                 mb_room_two,
  output logic                                 commit_valid,
  output logic                                 commit_hit,
  output logic [SET_BITS-1:0]                  commit_set,
  output logic [1:0]                           commit_way,
  output logic [PPN_BITS-1:0]                  commit_ppn,
  output logic [15:0]                          commit_mask,
  output logic [127:0]                         commit_data,

  // Way protection
  input  logic [SET_BITS-1:0]                  prot_set,
  output logic [WAYS-1:0]                      prot_queue,
  output logic                                 prot_miss_queue
);

  localparam logic [2:0] S_NEW = 3'd0;
  localparam logic [2:0] S_LOOKUP = 3'd1;
  localparam logic [2:0] S_UNSENT = 3'd2;
  localparam logic [2:0] S_SENT = 3'd3;
  localparam logic [2:0] S_WAIT = 3'd4;
  localparam logic [2:0] S_READ = 3'd5;
  localparam logic [2:0] S_RAW = 3'd6;
  localparam logic [2:0] S_READY = 3'd7;

  localparam int COUNT_BITS = QIDX_BITS + 1;

  function automatic logic [QIDX_BITS-1:0] next_index(input logic [QIDX_BITS-1:0] index);
    if (index == QIDX_BITS'(DEPTH - 1))
      return '0;
    return index + 1'b1;
  endfunction

  // Entries
  logic [DEPTH-1:0]        entry_valid;
  logic [2:0]              entry_state [DEPTH];
  logic [DEPTH-1:0]        entry_store;
  logic [DEPTH-1:0]        entry_hit;
  logic [DEPTH-1:0]        entry_open_miss;
  logic [SET_BITS-1:0]     entry_set [DEPTH];
  logic [VTAG_BITS-1:0]    entry_vtag [DEPTH];
  logic [15:0]             entry_mask [DEPTH];
  logic [3:0]              entry_rotate [DEPTH];
  logic [1:0]              entry_way [DEPTH];
  logic [ENTRY_BITS-1:0]   entry_miss [DEPTH];
  logic [1:0]              entry_status [DEPTH];
  logic [127:0]            entry_data [DEPTH];

  // Pointers
  logic [QIDX_BITS-1:0]    head;
  logic [QIDX_BITS-1:0]    tail;
  logic [QIDX_BITS-1:0]    look_ptr;
  logic [QIDX_BITS-1:0]    resp_ptr;
  logic [COUNT_BITS-1:0]   count;
  logic [QIDX_BITS-1:0]    look_next;

  // Look-ahead copy of entry look_ptr
  logic                    next_valid;
  logic                    next_store;
  logic [SET_BITS-1:0]     next_set;
  logic [VTAG_BITS-1:0]    next_vtag;
  logic [3:0]              next_rotate;
  logic                    next_wait;

  // Replay register
  logic                    replay_valid;
  logic [QIDX_BITS-1:0]    replay_idx;
  logic                    replay_store;
  logic [SET_BITS-1:0]     replay_set;
  logic [VTAG_BITS-1:0]    replay_vtag;
  logic [3:0]              replay_rotate;

  // Response side registers
  logic                    out_store;
  logic                    out_hit;
  logic [SET_BITS-1:0]     out_set;
  logic [1:0]              out_way;
  logic [15:0]             out_mask;
  logic [PPN_BITS-1:0]     out_ppn;

  // Held sets
  logic replay_held;
  logic next_held;
  logic in_held;

  always_comb begin
    replay_held = 1'b0;
    next_held = 1'b0;
    in_held = 1'b0;
    for (int k = 0; k < HOLDS; k++) begin
      if (hold_valid[k] && hold_set[k] == replay_set)
        replay_held = 1'b1;
      if (hold_valid[k] && hold_set[k] == next_set)
        next_held = 1'b1;
      if (hold_valid[k] && hold_set[k] == in_set)
        in_held = 1'b1;
    end
  end

  // Older stores that have not merged, compared with the input register, the
  // look-ahead copy and the entry that the look-ahead copy loads next
  logic [SET_BITS-1:0] ahead_set;
  logic                in_wait;
  logic                stay_wait;
  logic                ahead_wait;

  assign ahead_set = entry_set[look_next];

  always_comb begin
    in_wait = 1'b0;
    stay_wait = 1'b0;
    ahead_wait = 1'b0;
    for (int j = 0; j < DEPTH; j++) begin
      if (entry_valid[j] && entry_store[j] && entry_state[j] != S_NEW) begin
        if (entry_set[j] == in_set)
          in_wait = 1'b1;
        if (entry_set[j] == next_set)
          stay_wait = 1'b1;
        if (entry_set[j] == ahead_set)
          ahead_wait = 1'b1;
      end
    end
    for (int m = 0; m < MERGE_DEPTH; m++) begin
      if (mb_wait_valid[m]) begin
        if (mb_wait_set[m] == in_set)
          in_wait = 1'b1;
        if (mb_wait_set[m] == next_set)
          stay_wait = 1'b1;
        if (mb_wait_set[m] == ahead_set)
          ahead_wait = 1'b1;
      end
    end
  end

  // Select. A pending replay goes first and holds back the other two, so
  // that the tag macro address is picked by flip-flops alone.
  logic replay_fire;
  logic next_fire;
  logic in_fire;

  assign replay_fire = replay_valid && !look_block && !replay_held;
  assign next_fire = next_valid && !replay_valid && !look_block && !next_held && !(!next_store && next_wait);
  assign in_fire = in_valid && !next_valid && !replay_valid && !look_block && !in_held && !(!in_store && in_wait);
  assign look_fire = replay_fire || next_fire || in_fire;

  // The tag macros are read for any candidate that is not blocked as a
  // whole, whether it fires or not, to keep the set compares off their
  // enable. A read that does not fire is ignored.
  assign look_read = (replay_valid || next_valid || in_valid) && !look_block;

  always_comb begin
    if (replay_valid) begin
      look_idx = replay_idx;
      look_store = replay_store;
      look_set = replay_set;
      look_vtag = replay_vtag;
      look_rotate = replay_rotate;
    end else if (next_valid) begin
      look_idx = look_ptr;
      look_store = next_store;
      look_set = next_set;
      look_vtag = next_vtag;
      look_rotate = next_rotate;
    end else begin
      look_idx = tail;
      look_store = in_store;
      look_set = in_set;
      look_vtag = in_vtag;
      look_rotate = in_rotate;
    end
  end

  // Look-ahead wait, registered for the request that the look-ahead copy
  // holds next cycle. A store firing from the copy now is added here, since
  // it is not yet an entry past S_NEW. A store that merges or drains now is
  // still counted next cycle, which delays the load by one cycle at most.
  always_ff @(posedge clk) begin
    if (!rst_n)
      next_wait <= 1'b0;
    else if (next_fire && look_next != tail)
      next_wait <= ahead_wait || (next_store && next_set == ahead_set);
    else if (next_fire)
      next_wait <= in_wait || (next_store && next_set == in_set);
    else if (next_valid)
      next_wait <= stay_wait;
    else
      next_wait <= in_wait;
  end

  // Look-ahead update
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      look_ptr <= '0;
      look_next <= QIDX_BITS'(1);
      next_valid <= 1'b0;
    end else begin
      if (next_fire || in_fire) begin
        look_ptr <= look_next;
        look_next <= next_index(look_next);
      end

      if (next_fire) begin
        if (look_next != tail) begin
          next_valid <= 1'b1;
          next_store <= entry_store[look_next];
          next_set <= entry_set[look_next];
          next_vtag <= entry_vtag[look_next];
          next_rotate <= entry_rotate[look_next];
        end else if (in_valid) begin
          next_valid <= 1'b1;
          next_store <= in_store;
          next_set <= in_set;
          next_vtag <= in_vtag;
          next_rotate <= in_rotate;
        end else begin
          next_valid <= 1'b0;
        end
      end else if (!next_valid && in_valid && !in_fire) begin
        next_valid <= 1'b1;
        next_store <= in_store;
        next_set <= in_set;
        next_vtag <= in_vtag;
        next_rotate <= in_rotate;
      end
    end
  end

  // Replay pick
  logic                 unsent_any;
  logic [QIDX_BITS-1:0] unsent_idx;

  always_comb begin
    unsent_any = 1'b0;
    unsent_idx = '0;
    for (int j = DEPTH - 1; j >= 0; j--) begin
      if (entry_valid[j] && entry_state[j] == S_UNSENT) begin
        unsent_any = 1'b1;
        unsent_idx = QIDX_BITS'(j);
      end
    end
  end

  // The replay register is refilled only when empty, because the entry that
  // fires leaves S_UNSENT a cycle later and would otherwise be picked twice.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_valid <= 1'b0;
    end else if (replay_fire) begin
      replay_valid <= 1'b0;
    end else if (!replay_valid && unsent_any) begin
      replay_valid <= 1'b1;
      replay_idx <= unsent_idx;
      replay_store <= entry_store[unsent_idx];
      replay_set <= entry_set[unsent_idx];
      replay_vtag <= entry_vtag[unsent_idx];
      replay_rotate <= entry_rotate[unsent_idx];
    end
  end

  // Response select
  logic         resp_valid;
  logic [2:0]   resp_state;
  logic         resp_store;
  logic [127:0] resp_data;
  logic         mb_space;
  logic         resp_ready;
  logic         resp_bypass;
  logic         out_free;
  logic         out_load;
  logic         pop;

  assign resp_valid = entry_valid[resp_ptr];
  assign resp_state = entry_state[resp_ptr];
  assign resp_store = entry_store[resp_ptr];
  assign resp_data = entry_data[resp_ptr];
  assign mb_space = (ld_valid && out_store) ? mb_room_two : mb_room_one;
  assign resp_ready = resp_valid && resp_state == S_READY && (!resp_store || mb_space);
  assign resp_bypass = align_valid && align_idx == resp_ptr;
  assign out_free = !ld_valid || ld_ready;
  assign out_load = out_free && (resp_ready || resp_bypass);
  assign pop = ld_valid && ld_ready;

  // Raw refill data goes through the alignment rotator on its way out
  assign raw_load = resp_valid && resp_state == S_RAW && !raw_busy;
  assign raw_idx = resp_ptr;
  assign raw_rotate = entry_rotate[resp_ptr];
  assign raw_data = resp_data;

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ld_valid <= 1'b0;
      resp_ptr <= '0;
    end else if (out_load) begin
      ld_valid <= 1'b1;
      resp_ptr <= next_index(resp_ptr);
    end else if (out_free) begin
      ld_valid <= 1'b0;
    end
  end

  // A resolved store miss keeps its PPN in the tag and rotate fields, which
  // it no longer needs.
  always_ff @(posedge clk) begin
    if (out_load) begin
      ld_data <= resp_bypass ? align_data : resp_data;
      ld_status <= resp_bypass ? STATUS_DONE : entry_status[resp_ptr];
      out_store <= resp_store;
      out_hit <= entry_hit[resp_ptr];
      out_set <= entry_set[resp_ptr];
      out_way <= entry_way[resp_ptr];
      out_mask <= entry_mask[resp_ptr];
      out_ppn <= {entry_rotate[resp_ptr][0], entry_vtag[resp_ptr]};
    end
  end

  // Store commit
  assign commit_valid = pop && out_store && ld_status == STATUS_DONE && !ld_drop;
  assign commit_hit = out_hit;
  assign commit_set = out_set;
  assign commit_way = out_way;
  assign commit_ppn = out_ppn;
  assign commit_mask = out_mask;
  assign commit_data = ld_data;

  // Queue pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      req_ready <= 1'b0;
    end else begin
      if (pop)
        head <= next_index(head);

      if (in_valid)
        tail <= next_index(tail);

      count <= count + COUNT_BITS'(in_valid) - COUNT_BITS'(pop);

      // The request offered now is counted as accepted, since req_valid may
      // not drive logic ahead of its input register.
      req_ready <= (count + COUNT_BITS'(in_valid) + COUNT_BITS'(req_ready) + 1'b1) <= COUNT_BITS'(DEPTH);
    end
  end

  // Entry control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_open_miss <= '0;
      for (int i = 0; i < DEPTH; i++)
        entry_state[i] <= S_NEW;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (pop && head == QIDX_BITS'(i))
          entry_valid[i] <= 1'b0;

        if (in_valid && tail == QIDX_BITS'(i)) begin
          entry_valid[i] <= 1'b1;
          entry_open_miss[i] <= 1'b0;
          entry_state[i] <= in_fire ? S_LOOKUP : S_NEW;
        end

        if (next_fire && look_ptr == QIDX_BITS'(i))
          entry_state[i] <= S_LOOKUP;

        if (replay_fire && replay_idx == QIDX_BITS'(i))
          entry_state[i] <= S_LOOKUP;

        // Lookup result
        if (result_valid && result_idx == QIDX_BITS'(i)) begin
          entry_open_miss[i] <= result_store && !(result_hit && result_writable);
          if (result_store)
            entry_state[i] <= (result_hit && result_writable) ? S_READY : S_SENT;
          else
            entry_state[i] <= result_hit ? S_READ : S_SENT;
        end

        // Miss acknowledge
        if (ack_valid && ack_idx == QIDX_BITS'(i))
          entry_state[i] <= ack_taken ? S_WAIT : S_UNSENT;

        // Broadcast
        if (fill_valid && entry_valid[i] && entry_state[i] == S_WAIT && entry_miss[i] == fill_entry) begin
          case (fill_kind)
            FILL_REFILL: begin
              if (!entry_store[i])
                entry_state[i] <= S_RAW;
            end
            FILL_RETAG: begin
              if (!entry_store[i])
                entry_state[i] <= S_UNSENT;
            end
            FILL_RESOLVE: begin
              if (entry_store[i]) begin
                entry_state[i] <= S_READY;
                if (fill_install)
                  entry_open_miss[i] <= 1'b0;
              end
            end
            FILL_FAULT: begin
              entry_state[i] <= S_READY;
              entry_open_miss[i] <= 1'b0;
            end
            FILL_BUS_ERROR: begin
              entry_state[i] <= S_READY;
            end
            default: begin
            end
          endcase
        end

        if (align_valid && align_idx == QIDX_BITS'(i))
          entry_state[i] <= S_READY;
      end
    end
  end

  // Entry contents
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (in_valid && tail == QIDX_BITS'(i)) begin
        entry_store[i] <= in_store;
        entry_hit[i] <= 1'b0;
        entry_set[i] <= in_set;
        entry_vtag[i] <= in_vtag;
        entry_mask[i] <= in_mask;
        entry_rotate[i] <= in_rotate;
        entry_status[i] <= STATUS_DONE;
        entry_data[i] <= in_wdata;
      end

      if (result_valid && result_idx == QIDX_BITS'(i)) begin
        entry_hit[i] <= result_store && result_hit && result_writable;
        entry_way[i] <= result_way;
      end

      if (ack_valid && ack_idx == QIDX_BITS'(i))
        entry_miss[i] <= ack_entry;

      if (fill_valid && entry_valid[i] && entry_state[i] == S_WAIT && entry_miss[i] == fill_entry) begin
        case (fill_kind)
          FILL_REFILL: begin
            if (!entry_store[i])
              entry_data[i] <= fill_data;
          end
          FILL_RESOLVE: begin
            if (entry_store[i] && fill_install) begin
              entry_hit[i] <= 1'b1;
              entry_way[i] <= fill_way;
            end else if (entry_store[i]) begin
              entry_vtag[i] <= fill_ppn[VTAG_BITS-1:0];
              entry_rotate[i][0] <= fill_ppn[PPN_BITS-1];
            end
          end
          FILL_FAULT: begin
            entry_status[i] <= STATUS_PAGE_FAULT;
          end
          FILL_BUS_ERROR: begin
            entry_status[i] <= STATUS_BUS_ERROR;
          end
          default: begin
          end
        endcase
      end

      if (align_valid && align_idx == QIDX_BITS'(i))
        entry_data[i] <= align_data;
    end
  end

  // Way protection and undrained store misses
  always_comb begin
    prot_queue = '0;
    prot_miss_queue = 1'b0;
    for (int j = 0; j < DEPTH; j++) begin
      if (entry_valid[j] && entry_set[j] == prot_set) begin
        if (entry_store[j] && entry_hit[j])
          prot_queue[entry_way[j]] = 1'b1;
        if (entry_open_miss[j])
          prot_miss_queue = 1'b1;
      end
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (look_next == next_index(look_ptr));
      assert (!(in_valid && count == COUNT_BITS'(DEPTH)));
      assert (!(result_valid && entry_state[result_idx] != S_LOOKUP));
      assert (!(ack_valid && entry_state[ack_idx] != S_SENT));
      assert (!(align_valid && entry_state[align_idx] != S_READ && entry_state[align_idx] != S_RAW));
    end
  end

endmodule
