// Unit bench for vmu_mem with bank stand-ins, an AXI memory model and an MMU model
module vmu_mem_tb;
  import vmu_pkg::*;

  logic clk = 1'b0;
  logic rst_n;
  logic [4:0] axi_rst_n;

  // The top drives the AXI output gates from copies of the same reset
  assign axi_rst_n = {5{rst_n}};
  int   cycle = 0;
  int   errors = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Device ports
  logic [BANKS-1:0]            miss_valid;
  logic [BANKS-1:0]            miss_store;
  logic [BANKS*VTAG_BITS-1:0]  miss_vtag;
  logic [BANKS*SET_BITS-1:0]   miss_set;
  logic [BANKS*QIDX_BITS-1:0]  miss_qidx;
  logic [BANKS-1:0]            miss_ack_valid;
  logic [BANKS*QIDX_BITS-1:0]  miss_ack_qidx;
  logic [BANKS-1:0]            miss_ack_taken;
  logic [BANKS*ENTRY_BITS-1:0] miss_ack_entry;
  logic                        fill_hold;
  logic [SET_BITS-1:0]         fill_hold_set;
  logic [BANKS*WAYS-1:0]       prot_ways;
  logic [BANKS-1:0]            prot_miss;
  logic [BANKS-1:0]            fill_valid;
  logic [2:0]                  fill_kind;
  logic [ENTRY_BITS-1:0]       fill_entry;
  logic [SET_BITS-1:0]         fill_set;
  logic [1:0]                  fill_way;
  logic                        fill_install;
  logic [VTAG_BITS-1:0]        fill_vtag;
  logic                        fill_writable;
  logic [PPN_BITS-1:0]         fill_ppn;
  logic [15:0]                 fill_mask;
  logic [BANKS*128-1:0]        fill_data;
  logic [BANKS-1:0]            wr_valid;
  logic [BANKS-1:0]            wr_ready;
  logic [BANKS-1:0]            wr_hit;
  logic [BANKS*SET_BITS-1:0]   wr_set;
  logic [BANKS*2-1:0]          wr_way;
  logic [BANKS*PPN_BITS-1:0]   wr_ppn;
  logic [BANKS*16-1:0]         wr_mask;
  logic [BANKS*128-1:0]        wr_data;
  logic [BANKS-1:0]            wr_busy;
  logic                        axi_arvalid;
  logic                        axi_arready;
  logic [3:0]                  axi_arid;
  logic [PA_BITS-1:0]          axi_araddr;
  logic [7:0]                  axi_arlen;
  logic [2:0]                  axi_arsize;
  logic [1:0]                  axi_arburst;
  logic [3:0]                  axi_arcache;
  logic [2:0]                  axi_arprot;
  logic                        axi_rvalid;
  logic                        axi_rready;
  logic [3:0]                  axi_rid;
  logic [255:0]                axi_rdata;
  logic [1:0]                  axi_rresp;
  logic                        axi_rlast;
  logic                        axi_awvalid;
  logic                        axi_awready;
  logic [3:0]                  axi_awid;
  logic [PA_BITS-1:0]          axi_awaddr;
  logic [7:0]                  axi_awlen;
  logic [2:0]                  axi_awsize;
  logic [1:0]                  axi_awburst;
  logic [3:0]                  axi_awcache;
  logic [2:0]                  axi_awprot;
  logic                        axi_wvalid;
  logic                        axi_wready;
  logic [255:0]                axi_wdata;
  logic [31:0]                 axi_wstrb;
  logic                        axi_wlast;
  logic                        axi_bvalid;
  logic                        axi_bready;
  logic [3:0]                  axi_bid;
  logic [1:0]                  axi_bresp;
  logic                        mmu_req_valid;
  logic                        mmu_req_ready;
  logic [VTAG_BITS-1:0]        mmu_req_vpn;
  logic                        mmu_rsp_valid;
  logic                        mmu_rsp_ready;
  logic                        mmu_rsp_fault;
  logic [PPN_BITS-1:0]         mmu_rsp_ppn;
  logic                        mmu_rsp_r;
  logic                        mmu_rsp_w;
  logic                        flush_start;
  logic                        flush_done;
  logic                        bist_clear_state;
  logic                        idle;
  logic                        ev_miss;
  logic                        ev_tlb_miss;
  logic                        err_valid;
  logic [PA_BITS-1:0]          err_addr;
  logic                        bist_sel;
  logic                        bist_ce;
  logic                        bist_we;
  logic [7:0]                  bist_addr;
  logic                        bist_data;
  logic                        bist_check;
  logic                        bist_expect;
  logic                        bist_clear;
  logic [4:0]                  bist_fail;

  vmu_mem dut (.*);

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // MMU model: every page maps to {1, VPN} except the synonym pairs below
  localparam logic [26:0] PAGE_PLAIN = 27'h0000100;
  localparam logic [26:0] PAGE_FAULT = 27'h000DEAD;
  localparam logic [26:0] PAGE_A = 27'h000AAAA;
  localparam logic [26:0] PAGE_B = 27'h000BBBB;
  localparam logic [26:0] PAGE_C = 27'h000CCC0;
  localparam logic [26:0] PAGE_D = 27'h000DDD0;
  localparam logic [26:0] PAGE_READ_ONLY = 27'h000C0DE;

  function automatic logic [27:0] page_ppn(input logic [26:0] vpn);
    if (vpn == PAGE_B) begin
      return {1'b1, PAGE_A};
    end
    if (vpn == PAGE_D) begin
      return {1'b1, PAGE_C};
    end
    return {1'b1, vpn};
  endfunction

  int          mmu_requests = 0;
  int          mmu_due = -1;
  logic [26:0] mmu_vpn_held;

  always @(posedge clk) begin
    if (rst_n && mmu_req_valid && mmu_req_ready) begin
      mmu_requests <= mmu_requests + 1;
      mmu_vpn_held <= mmu_req_vpn;
      mmu_due <= cycle + 3;
    end
    if (rst_n && mmu_rsp_valid && mmu_rsp_ready) begin
      mmu_due <= -1;
    end
  end

  always @(negedge clk) begin
    mmu_req_ready = 1'b1;
    mmu_rsp_valid = (mmu_due >= 0) && (cycle >= mmu_due);
    mmu_rsp_fault = (mmu_vpn_held == PAGE_FAULT);
    mmu_rsp_ppn = page_ppn(mmu_vpn_held);
    mmu_rsp_r = 1'b1;
    mmu_rsp_w = (mmu_vpn_held != PAGE_READ_ONLY);
  end

  // AXI read model
  // A line's data is its address in every word, with the upper beat's words
  // inverted in bit 0, so that every line and half can be told apart.
  logic        ar_block = 1'b0;
  logic        r_block = 1'b0;
  logic        upper_block = 1'b0;
  logic [33:0] read_error_line = '1;
  int          ar_count = 0;
  int          ar_first_cycle = -1;
  logic [39:0] ar_log [0:255];
  int          ar_cycle_log [0:255];
  int          r_head = 0;
  int          r_beat = 0;
  int          rready_low = 0;
  logic [511:0] r_line;

  function automatic logic [511:0] line_of(input logic [39:0] pa);
    return {{8{pa[31:0] ^ 32'd1}}, {8{pa[31:0]}}};
  endfunction

  always @(posedge clk) begin
    if (rst_n && axi_arvalid && ar_first_cycle < 0) begin
      ar_first_cycle <= cycle;
    end
    if (rst_n && axi_arvalid && axi_arready) begin
      ar_log[ar_count] <= axi_araddr;
      ar_cycle_log[ar_count] <= cycle;
      ar_count <= ar_count + 1;
      if (axi_arlen != 8'd1 || axi_arsize != 3'd5 || axi_arid != 4'd0 || axi_araddr[5:0] != 6'd0 || axi_arburst != 2'b01) begin
        fail("AR fields");
      end
    end
    if (rst_n && axi_rvalid && !axi_rready) begin
      rready_low <= rready_low + 1;
    end
    if (rst_n && axi_rvalid && axi_rready) begin
      if (r_beat == 1) begin
        r_head <= r_head + 1;
        r_beat <= 0;
      end else begin
        r_beat <= 1;
      end
    end
  end

  always @(negedge clk) begin
    axi_arready = ~ar_block;
    axi_rvalid = (r_head < ar_count) && (cycle >= ar_cycle_log[r_head] + 4) && !r_block && !(upper_block && r_beat == 1);
    axi_rid = 4'd0;
    axi_rlast = (r_beat == 1);
    r_line = line_of(ar_log[r_head]);
    axi_rdata = r_beat == 1 ? r_line[511:256] : r_line[255:0];
    axi_rresp = (ar_log[r_head][39:6] == read_error_line) ? 2'b10 : 2'b00;
  end

  // AXI write model
  logic         b_block = 1'b0;
  logic [35:0]  write_error_slice = '1;
  int           aw_count = 0;
  int           w_count = 0;
  int           b_count = 0;
  int           b_last_cycle = -1;
  logic [39:0]  aw_log [0:255];
  int           aw_cycle_log [0:255];
  logic [255:0] w_data_log [0:255];
  logic [31:0]  w_strb_log [0:255];

  always @(posedge clk) begin
    if (rst_n && axi_awvalid && axi_awready) begin
      aw_log[aw_count] <= axi_awaddr;
      aw_cycle_log[aw_count] <= cycle;
      aw_count <= aw_count + 1;
      if (axi_awlen != 8'd0 || axi_awsize != 3'd5 || axi_awid != 4'd0) begin
        fail("AW fields");
      end
    end
    if (rst_n && axi_wvalid && axi_wready) begin
      w_data_log[w_count] <= axi_wdata;
      w_strb_log[w_count] <= axi_wstrb;
      w_count <= w_count + 1;
      if (!axi_wlast) begin
        fail("WLAST low");
      end
    end
    if (rst_n && axi_bvalid && axi_bready) begin
      b_count <= b_count + 1;
      b_last_cycle <= cycle;
    end
  end

  // The slice address of write n is kept to choose its response
  logic [35:0] slice_log [0:255];

  always @(negedge clk) begin
    axi_awready = 1'b1;
    axi_wready = 1'b1;
    axi_bvalid = ~b_block && (b_count < aw_count) && (b_count < w_count);
    axi_bid = 4'd0;
    axi_bresp = (slice_log[b_count] == write_error_slice) ? 2'b10 : 2'b00;
  end

  always @(posedge clk) begin
    if (rst_n && axi_wvalid && axi_wready) begin
      slice_log[w_count] <= {axi_awaddr[39:5], axi_wstrb[16]};
    end
  end

  // Errors reported
  int          err_count = 0;
  logic [39:0] err_last;

  always @(posedge clk) begin
    if (rst_n && err_valid) begin
      err_count <= err_count + 1;
      err_last <= err_addr;
    end
  end

  // Bank stand-ins: misses are answered exactly MISS_ACK_LATENCY cycles later
  logic                 expect_ack [0:BANKS-1][0:3];
  logic [QIDX_BITS-1:0] expect_qidx [0:BANKS-1][0:3];
  logic                 ack_taken [0:BANKS-1][0:31];
  logic [2:0]           ack_entry [0:BANKS-1][0:31];
  int                   miss_cycle = -1;

  initial begin
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < 4; i++) begin
        expect_ack[b][i] = 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (rst_n && miss_valid[b]) begin
        expect_ack[b][(cycle + MISS_ACK_LATENCY) % 4] <= 1'b1;
        expect_qidx[b][(cycle + MISS_ACK_LATENCY) % 4] <= miss_qidx[b*QIDX_BITS +: QIDX_BITS];
        miss_cycle <= cycle;
      end
      if (rst_n && miss_ack_valid[b]) begin
        if (!expect_ack[b][cycle % 4] || expect_qidx[b][cycle % 4] != miss_ack_qidx[b*QIDX_BITS +: QIDX_BITS]) begin
          fail($sformatf("unexpected ack on bank %0d", b));
        end
        ack_taken[b][miss_ack_qidx[b*QIDX_BITS +: QIDX_BITS]] <= miss_ack_taken[b];
        ack_entry[b][miss_ack_qidx[b*QIDX_BITS +: QIDX_BITS]] <= miss_ack_entry[b*ENTRY_BITS +: ENTRY_BITS];
      end else if (rst_n && expect_ack[b][cycle % 4]) begin
        fail($sformatf("missing ack on bank %0d", b));
      end
      if (rst_n) begin
        expect_ack[b][cycle % 4] <= 1'b0;
      end
    end
  end

  // Broadcast log
  // Every fill_valid goes to all four banks exactly FILL_LEAD cycles after its
  // fill_hold, with the set that the hold announced, and holds are at least two
  // cycles apart. Every refill carries the line of its own virtual tag.
  logic [7:0]   hold_history = '0;
  logic [5:0]   hold_set_history [0:7];
  int           hold_log_cycle [0:255];
  int           hold_count = 0;
  int           bc_count = 0;
  int           bc_cycle_log [0:255];
  int           bc_hold_log [0:255];
  logic [3:0]   bc_valid_log [0:255];
  logic [2:0]   bc_kind_log [0:255];
  logic [2:0]   bc_entry_log [0:255];
  logic [5:0]   bc_set_log [0:255];
  logic [1:0]   bc_way_log [0:255];
  logic         bc_install_log [0:255];
  logic [26:0]  bc_vtag_log [0:255];
  logic [27:0]  bc_ppn_log [0:255];
  logic [511:0] bc_data_log [0:255];
  logic [39:0]  refill_pa;
  logic         trace = 1'b0;

  initial begin
    trace = $test$plusargs("trace");
  end

  always @(posedge clk) begin
    if (rst_n) begin
      hold_history <= {hold_history[6:0], fill_hold};
      hold_set_history[cycle % 8] <= fill_hold_set;
      if (fill_hold) begin
        hold_log_cycle[hold_count] <= cycle;
        hold_count <= hold_count + 1;
      end
      if (fill_hold && hold_history[0]) begin
        fail("fill_hold in two cycles in a row");
      end
      if ((fill_valid != '0) != hold_history[FILL_LEAD-1]) begin
        fail("fill_valid not FILL_LEAD cycles after fill_hold");
      end
      if (fill_valid != '0 && fill_valid != '1) begin
        fail("broadcast not sent to every bank");
      end
      if (fill_valid != '0 && fill_kind != FILL_CLEAR && fill_set != hold_set_history[(cycle - FILL_LEAD) % 8]) begin
        fail("fill_set differs from fill_hold_set");
      end
      if (fill_mask != '0) begin
        fail("fill_mask not held at 0");
      end
    end
    if (rst_n && fill_valid != '0) begin
      if (trace) begin
        $display("trace %0d: broadcast kind %0d entry %0d set %0d way %0d install %0d vtag %h", cycle, fill_kind, fill_entry, fill_set, fill_way, fill_install, fill_vtag);
      end
      refill_pa = {page_ppn(fill_vtag), fill_set, 6'd0};
      if (fill_kind == FILL_REFILL && fill_data != line_of(refill_pa)) begin
        fail($sformatf("refill of entry %0d carries the wrong line", fill_entry));
      end
      if (fill_kind == FILL_REFILL && fill_install && fill_vtag == PAGE_FAULT) begin
        fail("refill of a faulting page");
      end
      bc_cycle_log[bc_count] <= cycle;
      bc_hold_log[bc_count] <= cycle - FILL_LEAD;
      bc_valid_log[bc_count] <= fill_valid;
      bc_kind_log[bc_count] <= fill_kind;
      bc_entry_log[bc_count] <= fill_entry;
      bc_set_log[bc_count] <= fill_set;
      bc_way_log[bc_count] <= fill_way;
      bc_install_log[bc_count] <= fill_install;
      bc_vtag_log[bc_count] <= fill_vtag;
      bc_ppn_log[bc_count] <= fill_ppn;
      bc_data_log[bc_count] <= fill_data;
      bc_count <= bc_count + 1;
    end
  end

  // Stand-in protection
  // The banks answer for the set of the fill_hold two cycles back. A store
  // resolved as a hit is protected from the third cycle after its fill_valid,
  // since a bank registers the broadcast and then its queue.
  logic [3:0] protect = '0;
  logic [3:0] miss_protect = '0;
  logic       hit_protect = 1'b0;
  int         resolve_cycle = -1000;
  logic [5:0] resolve_set;
  logic [1:0] resolve_way;
  logic [3:0] resolve_ways;

  always @(posedge clk) begin
    if (rst_n && fill_valid != '0 && fill_kind == FILL_RESOLVE && fill_install) begin
      resolve_cycle <= cycle;
      resolve_set <= fill_set;
      resolve_way <= fill_way;
    end
  end

  always @(negedge clk) begin
    resolve_ways = '0;
    if (hit_protect && resolve_cycle <= cycle - 3 && resolve_set == hold_set_history[(cycle - 2) % 8]) begin
      resolve_ways[resolve_way] = 1'b1;
    end
    prot_ways = hold_history[1] ? {4{protect | resolve_ways}} : '0;
    prot_miss = hold_history[1] ? miss_protect : '0;
  end

  // Paths that the cases must reach
  int reach_retry_read = 0;
  int reach_line_order = 0;
  int reach_entry_turn = 0;
  int reach_follow_wait = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      reach_retry_read <= reach_retry_read + int'(dut.u_write_path.retry_read && dut.u_write_path.tag_grant);
      reach_line_order <= reach_line_order + int'(dut.u_fill_sched.line_request && !dut.u_fill_sched.eligible[dut.u_fill_sched.line_parity]);
      reach_entry_turn <= reach_entry_turn + int'(dut.u_fill_sched.pick_entry && dut.u_fill_sched.entry_turn && dut.u_fill_sched.expect_upper);
      reach_follow_wait <= reach_follow_wait + int'(dut.u_miss_queue.decide_follow && !dut.u_miss_queue.bind_now);
    end
  end

  // Ports stay quiet in reset
  always @(posedge clk) begin
    if (!rst_n && (axi_arvalid || axi_rready || axi_awvalid || axi_wvalid || axi_bready || mmu_req_valid || mmu_rsp_ready)) begin
      fail("AXI or MMU handshake output high in reset");
    end
    if (rst_n && ((^{axi_arvalid, axi_rready, axi_awvalid, axi_wvalid, axi_bready, mmu_req_valid, mmu_rsp_ready, idle, fill_hold, fill_valid, wr_ready, miss_ack_valid}) === 1'bx)) begin
      fail("control output unknown");
    end
  end

  // Stimulus helpers
  task automatic step(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic send_miss(input int bank, input logic store, input logic [26:0] vtag, input logic [5:0] set, input logic [4:0] qidx);
    @(negedge clk);
    miss_valid[bank] = 1'b1;
    miss_store[bank] = store;
    miss_vtag[bank*VTAG_BITS +: VTAG_BITS] = vtag;
    miss_set[bank*SET_BITS +: SET_BITS] = set;
    miss_qidx[bank*QIDX_BITS +: QIDX_BITS] = qidx;
    @(negedge clk);
    miss_valid[bank] = 1'b0;
  endtask

  // Drains of one bank, back to back, with the cycle each one is taken
  int drain_taken_cycle;

  task automatic send_drains(input int bank, input int count, input logic hit, input logic [5:0] set, input logic [1:0] way, input logic [27:0] ppn, input logic [15:0] mask, input logic [127:0] data);
    @(negedge clk);
    for (int i = 0; i < count; i++) begin
      wr_valid[bank] = 1'b1;
      wr_hit[bank] = hit;
      wr_set[bank*SET_BITS +: SET_BITS] = set;
      wr_way[bank*2 +: 2] = way;
      wr_ppn[bank*PPN_BITS +: PPN_BITS] = ppn;
      wr_mask[bank*16 +: 16] = mask;
      wr_data[bank*128 +: 128] = data ^ 128'(i);
      @(posedge clk);
      while (!wr_ready[bank]) begin
        @(posedge clk);
      end
      drain_taken_cycle = cycle;
      @(negedge clk);
    end
    wr_valid[bank] = 1'b0;
  endtask

  task automatic send_drain(input int bank, input logic hit, input logic [5:0] set, input logic [1:0] way, input logic [27:0] ppn, input logic [15:0] mask, input logic [127:0] data);
    send_drains(bank, 1, hit, set, way, ppn, mask, data);
  endtask

  task automatic wait_idle(input string name);
    int quiet;
    int limit;
    quiet = 0;
    limit = 0;
    while (quiet < 4) begin
      @(negedge clk);
      quiet = idle ? quiet + 1 : 0;
      limit++;
      if (limit > 2000) begin
        fail({name, ": no idle"});
        return;
      end
    end
  endtask

  task automatic wait_ar(input int count, input string name);
    int limit;
    limit = 0;
    while (ar_count < count && limit < 200) begin
      @(negedge clk);
      limit++;
    end
    if (ar_count < count) begin
      fail({name, ": read address missing"});
    end
  endtask

  task automatic expect_true(input logic condition, input string message);
    if (!condition) begin
      fail(message);
    end
  endtask

  task automatic pulse_flush();
    @(negedge clk);
    flush_start = 1'b1;
    @(negedge clk);
    flush_start = 1'b0;
  endtask

  task automatic fill_set_ways(input logic [5:0] set, input logic [26:0] first_page);
    for (int i = 0; i < 4; i++) begin
      send_miss(0, 1'b0, first_page + 27'(i), set, 5'd31);
      wait_idle("fill a set");
    end
  endtask

  // Cases
  int          ar_before;
  int          bc_before;
  int          aw_before;
  int          mmu_before;
  int          latency;
  int          miss_at;
  int          found;
  int          hold_at;
  int          offset;
  int          first_cycle;
  int          last_cycle;
  int          covered [0:7];
  logic        installed;
  logic [1:0]  way_a;
  logic [26:0] way_page [0:3];
  logic [1:0]  way_c;
  logic [5:0]  set;
  logic [39:0] pa;
  real         rate;

  initial begin
    rst_n = 1'b0;
    miss_valid = '0;
    miss_store = '0;
    miss_vtag = '0;
    miss_set = '0;
    miss_qidx = '0;
    wr_valid = '0;
    wr_hit = '0;
    wr_set = '0;
    wr_way = '0;
    wr_ppn = '0;
    wr_mask = '0;
    wr_data = '0;
    wr_busy = '0;
    flush_start = 1'b0;
    bist_clear_state = 1'b0;
    bist_sel = 1'b0;
    bist_ce = 1'b0;
    bist_we = 1'b0;
    bist_addr = '0;
    bist_data = 1'b0;
    bist_check = 1'b0;
    bist_expect = 1'b0;
    bist_clear = 1'b0;
    step(16);
    rst_n = 1'b1;
    step(2);

    // load miss, TLB miss, then a load miss with a TLB hit
    send_miss(0, 1'b0, PAGE_PLAIN, 6'd5, 5'd1);
    wait_idle("tlb fill");
    expect_true(mmu_requests == 1, "first miss makes one MMU request");
    expect_true(ar_count == 1 && ar_log[0] == {page_ppn(PAGE_PLAIN), 6'd5, 6'd0}, "first refill address");
    expect_true(bc_count == 1 && bc_kind_log[0] == FILL_REFILL && bc_install_log[0] && bc_vtag_log[0] == PAGE_PLAIN, "first refill installed");
    expect_true(ack_taken[0][1] && bc_entry_log[0] == ack_entry[0][1], "first refill entry");
    ar_first_cycle = -1;
    send_miss(0, 1'b0, PAGE_PLAIN, 6'd6, 5'd2);
    miss_at = miss_cycle;
    wait_idle("tlb hit");
    latency = ar_first_cycle - miss_at;
    $display("FIGURE miss_to_arvalid_cycles %0d", latency);
    expect_true(latency == 5, $sformatf("miss to AR latency %0d, not 5", latency));
    expect_true(mmu_requests == 1, "TLB hit makes no MMU request");

    // TLB miss answered with a fault
    ar_before = ar_count;
    bc_before = bc_count;
    send_miss(1, 1'b0, PAGE_FAULT, 6'd1, 5'd3);
    wait_idle("fault");
    expect_true(mmu_requests == 2, "fault page asks the MMU");
    expect_true(ar_count == ar_before, "fault makes no read");
    expect_true(bc_count == bc_before + 1 && bc_kind_log[bc_before] == FILL_FAULT && bc_entry_log[bc_before] == ack_entry[1][3], "fault broadcast");

    // synonym of a resident line gets a retag and no read
    send_miss(2, 1'b0, PAGE_A, 6'd9, 5'd4);
    wait_idle("synonym fill");
    way_a = bc_way_log[bc_count - 1];
    expect_true(bc_kind_log[bc_count - 1] == FILL_REFILL && bc_install_log[bc_count - 1], "synonym line installed");
    ar_before = ar_count;
    bc_before = bc_count;
    send_miss(3, 1'b0, PAGE_B, 6'd9, 5'd5);
    wait_idle("retag");
    expect_true(ar_count == ar_before, "retag makes no read");
    expect_true(bc_count == bc_before + 1 && bc_kind_log[bc_before] == FILL_RETAG && bc_way_log[bc_before] == way_a && bc_vtag_log[bc_before] == PAGE_B, "retag broadcast");

    // store miss through a synonym of a resident line is resolved as a hit on its way
    ar_before = ar_count;
    bc_before = bc_count;
    send_miss(1, 1'b1, PAGE_A, 6'd9, 5'd6);
    wait_idle("synonym store");
    expect_true(ar_count == ar_before, "store resolve makes no read");
    expect_true(bc_count == bc_before + 1 && bc_kind_log[bc_before] == FILL_RESOLVE && bc_install_log[bc_before] && bc_way_log[bc_before] == way_a, "store resolved as a hit on the resident way");
    expect_true(bc_entry_log[bc_before] == ack_entry[1][6], "store resolve entry");

    // two synonyms in flight at once read the line once
    ar_before = ar_count;
    bc_before = bc_count;
    fork
      send_miss(0, 1'b0, PAGE_C, 6'd12, 5'd8);
      begin
        @(negedge clk);
        send_miss(1, 1'b0, PAGE_D, 6'd12, 5'd8);
      end
    join
    wait_idle("two synonyms");
    expect_true(ar_count == ar_before + 1, $sformatf("two synonyms made %0d reads", ar_count - ar_before));
    expect_true(bc_count == bc_before + 2, "two synonyms make two broadcasts");
    found = 0;
    for (int i = bc_before; i < bc_count; i++) begin
      if (bc_kind_log[i] == FILL_REFILL && bc_install_log[i] && bc_vtag_log[i] == PAGE_C && bc_entry_log[i] == ack_entry[0][8]) begin
        found += 1;
      end
      if (bc_kind_log[i] == FILL_REFILL && !bc_install_log[i] && bc_vtag_log[i] == PAGE_D && bc_entry_log[i] == ack_entry[1][8]) begin
        found += 2;
      end
      if (bc_kind_log[i] == FILL_RETAG && bc_vtag_log[i] == PAGE_D && bc_entry_log[i] == ack_entry[1][8]) begin
        found += 2;
      end
    end
    expect_true(found == 3, "first synonym refilled and installed, second retagged or served by its own broadcast");

    // a miss to a line whose entry no longer takes merges gets its own broadcast
    r_block = 1'b1;
    ar_before = ar_count;
    bc_before = bc_count;
    send_miss(0, 1'b0, PAGE_PLAIN, 6'd21, 5'd9);
    wait_ar(ar_before + 1, "closed entry");
    step(6);
    upper_block = 1'b1;
    r_block = 1'b0;
    step(3);
    send_miss(1, 1'b0, PAGE_PLAIN, 6'd21, 5'd9);
    step(12);
    expect_true(ack_taken[1][9] && ack_entry[1][9] != ack_entry[0][9], "late miss takes a new entry");
    expect_true(bc_count == bc_before, "no broadcast before the upper beat");
    upper_block = 1'b0;
    wait_idle("closed entry");
    expect_true(ar_count == ar_before + 1, "one read for the closed entry and its follower");
    expect_true(bc_count == bc_before + 2, "closed entry and follower make two broadcasts");
    found = 0;
    for (int i = bc_before; i < bc_count; i++) begin
      if (bc_kind_log[i] == FILL_REFILL && bc_install_log[i] && bc_entry_log[i] == ack_entry[0][9]) begin
        found += 1;
      end
      if (bc_kind_log[i] == FILL_REFILL && !bc_install_log[i] && bc_entry_log[i] == ack_entry[1][9]) begin
        found += 2;
      end
    end
    expect_true(found == 3, "follower served from the line register without install");

    // a follower keeps its line register while the next lines stream in
    r_block = 1'b1;
    rready_low = 0;
    ar_before = ar_count;
    bc_before = bc_count;
    send_miss(0, 1'b0, PAGE_C, 6'd24, 5'd10);
    send_miss(2, 1'b0, PAGE_PLAIN, 6'd25, 5'd10);
    send_miss(3, 1'b0, PAGE_PLAIN, 6'd26, 5'd10);
    send_miss(1, 1'b0, PAGE_D, 6'd24, 5'd10);
    send_miss(2, 1'b0, PAGE_PLAIN, 6'd27, 5'd11);
    wait_ar(ar_before + 4, "follower stream");
    step(10);
    r_block = 1'b0;
    wait_idle("follower stream");
    expect_true(ar_count == ar_before + 4, "four reads for five misses");
    expect_true(bc_count == bc_before + 5, "five broadcasts for five misses");
    expect_true(rready_low > 0, "read data held back while the follower waits");

    // store miss to a line with a live load entry
    ar_block = 1'b1;
    bc_before = bc_count;
    send_miss(0, 1'b0, PAGE_PLAIN, 6'd20, 5'd11);
    step(10);
    send_miss(1, 1'b1, PAGE_PLAIN, 6'd20, 5'd11);
    step(12);
    expect_true(bc_count == bc_before + 1 && bc_kind_log[bc_before] == FILL_RESOLVE && !bc_install_log[bc_before], "store resolve without a resident line");
    expect_true(bc_ppn_log[bc_before] == page_ppn(PAGE_PLAIN), "store resolve PPN");
    expect_true(bc_entry_log[bc_before] == ack_entry[1][11], "store resolve entry");
    ar_block = 1'b0;
    wait_idle("store close");
    expect_true(bc_count == bc_before + 2 && bc_kind_log[bc_before + 1] == FILL_REFILL && !bc_install_log[bc_before + 1], "closed refill not installed");
    expect_true(bc_entry_log[bc_before + 1] == ack_entry[0][11], "closed refill entry");

    // refill read waits for the B of a drained store to its line
    b_block = 1'b1;
    pa = {page_ppn(PAGE_PLAIN), 6'd30, 2'd2, 4'd0};
    send_drain(2, 1'b0, 6'd30, 2'd0, page_ppn(PAGE_PLAIN), 16'h00ff, {4{32'h1234_5678}});
    step(6);
    expect_true(aw_count >= 1 && aw_log[aw_count - 1] == {pa[39:5], 5'd0}, "drain AW address");
    expect_true(w_strb_log[w_count - 1] == 32'h0000_00ff && w_data_log[w_count - 1][127:0] == {4{32'h1234_5678}}, "drain W data and strobe");
    ar_before = ar_count;
    send_miss(0, 1'b0, PAGE_PLAIN, 6'd30, 5'd12);
    step(30);
    expect_true(ar_count == ar_before, "refill read held behind the pending write");
    b_block = 1'b0;
    wait_idle("held read");
    expect_true(ar_count == ar_before + 1 && ar_cycle_log[ar_before] > b_last_cycle, "refill read after B");

    // a ninth miss is refused while eight entries are live
    ar_block = 1'b1;
    bc_before = bc_count;
    for (int i = 0; i < 8; i++) begin
      send_miss(0, 1'b0, PAGE_PLAIN, 6'(40 + i), 5'(16 + i));
    end
    step(8);
    send_miss(1, 1'b0, PAGE_PLAIN, 6'd48, 5'd24);
    step(4);
    found = 0;
    for (int i = 0; i < 8; i++) begin
      found += int'(ack_taken[0][16 + i]);
    end
    expect_true(found == 8, $sformatf("%0d of 8 misses taken", found));
    expect_true(!ack_taken[1][24], "ninth miss refused");
    ar_block = 1'b0;
    wait_idle("full queue");
    send_miss(1, 1'b0, PAGE_PLAIN, 6'd48, 5'd24);
    wait_idle("replay");
    expect_true(ack_taken[1][24], "replayed miss taken");
    expect_true(bc_count == bc_before + 9, "nine refills");

    // refill stream at one line every two cycles
    r_block = 1'b1;
    ar_before = ar_count;
    bc_before = bc_count;
    rready_low = 0;
    for (int i = 0; i < 8; i++) begin
      send_miss(i % 4, 1'b0, PAGE_PLAIN + 27'd1, 6'(i), 5'(25 + i / 4));
    end
    wait_ar(ar_before + 8, "refill stream");
    step(6);
    r_block = 1'b0;
    wait_idle("refill stream");
    expect_true(bc_count == bc_before + 8, "eight refills in the stream");
    first_cycle = bc_cycle_log[bc_before];
    last_cycle = bc_cycle_log[bc_count - 1];
    rate = real'(last_cycle - first_cycle) / 7.0;
    $display("FIGURE refill_cycles_per_line %0.2f", rate);
    expect_true(last_cycle - first_cycle == 14, $sformatf("refill stream took %0d cycles for 8 lines", last_cycle - first_cycle + 2));
    expect_true(rready_low == 0, "read data held back in a plain stream");
    for (int i = bc_before; i < bc_count; i++) begin
      expect_true(bc_kind_log[i] == FILL_REFILL && bc_install_log[i], "stream refill installed");
    end

    // two lines of one empty set back to back fill two different ways
    r_block = 1'b1;
    ar_before = ar_count;
    bc_before = bc_count;
    send_miss(0, 1'b0, PAGE_PLAIN + 27'd3, 6'd58, 5'd27);
    send_miss(1, 1'b0, PAGE_PLAIN + 27'd4, 6'd58, 5'd27);
    send_miss(2, 1'b0, PAGE_PLAIN + 27'd5, 6'd58, 5'd27);
    wait_ar(ar_before + 3, "one set");
    step(6);
    r_block = 1'b0;
    wait_idle("one set");
    expect_true(bc_count == bc_before + 3 && bc_cycle_log[bc_before + 2] - bc_cycle_log[bc_before] == 4, "three lines of one set back to back");
    expect_true(bc_install_log[bc_before] && bc_install_log[bc_before + 1] && bc_install_log[bc_before + 2], "three lines of one set installed");
    expect_true(bc_way_log[bc_before] != bc_way_log[bc_before + 1] && bc_way_log[bc_before + 1] != bc_way_log[bc_before + 2] && bc_way_log[bc_before] != bc_way_log[bc_before + 2], "three lines of one set in three ways");

    // a retag during a refill stream is not held back until the stream ends
    r_block = 1'b1;
    ar_before = ar_count;
    bc_before = bc_count;
    for (int i = 0; i < 7; i++) begin
      send_miss(i % 4, 1'b0, PAGE_PLAIN + 27'd2, 6'(i + 16), 5'(25 + i / 4));
    end
    wait_ar(ar_before + 7, "stream with a retag");
    step(6);
    r_block = 1'b0;
    send_miss(3, 1'b0, PAGE_B, 6'd9, 5'd27);
    wait_idle("stream with a retag");
    expect_true(ack_taken[3][27], "retag miss taken");
    expect_true(bc_count == bc_before + 8, "seven refills and a retag");
    expect_true(bc_kind_log[bc_count - 1] == FILL_REFILL && bc_kind_log[bc_count - 8] == FILL_REFILL, "retag sent inside the refill stream");

    // read error
    read_error_line = {page_ppn(PAGE_PLAIN), 6'd50};
    bc_before = bc_count;
    send_miss(2, 1'b0, PAGE_PLAIN, 6'd50, 5'd11);
    wait_idle("read error");
    expect_true(bc_count == bc_before + 1 && bc_kind_log[bc_before] == FILL_BUS_ERROR && bc_entry_log[bc_before] == ack_entry[2][11], "bus error broadcast");
    read_error_line = '1;
    ar_before = ar_count;
    send_miss(2, 1'b0, PAGE_PLAIN, 6'd50, 5'd12);
    wait_idle("after read error");
    expect_true(ar_count == ar_before + 1 && bc_kind_log[bc_count - 1] == FILL_REFILL, "errored line was not installed");

    // write error
    pa = {page_ppn(PAGE_PLAIN), 6'd51, 2'd1, 4'd0};
    write_error_slice = {pa[39:5], 1'b1};
    send_drain(1, 1'b0, 6'd51, 2'd0, page_ppn(PAGE_PLAIN), 16'hffff, '1);
    wait_idle("write error");
    expect_true(err_count == 1 && err_last == {pa[39:5], 5'd0}, "write error address is the AXI address");
    write_error_slice = '1;

    // flush
    bc_before = bc_count;
    mmu_before = mmu_requests;
    pulse_flush();
    found = 0;
    for (int i = 0; i < 100 && found == 0; i++) begin
      @(posedge clk);
      found = int'(flush_done);
    end
    expect_true(found == 1, "flush_done");
    expect_true(bc_count == bc_before + 1 && bc_kind_log[bc_before] == FILL_CLEAR, "clear broadcast");
    send_miss(0, 1'b0, PAGE_PLAIN, 6'd5, 5'd13);
    wait_idle("after flush");
    expect_true(mmu_requests == mmu_before + 1, "TLB cleared by flush");
    expect_true(bc_kind_log[bc_count - 1] == FILL_REFILL && bc_install_log[bc_count - 1], "line refilled after flush");
    way_a = bc_way_log[bc_count - 1];

    // a flush waits for committed stores still in a bank
    wr_busy = 4'b0100;
    bc_before = bc_count;
    pulse_flush();
    found = 0;
    for (int i = 0; i < 40; i++) begin
      @(posedge clk);
      found += int'(flush_done) + int'(idle);
    end
    expect_true(found == 0 && bc_count == bc_before, "flush and idle wait for wr_busy");
    @(negedge clk);
    wr_busy = '0;
    found = 0;
    for (int i = 0; i < 40 && found == 0; i++) begin
      @(posedge clk);
      found = int'(flush_done);
    end
    expect_true(found == 1 && bc_kind_log[bc_count - 1] == FILL_CLEAR, "flush after wr_busy falls");
    send_miss(0, 1'b0, PAGE_PLAIN, 6'd5, 5'd13);
    wait_idle("after second flush");
    way_a = bc_way_log[bc_count - 1];

    // a drained store miss to a resident line makes no broadcast
    bc_before = bc_count;
    send_drain(3, 1'b0, 6'd5, 2'd0, page_ppn(PAGE_PLAIN), 16'h0f0f, {4{32'hcafe_f00d}});
    wait_idle("store miss drain");
    expect_true(bc_count == bc_before, "store miss drain makes no broadcast");

    // hit drain takes its PPN from the physical tag
    send_drain(0, 1'b1, 6'd5, way_a, '0, 16'hffff, '0);
    wait_idle("hit drain");
    expect_true(aw_log[aw_count - 1] == {page_ppn(PAGE_PLAIN), 6'd5, 6'd0}, "hit drain address");

    // four banks missing on one line share one entry
    ar_before = ar_count;
    @(negedge clk);
    for (int b = 0; b < BANKS; b++) begin
      miss_valid[b] = 1'b1;
      miss_store[b] = 1'b0;
      miss_vtag[b*VTAG_BITS +: VTAG_BITS] = PAGE_PLAIN;
      miss_set[b*SET_BITS +: SET_BITS] = 6'd55;
      miss_qidx[b*QIDX_BITS +: QIDX_BITS] = 5'd14;
    end
    @(negedge clk);
    miss_valid = '0;
    wait_idle("unit stride");
    expect_true(ack_taken[0][14] && ack_taken[1][14] && ack_taken[2][14] && ack_taken[3][14], "four misses taken");
    expect_true(ack_entry[1][14] == ack_entry[0][14] && ack_entry[2][14] == ack_entry[0][14] && ack_entry[3][14] == ack_entry[0][14], "one entry");
    expect_true(ar_count == ar_before + 1, "one read for four banks");

    // a later miss to a line in flight merges into its entry
    ar_block = 1'b1;
    ar_before = ar_count;
    bc_before = bc_count;
    send_miss(0, 1'b0, PAGE_PLAIN, 6'd56, 5'd21);
    step(5);
    send_miss(1, 1'b0, PAGE_PLAIN, 6'd56, 5'd21);
    step(3);
    ar_block = 1'b0;
    wait_idle("merge");
    expect_true(ack_taken[1][21] && ack_entry[1][21] == ack_entry[0][21], "second miss merged");
    expect_true(ar_count == ar_before + 1 && bc_count == bc_before + 1, "merged misses read once");

    // store to a page without W faults
    bc_before = bc_count;
    ar_before = ar_count;
    send_miss(2, 1'b1, PAGE_READ_ONLY, 6'd3, 5'd15);
    wait_idle("read-only store");
    expect_true(bc_count == bc_before + 1 && bc_kind_log[bc_before] == FILL_FAULT && bc_entry_log[bc_before] == ack_entry[2][15], "store to read-only page faults");
    expect_true(ar_count == ar_before, "store miss makes no read");

    // victim choice in a full set skips protected ways
    fill_set_ways(6'd60, PAGE_PLAIN + 27'd16);
    for (int i = 0; i < 4; i++) begin
      way_page[bc_way_log[bc_count - 4 + i]] = PAGE_PLAIN + 27'(16 + i);
    end
    protect = 4'b1011;
    bc_before = bc_count;
    send_miss(0, 1'b0, PAGE_PLAIN + 27'd20, 6'd60, 5'd18);
    wait_idle("protected victim");
    expect_true(bc_count == bc_before + 1 && bc_install_log[bc_before] && bc_way_log[bc_before] == 2'd2, "only the unprotected way is replaced");
    way_page[2] = PAGE_PLAIN + 27'd20;
    protect = 4'b1111;
    bc_before = bc_count;
    send_miss(0, 1'b0, PAGE_PLAIN + 27'd21, 6'd60, 5'd19);
    wait_idle("every way protected");
    expect_true(bc_count == bc_before + 1 && bc_kind_log[bc_before] == FILL_REFILL && !bc_install_log[bc_before], "no install when every way is protected");
    protect = 4'b0000;

    // a bank with an undrained store miss to the set stops the install
    miss_protect = 4'b0100;
    bc_before = bc_count;
    send_miss(3, 1'b0, PAGE_PLAIN + 27'd22, 6'd61, 5'd19);
    wait_idle("prot_miss");
    expect_true(bc_count == bc_before + 1 && bc_kind_log[bc_before] == FILL_REFILL && !bc_install_log[bc_before], "prot_miss stops the install");
    miss_protect = 4'b0000;
    bc_before = bc_count;
    send_miss(3, 1'b0, PAGE_PLAIN + 27'd22, 6'd61, 5'd20);
    wait_idle("after prot_miss");
    expect_true(bc_count == bc_before + 1 && bc_install_log[bc_before], "line installed once prot_miss is low");

    // stores at one slice a cycle: 64 hit drains over the four banks
    aw_before = aw_count;
    fork
      send_drains(0, 16, 1'b1, 6'd60, 2'd0, '0, 16'hffff, {4{32'h0000_0a00}});
      send_drains(1, 16, 1'b1, 6'd60, 2'd1, '0, 16'h00ff, {4{32'h0000_0b00}});
      send_drains(2, 16, 1'b1, 6'd60, 2'd2, '0, 16'hff00, {4{32'h0000_0c00}});
      send_drains(3, 16, 1'b1, 6'd60, 2'd3, '0, 16'h0f0f, {4{32'h0000_0d00}});
    join
    wait_idle("store stream");
    expect_true(aw_count == aw_before + 64, "64 writes in the store stream");
    first_cycle = aw_cycle_log[aw_before];
    last_cycle = aw_cycle_log[aw_count - 1];
    rate = real'(last_cycle - first_cycle) / 63.0;
    $display("FIGURE store_cycles_per_slice %0.2f", rate);
    expect_true(last_cycle - first_cycle == 63, $sformatf("store stream took %0d cycles for 64 slices", last_cycle - first_cycle + 1));
    for (int i = aw_before; i < aw_count; i++) begin
      way_c = {aw_log[i][5], |w_strb_log[i][31:16]};
      expect_true(aw_log[i] == {page_ppn(way_page[way_c]), 6'd60, way_c[1], 5'd0}, "store stream address from the physical tag");
    end
    // store hit drains while miss checks hold the tag port
    aw_before = aw_count;
    fork
      send_drains(0, 12, 1'b1, 6'd60, 2'd0, '0, 16'hffff, '0);
      send_drains(1, 12, 1'b1, 6'd60, 2'd1, '0, 16'hffff, '0);
      for (int i = 0; i < 8; i++) begin
        send_miss(2 + i % 2, 1'b0, PAGE_PLAIN + 27'd1, 6'(i + 8), 5'(27 + i / 2));
      end
    join
    wait_idle("drains during checks");
    expect_true(aw_count == aw_before + 24, "24 writes beside the checks");
    for (int i = aw_before; i < aw_count; i++) begin
      way_c = {aw_log[i][5], |w_strb_log[i][31:16]};
      expect_true(aw_log[i] == {page_ppn(way_page[way_c]), 6'd60, way_c[1], 5'd0}, "drain beside a check takes its PPN from the physical tag");
    end

    aw_before = aw_count;
    fork
      send_drains(0, 16, 1'b0, 6'd2, 2'd0, page_ppn(PAGE_PLAIN), 16'hffff, '0);
      send_drains(2, 16, 1'b0, 6'd3, 2'd0, page_ppn(PAGE_PLAIN), 16'hffff, '0);
    join
    wait_idle("store miss stream");
    first_cycle = aw_cycle_log[aw_before];
    last_cycle = aw_cycle_log[aw_count - 1];
    expect_true(aw_count == aw_before + 32 && last_cycle - first_cycle == 31, $sformatf("store miss stream took %0d cycles for 32 slices", last_cycle - first_cycle + 1));

    // a refill stays out of a way whose store resolve as a hit is pending
    // The synonym line sits in one way of a full set and every other way is
    // protected, so a refill that took the held way would be seen at once.
    hit_protect = 1'b1;
    for (int k = 0; k < 8; k++) begin
      covered[k] = 0;
    end
    for (int k = 0; k < 12; k++) begin
      set = 6'(32 + k);
      send_miss(0, 1'b0, PAGE_A, set, 5'd30);
      wait_idle("resolve sweep, synonym line");
      way_a = bc_way_log[bc_count - 1];
      for (int i = 0; i < 3; i++) begin
        send_miss(0, 1'b0, PAGE_PLAIN + 27'(40 + i), set, 5'd30);
        wait_idle("resolve sweep, other lines");
      end
      send_miss(3, 1'b0, PAGE_B, 6'd63, 5'd30);
      send_miss(3, 1'b0, PAGE_PLAIN + 27'd50, 6'd62, 5'd31);
      wait_idle("resolve sweep, TLB");
      protect = ~(4'b0001 << way_a);
      bc_before = bc_count;
      fork
        send_miss(1, 1'b0, PAGE_PLAIN + 27'd50, set, 5'd30);
        begin
          step(k + 1);
          send_miss(2, 1'b1, PAGE_B, set, 5'd30);
        end
      join
      wait_idle("resolve sweep");
      protect = '0;
      found = -1;
      hold_at = -1;
      for (int i = bc_before; i < bc_count; i++) begin
        if (bc_kind_log[i] == FILL_RESOLVE) begin
          found = i;
        end
        if (bc_kind_log[i] == FILL_REFILL) begin
          hold_at = i;
        end
      end
      if (found < 0 || hold_at < 0) begin
        fail("resolve sweep: broadcasts missing");
      end else begin
        offset = bc_cycle_log[found] - bc_cycle_log[hold_at];
        if (trace) begin
          $display("trace resolve sweep: resolve %0d cycles after the refill, resolve install %0d, refill way %0d install %0d", offset, bc_install_log[found], bc_way_log[hold_at], bc_install_log[hold_at]);
        end
        if (offset >= -3 && offset <= 3) begin
          covered[offset + 3] += 1;
        end
        installed = bc_install_log[hold_at] && bc_way_log[hold_at] == way_a;
        if (bc_install_log[found] && (bc_way_log[found] != way_a || installed)) begin
          fail($sformatf("resolve sweep: refill replaced the way of a store resolve %0d cycles from it", offset));
        end
        if (!bc_install_log[found] && !(installed && offset > 0)) begin
          fail($sformatf("resolve sweep: store resolved as a miss with its line resident, %0d cycles from the refill", offset));
        end
      end
      pulse_flush();
      wait_idle("resolve sweep flush");
    end
    hit_protect = 1'b0;
    expect_true(covered[0] > 0 && covered[1] > 0 && covered[5] > 0, "resolve sweep reached the refill window on both sides");

    // a drained store miss closes a live load entry, also after its fill_hold
    // With prot_miss low the close alone must stop the install up to the
    // choose cycle, two cycles before fill_valid.
    for (int k = 0; k < 8; k++) begin
      covered[k] = 0;
    end
    for (int k = -4; k < 6; k++) begin
      set = 6'(k + 8);
      r_block = 1'b1;
      ar_before = ar_count;
      bc_before = bc_count;
      send_miss(0, 1'b0, PAGE_PLAIN + 27'd60, set, 5'd29);
      wait_ar(ar_before + 1, "close sweep");
      step(6);
      fork
        begin
          if (k < 0) begin
            step(-k);
          end
          r_block = 1'b0;
        end
        begin
          if (k > 0) begin
            step(k);
          end
          send_drain(2, 1'b0, set, 2'd0, page_ppn(PAGE_PLAIN + 27'd60), 16'h000f, '0);
        end
      join
      wait_idle("close sweep");
      if (bc_count != bc_before + 1 || bc_kind_log[bc_before] != FILL_REFILL) begin
        fail("close sweep: refill missing");
      end else begin
        hold_at = bc_hold_log[bc_before];
        offset = drain_taken_cycle - hold_at;
        installed = bc_install_log[bc_before];
        if (trace) begin
          $display("trace close sweep: drain taken %0d cycles after fill_hold, install %0d", offset, installed);
        end
        if (offset >= -2 && offset <= 5) begin
          covered[offset + 2] += 1;
        end
        if (installed != (offset > 1)) begin
          fail($sformatf("close sweep: drain taken %0d cycles after fill_hold, install %0d", offset, installed));
        end
      end
    end
    expect_true(covered[2] > 0 && covered[3] > 0 && covered[4] > 0, "close sweep reached the cycles after fill_hold");

    // a store miss drain around the read decision of a load to its line
    // A refill is installed only if its read was issued after the B response of
    // every store miss to its line taken by fill_hold + 1.
    for (int k = -2; k < 10; k++) begin
      set = 6'(k + 40);
      ar_before = ar_count;
      bc_before = bc_count;
      fork
        begin
          if (k < 0) begin
            step(-k);
          end
          send_miss(0, 1'b0, PAGE_PLAIN + 27'd60, set, 5'd28);
        end
        begin
          if (k > 0) begin
            step(k);
          end
          send_drain(2, 1'b0, set, 2'd0, page_ppn(PAGE_PLAIN + 27'd60), 16'h00f0, '0);
        end
      join
      wait_idle("decision sweep");
      if (bc_count != bc_before + 1 || ar_count != ar_before + 1) begin
        fail("decision sweep: refill missing");
      end else begin
        hold_at = bc_hold_log[bc_before];
        if (trace) begin
          $display("trace decision sweep: drain taken %0d cycles before the read, B %0d cycles before it, install %0d", ar_cycle_log[ar_before] - drain_taken_cycle, ar_cycle_log[ar_before] - b_last_cycle, bc_install_log[bc_before]);
        end
        if (bc_install_log[bc_before] && drain_taken_cycle <= hold_at + 1 && b_last_cycle >= ar_cycle_log[ar_before]) begin
          fail("decision sweep: refill installed although its read may have passed a store");
        end
      end
    end

    // BIST clear
    bc_before = bc_count;
    mmu_before = mmu_requests;
    @(negedge clk);
    bist_clear_state = 1'b1;
    @(negedge clk);
    bist_clear_state = 1'b0;
    wait_idle("bist clear");
    expect_true(bc_count == bc_before + 1 && bc_kind_log[bc_before] == FILL_CLEAR, "BIST clear broadcast");
    send_miss(1, 1'b0, PAGE_PLAIN, 6'd6, 5'd20);
    wait_idle("after bist clear");
    expect_true(mmu_requests == mmu_before + 1, "TLB cleared by BIST clear");
    expect_true(bc_kind_log[bc_count - 1] == FILL_REFILL && bc_install_log[bc_count - 1], "line refilled after BIST clear");

    $display("reached: %0d retried tag reads, %0d lines held for line order, %0d entry broadcasts passed over, %0d followers waiting for their leader", reach_retry_read, reach_line_order, reach_entry_turn, reach_follow_wait);
    expect_true(reach_retry_read > 0 && reach_line_order > 0 && reach_entry_turn > 0 && reach_follow_wait > 0, "a path was not reached");
    if (errors == 0) begin
      $display("PASS vmu_mem unit bench, %0d broadcasts, %0d reads, %0d writes", bc_count, ar_count, aw_count);
    end else begin
      $display("FAIL vmu_mem unit bench, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL vmu_mem unit bench, timeout");
    $finish;
  end

endmodule
