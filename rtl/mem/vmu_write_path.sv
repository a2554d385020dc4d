// Write path from the merge buffer drains to AXI AW, W and B.
// A drain is held in a two-slot queue while its set is read from the physical
// tags: a hit drain takes its PPN from its way, and a miss drain learns whether its
// line is resident, in which case it sends an update broadcast to its own bank.
// The head then goes out as one AXI write of a 32-byte beat and stays in the
// pending-write table until its B response, so that no refill read passes it.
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
  output logic [SET_BITS-1:0]         tag_valid_set,
  input  logic [WAYS-1:0]             tag_valid,
  input  logic                        install_active,

  // Pending-write query from the miss check
  input  logic [PPN_BITS-1:0]         query_ppn,
  input  logic [SET_BITS-1:0]         query_set,
  output logic [9:0]                  query_match,

  // Live load entries of the line are closed
  output logic                        close_valid,
  output logic [PPN_BITS-1:0]         close_ppn,
  output logic [SET_BITS-1:0]         close_set,

  // Ways the broadcast scheduler must not replace
  input  logic [SET_BITS-1:0]         hold_set,
  output logic [WAYS-1:0]             hold_ways,

  // Update broadcast
  output logic                        update_valid,
  output logic [1:0]                  update_bank,
  output logic [SET_BITS-1:0]         update_set,
  output logic [1:0]                  update_way,
  output logic [15:0]                 update_mask,
  output logic [127:0]                update_data,
  input  logic                        update_done,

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

  localparam int SLOTS = 2;
  localparam int SLOT_BITS = 1;
  localparam int PENDING = 8;

  // Drain queue
  logic                slot_hit [0:SLOTS-1];
  logic [1:0]          slot_bank [0:SLOTS-1];
  logic [SET_BITS-1:0] slot_set [0:SLOTS-1];
  logic [1:0]          slot_way [0:SLOTS-1];
  logic [PPN_BITS-1:0] slot_ppn [0:SLOTS-1];
  logic [15:0]         slot_mask [0:SLOTS-1];
  logic [127:0]        slot_data [0:SLOTS-1];
  logic                slot_known [0:SLOTS-1];
  logic                slot_checked [0:SLOTS-1];
  logic                slot_resident [0:SLOTS-1];
  logic [1:0]          slot_resident_way [0:SLOTS-1];
  logic [SLOTS-1:0]    slot_used;

  logic [SLOT_BITS-1:0] slot_tail;
  logic [SLOT_BITS-1:0] slot_read;
  logic [SLOT_BITS-1:0] slot_head;
  logic [SLOT_BITS:0]   slot_count;
  logic [SLOT_BITS:0]   slot_unread;

  // Bank arbitration
  // wr_ready comes from a flip-flop, so the choice is made a cycle ahead from
  // wr_valid, which a bank holds until its transfer.
  logic [1:0]          rotate;
  logic [BANKS-1:0]    choice;
  logic [1:0]          choice_index;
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
  logic [SLOT_BITS:0]  count_next;
  logic [1:0]          candidate;
  logic                found;

  assign accept_vector = wr_valid & wr_ready;
  assign accept = |accept_vector;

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
    choice = '0;
    choice_index = '0;
    found = 1'b0;
    for (int i = 0; i < BANKS; i++) begin
      candidate = rotate + 2'(i);
      if (!found && wr_valid[candidate] && !accept_vector[candidate]) begin
        choice[candidate] = 1'b1;
        choice_index = candidate;
        found = 1'b1;
      end
    end
  end

  assign count_next = slot_count + (SLOT_BITS+1)'(accept) - (SLOT_BITS+1)'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ready <= '0;
      rotate <= '0;
    end else begin
      wr_ready <= (count_next < (SLOT_BITS+1)'(SLOTS)) ? choice : '0;
      if (found && count_next < (SLOT_BITS+1)'(SLOTS)) begin
        rotate <= choice_index + 2'd1;
      end
    end
  end

  // Physical tag read, held back while a refill of the same set may change the tags
  logic                capture;
  logic [SLOT_BITS-1:0] capture_slot;

  // The read waits out any refill broadcast, which keeps the set compare off the macro address.
  logic [WAYS-1:0]     capture_valid;

  assign tag_read = (slot_unread != '0) & ~install_active;
  assign tag_set = slot_set[slot_read];
  assign tag_valid_set = slot_set[slot_read];

  always_ff @(posedge clk) begin
    if (tag_grant) begin
      capture_valid <= tag_valid;
    end
  end

  // Tag result
  logic [PPN_BITS-1:0] way_ppn;
  logic [WAYS-1:0]     tag_match;
  logic [1:0]          match_way;

  always_comb begin
    way_ppn = tag_ppn[slot_way[capture_slot]*PPN_BITS +: PPN_BITS];
    match_way = '0;
    for (int w = 0; w < WAYS; w++) begin
      tag_match[w] = capture_valid[w] & (tag_ppn[w*PPN_BITS +: PPN_BITS] == slot_ppn[capture_slot]);
    end
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (tag_match[w]) begin
        match_way = 2'(w);
      end
    end
  end

  // Head completion
  logic                aw_pending;
  logic                w_pending;
  logic [3:0]          pending_count;
  logic                head_ready;
  logic                head_update;
  logic [PA_BITS-1:0]  head_addr;

  assign head_update = slot_resident[slot_head] & ~slot_hit[slot_head];
  assign head_ready = (slot_count != '0) & slot_checked[slot_head];
  assign pop = head_ready & ~aw_pending & ~w_pending & (pending_count != 4'(PENDING)) & ~update_valid;
  assign head_addr = {slot_ppn[slot_head], slot_set[slot_head], slot_bank[slot_head], 4'd0};

  // Queue pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_tail <= '0;
      slot_read <= '0;
      slot_head <= '0;
      slot_count <= '0;
      slot_unread <= '0;
      slot_used <= '0;
      capture <= 1'b0;
    end else begin
      slot_count <= count_next;
      slot_unread <= slot_unread + (SLOT_BITS+1)'(accept) - (SLOT_BITS+1)'(tag_grant);
      capture <= tag_grant;
      if (accept) begin
        slot_tail <= slot_tail + SLOT_BITS'(1);
      end
      if (tag_grant) begin
        slot_read <= slot_read + SLOT_BITS'(1);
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

  always_ff @(posedge clk) begin
    if (tag_grant) begin
      capture_slot <= slot_read;
    end
  end

  // Queue contents
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (accept && slot_tail == SLOT_BITS'(s)) begin
        slot_hit[s] <= accept_hit;
        slot_bank[s] <= accept_bank;
        slot_set[s] <= accept_set;
        slot_way[s] <= accept_way;
        slot_ppn[s] <= accept_ppn;
        slot_mask[s] <= accept_mask;
        slot_data[s] <= accept_data;
        slot_known[s] <= ~accept_hit;
        slot_checked[s] <= 1'b0;
        slot_resident[s] <= 1'b0;
      end
      if (capture && capture_slot == SLOT_BITS'(s)) begin
        slot_known[s] <= 1'b1;
        slot_checked[s] <= 1'b1;
        if (slot_hit[s]) begin
          slot_ppn[s] <= way_ppn;
        end else begin
          slot_resident[s] <= |tag_match;
          slot_resident_way[s] <= match_way;
        end
      end
    end
  end

  // Close request, a cycle after the tags are known
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_valid <= 1'b0;
    end else begin
      close_valid <= capture;
    end
  end

  always_ff @(posedge clk) begin
    close_ppn <= slot_hit[capture_slot] ? way_ppn : slot_ppn[capture_slot];
    close_set <= slot_set[capture_slot];
  end

  // Write address and data
  assign axi_awvalid = aw_pending & rst_n;
  assign axi_wvalid = w_pending & rst_n;
  assign axi_awid = 4'd0;
  assign axi_awlen = 8'd0;
  assign axi_awsize = 3'd5;
  assign axi_awburst = 2'b01;
  assign axi_awcache = 4'b0011;
  assign axi_awprot = 3'b000;
  assign axi_wlast = 1'b1;
  assign axi_bready = rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_pending <= 1'b0;
      w_pending <= 1'b0;
    end else begin
      if (pop) begin
        aw_pending <= 1'b1;
      end else if (axi_awready) begin
        aw_pending <= 1'b0;
      end
      if (pop) begin
        w_pending <= 1'b1;
      end else if (axi_wready) begin
        w_pending <= 1'b0;
      end
    end
  end

  // The slice goes to both halves of the beat, and the strobe picks the half by PA[4].
  // The same register carries an update broadcast, so no drain leaves while one waits.
  logic [127:0] write_slice;

  always_ff @(posedge clk) begin
    if (pop) begin
      axi_awaddr <= {head_addr[PA_BITS-1:5], 5'd0};
      write_slice <= slot_data[slot_head];
      axi_wstrb <= head_addr[4] ? {slot_mask[slot_head], 16'd0} : {16'd0, slot_mask[slot_head]};
    end
  end

  assign axi_wdata = {write_slice, write_slice};
  assign update_data = write_slice;

  // Pending-write table, in AW order, which is also B order
  logic [PA_BITS-5:0]  pending_addr [0:PENDING-1];
  logic [2:0]          pending_tail;
  logic [2:0]          pending_head;
  logic [PENDING-1:0]  pending_used;
  logic                retire;

  assign retire = axi_bvalid & (pending_count != 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_tail <= '0;
      pending_head <= '0;
      pending_count <= '0;
      pending_used <= '0;
      write_retired <= 1'b0;
      err_valid <= 1'b0;
    end else begin
      pending_count <= pending_count + 4'(pop) - 4'(retire);
      write_retired <= retire;
      err_valid <= retire & (axi_bresp != 2'b00);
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

  always_ff @(posedge clk) begin
    if (pop) begin
      pending_addr[pending_tail] <= head_addr[PA_BITS-1:4];
    end
    if (retire) begin
      err_addr <= {pending_addr[pending_head], 4'd0};
    end
  end

  // Pending-write query, one bit per table entry and queue slot
  // A hit drain whose PPN is not read yet matches on its set alone.
  always_comb begin
    for (int p = 0; p < PENDING; p++) begin
      query_match[p] = pending_used[p] & (pending_addr[p][PA_BITS-5:2] == {query_ppn, query_set});
    end
    for (int s = 0; s < SLOTS; s++) begin
      query_match[PENDING+s] = slot_used[s] & (slot_set[s] == query_set) & (~slot_known[s] | (slot_ppn[s] == query_ppn));
    end
  end

  // Held ways
  always_comb begin
    hold_ways = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_used[s] && slot_set[s] == hold_set) begin
        if (slot_hit[s]) begin
          hold_ways[slot_way[s]] = 1'b1;
        end else if (slot_resident[s]) begin
          hold_ways[slot_resident_way[s]] = 1'b1;
        end
      end
    end
    if (update_valid && update_set == hold_set) begin
      hold_ways[update_way] = 1'b1;
    end
  end

  // Update slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else if (pop && head_update) begin
      update_valid <= 1'b1;
    end else if (update_done) begin
      update_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop && head_update) begin
      update_bank <= slot_bank[slot_head];
      update_set <= slot_set[slot_head];
      update_way <= slot_resident_way[slot_head];
      update_mask <= slot_mask[slot_head];
    end
  end

  assign idle = (slot_count == '0) & (pending_count == 4'd0) & ~aw_pending & ~w_pending & ~update_valid & ~(|wr_valid);

endmodule
