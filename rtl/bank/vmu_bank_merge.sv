// Store merge buffer of one bank. Committed stores enter in order, store hits
// are merged into the data macro oldest first, and entries drain in order on
// wr_ once merged. The wr_ register is the oldest of the MERGE_DEPTH entries.
module vmu_bank_merge
  import vmu_pkg::*;
#(
  parameter int SLOTS = MERGE_DEPTH - 1,
  parameter int SLOT_BITS = 2
)
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  // Commit
  input  logic                                 commit_valid,
  input  logic                                 commit_hit,
  input  logic [SET_BITS-1:0]                  commit_set,
  input  logic [1:0]                           commit_way,
  input  logic [PPN_BITS-1:0]                  commit_ppn,
  input  logic [15:0]                          commit_mask,
  input  logic [127:0]                         commit_data,
  output logic                                 room_one,
  output logic                                 room_two,

  // Merge into the data macro
  output logic                                 rmw_valid,
  output logic [SLOT_BITS-1:0]                 rmw_idx,
  output logic [SET_BITS-1:0]                  rmw_set,
  output logic [1:0]                           rmw_way,
  output logic                                 rmw_full,
  output logic [SLOTS-1:0][15:0]               slot_mask,
  output logic [SLOTS-1:0][127:0]              slot_data,
  input  logic                                 merge_issue,
  input  logic [SLOT_BITS-1:0]                 merge_issue_idx,
  input  logic                                 merge_done,
  input  logic [SLOT_BITS-1:0]                 merge_done_idx,

  // Drain
  output logic                                 wr_valid,
  input  logic                                 wr_ready,
  output logic                                 wr_hit,
  output logic [SET_BITS-1:0]                  wr_set,
  output logic [1:0]                           wr_way,
  output logic [PPN_BITS-1:0]                  wr_ppn,
  output logic [15:0]                          wr_mask,
  output logic [127:0]                         wr_data,
  output logic                                 wr_busy,

  // Stores that later loads of the same slice wait for
  output logic [MERGE_DEPTH-1:0]               wait_valid,
  output logic [MERGE_DEPTH-1:0][SET_BITS-1:0] wait_set,

  // Way protection
  input  logic [SET_BITS-1:0]                  prot_set,
  output logic [WAYS-1:0]                      prot_merge,
  output logic                                 prot_miss_merge
);

  function automatic logic [SLOT_BITS-1:0] next_slot(input logic [SLOT_BITS-1:0] slot);
    if (slot == SLOT_BITS'(SLOTS - 1))
      return '0;
    return slot + 1'b1;
  endfunction

  // Entries
  logic [SLOTS-1:0]      slot_valid;
  logic [SLOTS-1:0]      slot_hit;
  logic [SLOTS-1:0]      slot_issued;
  logic [SLOTS-1:0]      slot_merged;
  logic [SLOTS-1:0]      slot_full;
  logic [SET_BITS-1:0]   slot_set [SLOTS];
  logic [1:0]            slot_way [SLOTS];
  logic [PPN_BITS-1:0]   slot_ppn [SLOTS];

  logic [SLOT_BITS-1:0]  head;
  logic [SLOT_BITS-1:0]  tail;
  logic [SLOT_BITS:0]    count;

  assign room_one = count < (SLOT_BITS + 1)'(SLOTS);
  assign room_two = count + 1'b1 < (SLOT_BITS + 1)'(SLOTS);

  // Drain register load
  logic head_ready;
  logic drain;

  assign head_ready = slot_valid[head] && slot_merged[head];
  assign drain = head_ready && (!wr_valid || wr_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
    end else if (!wr_valid || wr_ready) begin
      wr_valid <= head_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (drain) begin
      wr_hit <= slot_hit[head];
      wr_set <= slot_set[head];
      wr_way <= slot_way[head];
      wr_ppn <= slot_ppn[head];
      wr_mask <= slot_mask[head];
      wr_data <= slot_data[head];
    end
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (drain)
        head <= next_slot(head);
      if (commit_valid)
        tail <= next_slot(tail);
      count <= count + (SLOT_BITS + 1)'(commit_valid) - (SLOT_BITS + 1)'(drain);
    end
  end

  // Entry flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      for (int k = 0; k < SLOTS; k++) begin
        if (drain && head == SLOT_BITS'(k))
          slot_valid[k] <= 1'b0;

        if (commit_valid && tail == SLOT_BITS'(k)) begin
          slot_valid[k] <= 1'b1;
          slot_issued[k] <= !commit_hit;
          slot_merged[k] <= !commit_hit;
        end

        if (merge_issue && merge_issue_idx == SLOT_BITS'(k))
          slot_issued[k] <= 1'b1;

        if (merge_done && merge_done_idx == SLOT_BITS'(k))
          slot_merged[k] <= 1'b1;
      end
    end
  end

  // A free slot at the tail follows the commit port every cycle, and stops when the commit that fills it sets its
  // valid flag. Its load enable is thus decided by flip-flops alone: with commit_valid in it, ld_ready reached the
  // slots' clock-gate enables, which sample it a subtree's insertion delay before the registers' clock (run r09,
  // clock-gating setup at SS, -77.9 ps). The payload of a slot that is not valid is read nowhere.
  always_ff @(posedge clk) begin
    for (int k = 0; k < SLOTS; k++) begin
      if (tail == SLOT_BITS'(k) && !slot_valid[k]) begin
        slot_hit[k] <= commit_hit;
        slot_set[k] <= commit_set;
        slot_way[k] <= commit_way;
        slot_ppn[k] <= commit_ppn;
        slot_mask[k] <= commit_mask;
        slot_full[k] <= commit_mask == 16'hFFFF;
        slot_data[k] <= commit_data;
      end
    end
  end

  // Merge pointer, the oldest slot not yet issued. It steps over one issued
  // slot (a store miss) per cycle, so that no search over the slots reaches
  // the data macro pins.
  logic [SLOT_BITS-1:0] merge_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n)
      merge_ptr <= '0;
    else if (slot_valid[merge_ptr] && (slot_issued[merge_ptr] || merge_issue))
      merge_ptr <= next_slot(merge_ptr);
  end

  assign rmw_valid = slot_valid[merge_ptr] && !slot_issued[merge_ptr];
  assign rmw_idx = merge_ptr;

  assign rmw_set = slot_set[rmw_idx];
  assign rmw_way = slot_way[rmw_idx];
  assign rmw_full = slot_full[rmw_idx];

  // Wait sources: hits until their merge starts, misses until drained
  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      wait_valid[k] = slot_valid[k] && !(slot_hit[k] && slot_issued[k]);
      wait_set[k] = slot_set[k];
    end
    wait_valid[SLOTS] = wr_valid && !wr_hit;
    wait_set[SLOTS] = wr_set;
  end

  // Way protection and undrained store misses
  always_comb begin
    prot_merge = '0;
    prot_miss_merge = 1'b0;
    for (int k = 0; k < SLOTS; k++) begin
      if (slot_valid[k] && slot_set[k] == prot_set) begin
        if (slot_hit[k])
          prot_merge[slot_way[k]] = 1'b1;
        else
          prot_miss_merge = 1'b1;
      end
    end
    if (wr_valid && wr_set == prot_set) begin
      if (wr_hit)
        prot_merge[wr_way] = 1'b1;
      else
        prot_miss_merge = 1'b1;
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(commit_valid && count == (SLOT_BITS + 1)'(SLOTS)));
      assert (!(merge_issue && merge_issue_idx != merge_ptr));
    end
  end

  // Committed stores not yet drained
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_busy <= 1'b0;
    end else begin
      wr_busy <= commit_valid | (|slot_valid);
    end
  end

endmodule
