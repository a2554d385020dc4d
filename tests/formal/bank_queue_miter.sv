// Request queue against a copy with one mutant, under one rule of the top

module bank_queue_miter
  import vmu_pkg::*;
#(
  parameter int DEPTH = REQ_DEPTH,
  parameter int HOLDS = FILL_LEAD + 1
)
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 in_valid,
  input  logic                                 in_store,
  input  logic [VTAG_BITS-1:0]                 in_vtag,
  input  logic [SET_BITS-1:0]                  in_set,
  input  logic [15:0]                          in_mask,
  input  logic [3:0]                           in_rotate,
  input  logic [127:0]                         in_wdata,
  input  logic                                 look_block,
  input  logic [HOLDS-1:0]                     hold_valid,
  input  logic [HOLDS-1:0][SET_BITS-1:0]       hold_set,
  input  logic [MERGE_DEPTH-1:0]               mb_wait_valid,
  input  logic [MERGE_DEPTH-1:0][SET_BITS-1:0] mb_wait_set,
  input  logic                                 result_valid,
  input  logic [QIDX_BITS-1:0]                 result_idx,
  input  logic                                 result_store,
  input  logic                                 result_hit,
  input  logic                                 result_writable,
  input  logic [1:0]                           result_way,
  input  logic                                 ack_valid,
  input  logic [QIDX_BITS-1:0]                 ack_idx,
  input  logic                                 ack_taken,
  input  logic [ENTRY_BITS-1:0]                ack_entry,
  input  logic                                 fill_valid,
  input  logic [2:0]                           fill_kind,
  input  logic [ENTRY_BITS-1:0]                fill_entry,
  input  logic [1:0]                           fill_way,
  input  logic                                 fill_install,
  input  logic [PPN_BITS-1:0]                  fill_ppn,
  input  logic [127:0]                         fill_data,
  input  logic                                 align_valid,
  input  logic [QIDX_BITS-1:0]                 align_idx,
  input  logic [127:0]                         align_data,
  input  logic                                 raw_busy,
  input  logic                                 ld_ready,
  input  logic                                 ld_drop,
  input  logic                                 mb_room_one,
  input  logic                                 mb_room_two,
  input  logic [SET_BITS-1:0]                  prot_set
);

  typedef struct packed {
    logic                   req_ready;
    logic                   look_read;
    logic                   look_fire;
    logic [QIDX_BITS-1:0]   look_idx;
    logic                   look_store;
    logic [SET_BITS-1:0]    look_set;
    logic [VTAG_BITS-1:0]   look_vtag;
    logic [3:0]             look_rotate;
    logic                   raw_load;
    logic [QIDX_BITS-1:0]   raw_idx;
    logic [3:0]             raw_rotate;
    logic [127:0]           raw_data;
    logic                   ld_valid;
    logic [127:0]           ld_data;
    logic [1:0]             ld_status;
    logic                   commit_valid;
    logic                   commit_hit;
    logic [SET_BITS-1:0]    commit_set;
    logic [1:0]             commit_way;
    logic [PPN_BITS-1:0]    commit_ppn;
    logic [15:0]            commit_mask;
    logic [127:0]           commit_data;
    logic [WAYS-1:0]        prot_queue;
    logic                   prot_miss_queue;
  } outputs_t;

  outputs_t original;
  outputs_t mutated;

  vmu_bank_queue #(.DEPTH(DEPTH), .HOLDS(HOLDS)) gold (
    .*,
    .req_ready (original.req_ready),
    .look_read (original.look_read),
    .look_fire (original.look_fire),
    .look_idx (original.look_idx),
    .look_store (original.look_store),
    .look_set (original.look_set),
    .look_vtag (original.look_vtag),
    .look_rotate (original.look_rotate),
    .raw_load (original.raw_load),
    .raw_idx (original.raw_idx),
    .raw_rotate (original.raw_rotate),
    .raw_data (original.raw_data),
    .ld_valid (original.ld_valid),
    .ld_data (original.ld_data),
    .ld_status (original.ld_status),
    .commit_valid (original.commit_valid),
    .commit_hit (original.commit_hit),
    .commit_set (original.commit_set),
    .commit_way (original.commit_way),
    .commit_ppn (original.commit_ppn),
    .commit_mask (original.commit_mask),
    .commit_data (original.commit_data),
    .prot_queue (original.prot_queue),
    .prot_miss_queue (original.prot_miss_queue)
  );

  vmu_bank_queue_mutant #(.DEPTH(DEPTH), .HOLDS(HOLDS)) gate (
    .*,
    .req_ready (mutated.req_ready),
    .look_read (mutated.look_read),
    .look_fire (mutated.look_fire),
    .look_idx (mutated.look_idx),
    .look_store (mutated.look_store),
    .look_set (mutated.look_set),
    .look_vtag (mutated.look_vtag),
    .look_rotate (mutated.look_rotate),
    .raw_load (mutated.raw_load),
    .raw_idx (mutated.raw_idx),
    .raw_rotate (mutated.raw_rotate),
    .raw_data (mutated.raw_data),
    .ld_valid (mutated.ld_valid),
    .ld_data (mutated.ld_data),
    .ld_status (mutated.ld_status),
    .commit_valid (mutated.commit_valid),
    .commit_hit (mutated.commit_hit),
    .commit_set (mutated.commit_set),
    .commit_way (mutated.commit_way),
    .commit_ppn (mutated.commit_ppn),
    .commit_mask (mutated.commit_mask),
    .commit_data (mutated.commit_data),
    .prot_queue (mutated.prot_queue),
    .prot_miss_queue (mutated.prot_miss_queue)
  );

  // Entries that wait on the broadcast's miss queue entry
  logic store_waits;
  logic load_waits;

  always_comb begin
    store_waits = 1'b0;
    load_waits = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if (gold.entry_valid[i] && gold.entry_state[i] == gold.S_WAIT && gold.entry_miss[i] == fill_entry) begin
        if (gold.entry_store[i])
          store_waits = 1'b1;
        else
          load_waits = 1'b1;
      end
    end
  end

  // Every register of the two copies
  logic entries_equal;
  logic pointers_equal;
  logic registers_equal;

  always_comb begin
    entries_equal = gold.entry_valid == gate.entry_valid
                 && gold.entry_store == gate.entry_store
                 && gold.entry_hit == gate.entry_hit
                 && gold.entry_open_miss == gate.entry_open_miss;
    for (int i = 0; i < DEPTH; i++) begin
      if (gold.entry_state[i] != gate.entry_state[i]
          || gold.entry_set[i] != gate.entry_set[i]
          || gold.entry_vtag[i] != gate.entry_vtag[i]
          || gold.entry_mask[i] != gate.entry_mask[i]
          || gold.entry_rotate[i] != gate.entry_rotate[i]
          || gold.entry_way[i] != gate.entry_way[i]
          || gold.entry_miss[i] != gate.entry_miss[i]
          || gold.entry_status[i] != gate.entry_status[i]
          || gold.entry_data[i] != gate.entry_data[i])
        entries_equal = 1'b0;
    end
  end

  assign pointers_equal = gold.head == gate.head
                       && gold.tail == gate.tail
                       && gold.look_ptr == gate.look_ptr
                       && gold.look_next == gate.look_next
                       && gold.resp_ptr == gate.resp_ptr
                       && gold.count == gate.count
                       && gold.req_ready == gate.req_ready;

  assign registers_equal = entries_equal && pointers_equal
                        && gold.next_valid == gate.next_valid
                        && gold.next_store == gate.next_store
                        && gold.next_set == gate.next_set
                        && gold.next_vtag == gate.next_vtag
                        && gold.next_rotate == gate.next_rotate
                        && gold.next_wait == gate.next_wait
                        && gold.replay_valid == gate.replay_valid
                        && gold.replay_idx == gate.replay_idx
                        && gold.replay_store == gate.replay_store
                        && gold.replay_set == gate.replay_set
                        && gold.replay_vtag == gate.replay_vtag
                        && gold.replay_rotate == gate.replay_rotate
                        && gold.ld_valid == gate.ld_valid
                        && gold.ld_data == gate.ld_data
                        && gold.ld_status == gate.ld_status
                        && gold.out_store == gate.out_store
                        && gold.out_hit == gate.out_hit
                        && gold.out_set == gate.out_set
                        && gold.out_way == gate.out_way
                        && gold.out_mask == gate.out_mask
                        && gold.out_ppn == gate.out_ppn;

  // Queue indexes stay below DEPTH from reset on. Beyond it, an array read
  // is undefined and would differ between the copies.
  logic indexes_valid;

  assign indexes_valid = gold.head < DEPTH
                      && gold.tail < DEPTH
                      && gold.look_ptr < DEPTH
                      && gold.look_next < DEPTH
                      && gold.resp_ptr < DEPTH
                      && gold.replay_idx < DEPTH;

  // The copies start from one arbitrary state, reset or not
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb begin
    if (!started)
      assume (registers_equal && indexes_valid);
  end

  // Broadcasts that the top never sends. A store miss is answered by a store
  // resolve or a fault, and a load miss, which merges only into a load entry,
  // by a refill, retag, fault or bus error (Ordering, replay and errors,
  // sections Misses and replay and Stores). This holds in reset as well,
  // where fill_valid is low from the first edge on.
`ifdef STORE_NEVER_REFILLED
  always_comb
    assume (!(fill_valid && fill_kind == FILL_REFILL && store_waits));
`endif
`ifdef LOAD_NEVER_RESOLVED
  always_comb
    assume (!(fill_valid && fill_kind == FILL_RESOLVE && load_waits));
`endif

  // Every output in every cycle, and the registers as the induction lemma
  always_comb
    assert (original == mutated);

`ifndef OUTPUTS_ONLY
  always_comb begin
    assert (registers_equal);
    assert (indexes_valid);
  end
`endif

endmodule
