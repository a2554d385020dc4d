// Write path from the merge buffer drains to AXI AW, W and B.
// Drains enter a two-slot queue at one a cycle, straight from the bank pins into
// the free slot at the tail. A store hit reads its PPN from the physical tag of
// its way in the cycle it is taken, with the set fetched at the grant, and a
// store miss brings its PPN and closes the live load entries of its line. The
// head leaves as one AXI write of a 32-byte beat and stays in the pending-write
// table until its B response, so that no refill read passes it. Drains keep
// their slice in a three-entry ring from the cycle they are taken to their W
// transfer, since slots, AW and W all keep drain order.
module vmu_write_path
  import vmu_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // Drains from the banks
  input  logic [BANKS-1:0]            wr_valid,
  output logic [BANKS-1:0]            wr_ready,
  input  logic [BANKS-1:0]            wr_hit,
  input  logic [BANKS*SET_BITS-1:0]   wr_set,
  input  logic [BANKS*2-1:0]          wr_way,
  input  logic [BANKS*PPN_BITS-1:0]   wr_ppn,
  input  logic [BANKS*16-1:0]         wr_mask,
  input  logic [BANKS*128-1:0]        wr_data,

  // Physical tag read
  output logic                        tag_read,
  output logic [SET_BITS-1:0]         tag_set,
  input  logic                        tag_grant,
  input  logic [WAYS*PPN_BITS-1:0]    tag_ppn,

  // Pending-write query from the miss check
  input  logic [PPN_BITS-1:0]         query_ppn,
  input  logic [SET_BITS-1:0]         query_set,
  output logic                        query_match,

  // Live load entries of the line are closed
  output logic                        close_valid,
  output logic [PPN_BITS-1:0]         close_ppn,
  output logic [SET_BITS-1:0]         close_set,

  // Ways the broadcast scheduler must not replace
  input  logic [SET_BITS-1:0]         hold_set,
  output logic [WAYS-1:0]             hold_ways,

  output logic                        write_retired,
  output logic                        err_valid,
  output logic [PA_BITS-1:0]          err_addr,
  output logic                        idle,

  // AXI write channels
  output logic                        axi_awvalid,
  input  logic                        axi_awready,
  output logic [3:0]                  axi_awid,
  output logic [PA_BITS-1:0]          axi_awaddr,
  output logic [7:0]                  axi_awlen,
  output logic [2:0]                  axi_awsize,
  output logic [1:0]                  axi_awburst,
  output logic [3:0]                  axi_awcache,
  output logic [2:0]                  axi_awprot,
  output logic                        axi_wvalid,
  input  logic                        axi_wready,
  output logic [255:0]                axi_wdata,
  output logic [31:0]                 axi_wstrb,
  output logic                        axi_wlast,
  input  logic                        axi_bvalid,
  output logic                        axi_bready,
  input  logic [3:0]                  axi_bid,
  input  logic [1:0]                  axi_bresp
);

  // The bank pins feed only flip-flops and the grant. wr_ready leaves a
  // flip-flop, so a drain is taken a cycle after the grant, and the second slot
  // covers the drain taken while the first one leaves.
  localparam int SLOTS = 2;
  localparam int SLOT_BITS = 1;
  localparam int PENDING = 8;

  // Drain queue
  logic                slot_hit [0:SLOTS-1];
  logic [1:0]          slot_bank [0:SLOTS-1];
  logic [SET_BITS-1:0] slot_set [0:SLOTS-1];
  logic [1:0]          slot_way [0:SLOTS-1];
  logic [PPN_BITS-1:0] slot_ppn [0:SLOTS-1];
  logic [SLOTS-1:0]    slot_known;
  logic [SLOTS-1:0]    slot_reading;
  logic [SLOTS-1:0]    slot_used;

  logic [SLOT_BITS-1:0] slot_tail;
  logic [SLOT_BITS-1:0] slot_head;

  // Bank arbitration
  // The choice is made a cycle ahead from wr_valid. A bank taken this cycle gets
  // wr_ready again only when no other bank waits, since its next drain is not
  // visible yet. first is one-hot on the bank that leads the round-robin order,
  // so each bank wins by a flat AND-OR over the four possible leaders.
  logic [BANKS-1:0]    first;
  logic [BANKS-1:0]    waiting;
  logic [BANKS-1:0]    pick;
  logic [BANKS-1:0]    choice;
  logic [BANKS-1:0]    accept_vector;
  logic                accept;
  logic [1:0]          accept_bank;
  logic                accept_hit;
  logic [SET_BITS-1:0] accept_set;
  logic [1:0]          accept_way;
  logic [PPN_BITS-1:0] accept_ppn;
  logic [15:0]         accept_mask;
  logic [127:0]        accept_data;
  logic                pop;
  logic                room;
  logic                found;
  logic                ahead;

  assign accept_vector = wr_valid & wr_ready;
  assign accept = |accept_vector;
  assign waiting = wr_valid & ~wr_ready;

  // The field select follows the one-hot registered wr_ready, so only the enable waits for wr_valid
  always_comb begin
    accept_bank = '0;
    accept_hit = 1'b0;
    accept_set = '0;
    accept_way = '0;
    accept_ppn = '0;
    accept_mask = '0;
    accept_data = '0;
    for (int b = 0; b < BANKS; b++) begin
      accept_bank = accept_bank | ({2{wr_ready[b]}} & 2'(b));
      accept_hit = accept_hit | (wr_ready[b] & wr_hit[b]);
      accept_set = accept_set | ({SET_BITS{wr_ready[b]}} & wr_set[b*SET_BITS +: SET_BITS]);
      accept_way = accept_way | ({2{wr_ready[b]}} & wr_way[b*2 +: 2]);
      accept_ppn = accept_ppn | ({PPN_BITS{wr_ready[b]}} & wr_ppn[b*PPN_BITS +: PPN_BITS]);
      accept_mask = accept_mask | ({16{wr_ready[b]}} & wr_mask[b*16 +: 16]);
      accept_data = accept_data | ({128{wr_ready[b]}} & wr_data[b*128 +: 128]);
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      pick[b] = 1'b0;
      for (int r = 0; r < BANKS; r++) begin
        ahead = 1'b0;
        for (int k = 0; k < (b - r + BANKS) % BANKS; k++) begin
          ahead = ahead | waiting[(r + k) % BANKS];
        end
        pick[b] = pick[b] | (first[r] & ~ahead);
      end
      pick[b] = pick[b] & waiting[b];
    end
  end

  assign found = |waiting;
  assign choice = found ? pick : accept_vector;

  // Room for a drain taken next cycle. The grant is counted as a drain, whether
  // or not its bank has one, so room comes from flip-flops and the pop alone.
  // pop waits for flip-flops only, and a pop always frees a slot. Both slots are
  // used only in a cycle without a grant.
  assign room = pop | ~(|slot_used) | (~(&slot_used) & ~(|wr_ready));

  // Slice ring
  // The ring also needs a free entry for the grant. Its count takes the W
  // transfer of this cycle, so a stream of drains keeps one a cycle with three
  // entries.
  localparam int RING = 3;

  logic [127:0] ring_data [0:RING-1];
  logic [15:0]  ring_mask [0:RING-1];
  logic [1:0]   ring_tail;
  logic [1:0]   ring_head;
  logic [1:0]   ring_count;
  logic         w_take;
  logic         ring_room;
  logic         grant_room;

  assign ring_room = {1'b0, ring_count} + {2'd0, |wr_ready} - {2'd0, w_take} < 3'(RING);
  assign grant_room = room & ring_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ready <= '0;
      first <= BANKS'(1);
    end else if (grant_room) begin
      wr_ready <= choice;
      if (found) begin
        first <= {pick[BANKS-2:0], pick[BANKS-1]};
      end
    end else begin
      wr_ready <= '0;
    end
  end

  // Physical tag read for store hits
  // A bank granted from waiting still shows the same drain when it is taken a
  // cycle later, so the picked bank's set and hit bit are registered with the
  // grant, and a store hit reads its tag in the cycle it is taken, from
  // flip-flops. A drain taken on a bank's repeated grant, or one whose read
  // finds the port busy, reads once it is at the head.
  logic                 capture;
  logic [SLOT_BITS-1:0] capture_slot;
  logic                 fetch_granted;
  logic                 fetch_hit;
  logic                 fetch_read;
  logic [SET_BITS-1:0]  pick_set;
  logic [SET_BITS-1:0]  fetch_set;
  logic                 retry_read;
  logic [SLOT_BITS-1:0] read_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_granted <= 1'b0;
    end else begin
      fetch_granted <= grant_room & found;
    end
  end

  always_comb begin
    pick_set = '0;
    for (int b = 0; b < BANKS; b++) begin
      pick_set = pick_set | ({SET_BITS{pick[b]}} & wr_set[b*SET_BITS +: SET_BITS]);
    end
  end

  always_ff @(posedge clk) begin
    fetch_hit <= |(pick & wr_hit);
    fetch_set <= pick_set;
  end

  assign fetch_read = fetch_granted & fetch_hit;

  // A fetched grant is always taken
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(fetch_read && !(accept && accept_hit)));
    end
  end

  assign retry_read = slot_used[slot_head] & ~slot_known[slot_head] & ~slot_reading[slot_head];
  assign tag_read = retry_read | fetch_read;
  assign read_slot = retry_read ? slot_head : slot_tail;
  assign tag_set = retry_read ? slot_set[slot_head] : fetch_set;

  // PPN of the head: the captured tag, or the one held in the slot
  logic [WAYS-1:0]     capture_way;
  logic                capture_head;
  logic [PPN_BITS-1:0] way_ppn;
  logic [PPN_BITS-1:0] head_ppn;

  always_comb begin
    capture_head = capture & (capture_slot == slot_head);
    way_ppn = '0;
    head_ppn = capture_head ? '0 : slot_ppn[slot_head];
    for (int w = 0; w < WAYS; w++) begin
      way_ppn = way_ppn | ({PPN_BITS{capture_way[w]}} & tag_ppn[w*PPN_BITS +: PPN_BITS]);
      head_ppn = head_ppn | ({PPN_BITS{capture_head & capture_way[w]}} & tag_ppn[w*PPN_BITS +: PPN_BITS]);
    end
  end

  // Head completion
  // The head leaves into the free one of two output entries, so pop waits for
  // flip-flops only and never for axi_awready or axi_wready.
  logic [PENDING-1:0]  pending_used;
  logic                head_ready;
  logic [1:0]          out_aw_valid;
  logic [1:0]          out_w_valid;
  logic                out_tail;
  logic                out_free;
  logic [PA_BITS-1:0]  head_addr;

  assign head_ready = slot_used[slot_head] & (slot_known[slot_head] | capture_head) & ~(&pending_used);
  assign out_free = ~out_aw_valid[out_tail] & ~out_w_valid[out_tail];
  assign pop = head_ready & out_free;
  assign head_addr = {head_ppn, slot_set[slot_head], slot_bank[slot_head], 4'd0};

  // Queue pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_tail <= '0;
      slot_head <= '0;
      slot_used <= '0;
      capture <= 1'b0;
    end else begin
      capture <= tag_grant;
      if (accept) begin
        slot_tail <= slot_tail + SLOT_BITS'(1);
      end
      if (pop) begin
        slot_head <= slot_head + SLOT_BITS'(1);
      end
      for (int s = 0; s < SLOTS; s++) begin
        if (accept && slot_tail == SLOT_BITS'(s)) begin
          slot_used[s] <= 1'b1;
        end else if (pop && slot_head == SLOT_BITS'(s)) begin
          slot_used[s] <= 1'b0;
        end
      end
    end
  end

  // The way of the read slot is decoded at the grant, so the tag select in the
  // capture cycle waits for no slot select. A fetch reads the slot that is
  // written in the same cycle, whose way is still the accepted drain's.
  logic [1:0] read_way;

  assign read_way = retry_read ? slot_way[slot_head] : accept_way;

  always_ff @(posedge clk) begin
    if (tag_grant) begin
      capture_slot <= read_slot;
      for (int w = 0; w < WAYS; w++) begin
        capture_way[w] <= (read_way == 2'(w));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && capture) begin
      assert (capture_way == WAYS'(1) << slot_way[capture_slot]);
    end
  end

  // Queue contents
  // The free slot at the tail follows the selected bank's pins, so a drain is
  // written by the cycle it is taken in without an enable from wr_valid. The
  // room rule keeps the tail slot free whenever a drain can be taken, and a read
  // of the tail slot in that cycle marks it as reading after the write.
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (!slot_used[s] && slot_tail == SLOT_BITS'(s)) begin
        slot_hit[s] <= accept_hit;
        slot_bank[s] <= accept_bank;
        slot_set[s] <= accept_set;
        slot_way[s] <= accept_way;
        slot_ppn[s] <= accept_ppn;
        slot_known[s] <= ~accept_hit;
        slot_reading[s] <= 1'b0;
      end
      if (tag_grant && read_slot == SLOT_BITS'(s)) begin
        slot_reading[s] <= 1'b1;
      end
      if (capture && capture_slot == SLOT_BITS'(s)) begin
        slot_known[s] <= 1'b1;
        slot_reading[s] <= 1'b0;
        slot_ppn[s] <= way_ppn;
      end
    end
  end

  // A drain is never taken into a used slot
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(accept && slot_used[slot_tail]));
    end
  end

  // Close request for a store miss, the cycle after it is taken
  // The line is kept in its own register rather than read from the slot, so
  // that the miss queue's close compare starts from a flip-flop and not from a
  // slot select behind it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_valid <= 1'b0;
    end else begin
      close_valid <= accept & ~accept_hit;
    end
  end

  always_ff @(posedge clk) begin
    close_ppn <= accept_ppn;
    close_set <= accept_set;
  end

  // Write address and data
  // Each channel reads the two output entries in order from its own pointer.
  // The ready inputs only move that pointer and clear a valid bit.
  logic               aw_head;
  logic               w_head;
  logic [PA_BITS-6:0] out_addr [0:1];
  logic [1:0]         out_upper;

  assign axi_awvalid = out_aw_valid[aw_head];
  assign axi_wvalid = out_w_valid[w_head];
  assign axi_awaddr = {out_addr[aw_head], 5'd0};
  assign axi_wdata = {ring_data[ring_head], ring_data[ring_head]};
  assign axi_wstrb = out_upper[w_head] ? {ring_mask[ring_head], 16'd0} : {16'd0, ring_mask[ring_head]};
  assign axi_awid = 4'd0;
  assign axi_awlen = 8'd0;
  assign axi_awsize = 3'd5;
  assign axi_awburst = 2'b01;
  assign axi_awcache = 4'b0011;
  assign axi_awprot = 3'b000;
  assign axi_wlast = 1'b1;
  assign axi_bready = 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_aw_valid <= '0;
      out_w_valid <= '0;
      out_tail <= 1'b0;
      aw_head <= 1'b0;
      w_head <= 1'b0;
    end else begin
      if (pop) begin
        out_tail <= ~out_tail;
      end
      if (axi_awready && out_aw_valid[aw_head]) begin
        aw_head <= ~aw_head;
      end
      if (axi_wready && out_w_valid[w_head]) begin
        w_head <= ~w_head;
      end
      for (int o = 0; o < 2; o++) begin
        if (pop && out_tail == 1'(o)) begin
          out_aw_valid[o] <= 1'b1;
          out_w_valid[o] <= 1'b1;
        end else begin
          if (axi_awready && aw_head == 1'(o)) begin
            out_aw_valid[o] <= 1'b0;
          end
          if (axi_wready && w_head == 1'(o)) begin
            out_w_valid[o] <= 1'b0;
          end
        end
      end
    end
  end

  // The slice goes to both halves of the beat, and the strobe picks the half by PA[4].
  // The free entry at the tail follows the head, so its enable comes from flip-flops.
  always_ff @(posedge clk) begin
    for (int o = 0; o < 2; o++) begin
      if (out_tail == 1'(o) && !out_aw_valid[o] && !out_w_valid[o]) begin
        out_addr[o] <= head_addr[PA_BITS-1:5];
        out_upper[o] <= head_addr[4];
      end
    end
  end

  // Ring pointers. The free entry at the tail follows the selected bank's pins,
  // like the tail slot, and the head is the slice of the oldest W transfer.
  assign w_take = axi_wready & out_w_valid[w_head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_tail <= '0;
      ring_head <= '0;
      ring_count <= '0;
    end else begin
      if (accept) begin
        ring_tail <= (ring_tail == 2'(RING - 1)) ? '0 : ring_tail + 2'd1;
      end
      if (w_take) begin
        ring_head <= (ring_head == 2'(RING - 1)) ? '0 : ring_head + 2'd1;
      end
      ring_count <= ring_count + {1'b0, accept} - {1'b0, w_take};
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < RING; r++) begin
      if (ring_tail == 2'(r) && ring_count != 2'(RING)) begin
        ring_data[r] <= accept_data;
        ring_mask[r] <= accept_mask;
      end
    end
  end

  // A drain is taken only into a free ring entry
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(accept && ring_count == 2'(RING)));
    end
  end

  // Pending-write table, in AW order, which is also B order
  logic [PA_BITS-5:0]  pending_addr [0:PENDING-1];
  logic [2:0]          pending_tail;
  logic [2:0]          pending_head;
  logic                retire;
  logic                b_valid;
  logic                b_error;

  // The write response is registered before it retires an entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= axi_bvalid;
    end
  end

  always_ff @(posedge clk) begin
    b_error <= (axi_bresp != 2'b00);
  end

  assign retire = b_valid & (|pending_used);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_tail <= '0;
      pending_head <= '0;
      pending_used <= '0;
      write_retired <= 1'b0;
    end else begin
      write_retired <= retire;
      if (pop) begin
        pending_tail <= pending_tail + 3'd1;
      end
      if (retire) begin
        pending_head <= pending_head + 3'd1;
      end
      for (int p = 0; p < PENDING; p++) begin
        if (pop && pending_tail == 3'(p)) begin
          pending_used[p] <= 1'b1;
        end else if (retire && pending_head == 3'(p)) begin
          pending_used[p] <= 1'b0;
        end
      end
    end
  end

  // The free entry at the tail follows the head in the same way
  always_ff @(posedge clk) begin
    if (!pending_used[pending_tail]) begin
      pending_addr[pending_tail] <= head_addr[PA_BITS-1:4];
    end
  end

  // Error capture
  // The retired entry is read a cycle after its B response, from a copy of its
  // index, because the table read behind pending_head is too long for the wires
  // of the north strip. The entry is free by then but is not written before the
  // end of that cycle, so it still holds the address.
  logic       error_pending;
  logic [2:0] error_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_pending <= 1'b0;
      err_valid <= 1'b0;
    end else begin
      error_pending <= retire & b_error;
      err_valid <= error_pending;
    end
  end

  always_ff @(posedge clk) begin
    error_entry <= pending_head;
    if (error_pending) begin
      err_addr <= {pending_addr[error_entry][PA_BITS-5:1], 5'd0};
    end
  end

  // Pending-write query against the table and the queue
  // A store hit whose PPN is not read yet matches on its set alone.
  always_comb begin
    query_match = 1'b0;
    for (int p = 0; p < PENDING; p++) begin
      query_match = query_match | (pending_used[p] & (pending_addr[p][PA_BITS-5:2] == {query_ppn, query_set}));
    end
    for (int s = 0; s < SLOTS; s++) begin
      query_match = query_match | (slot_used[s] & (slot_set[s] == query_set) & (~slot_known[s] | (slot_ppn[s] == query_ppn)));
    end
  end

  // Store hits whose PPN is not read yet keep their way
  always_comb begin
    hold_ways = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_used[s] && slot_hit[s] && !slot_known[s] && slot_set[s] == hold_set) begin
        hold_ways[slot_way[s]] = 1'b1;
      end
    end
  end

  assign idle = ~(|slot_used) & ~(|pending_used) & ~(|out_aw_valid) & ~(|out_w_valid);

endmodule
