// Unit bench for vmu_mem with bank stand-ins, an AXI memory model and an MMU model
module vmu_mem_tb;
  import vmu_pkg::*;

  logic clk = 1'b0;
  logic rst_n;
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
  logic        ar_block = 1'b0;
  logic [33:0] read_error_line = '1;
  int          ar_count = 0;
  int          ar_first_cycle = -1;
  logic [39:0] ar_log [0:255];
  int          ar_cycle_log [0:255];
  int          r_head = 0;
  int          r_beat = 0;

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
    axi_rvalid = (r_head < ar_count) && (cycle >= ar_cycle_log[r_head] + 4);
    axi_rid = 4'd0;
    axi_rlast = (r_beat == 1);
    axi_rdata = {8{ar_log[r_head][31:0] ^ 32'(r_beat)}};
    axi_rresp = (ar_log[r_head][39:6] == read_error_line) ? 2'b10 : 2'b00;
  end

  // AXI write model
  logic        b_block = 1'b0;
  logic [35:0] write_error_slice = '1;
  int          aw_count = 0;
  int          w_count = 0;
  int          b_count = 0;
  int          b_last_cycle = -1;
  logic [39:0] aw_log [0:255];
  logic [255:0] w_data_log [0:255];
  logic [31:0] w_strb_log [0:255];

  always @(posedge clk) begin
    if (rst_n && axi_awvalid && axi_awready) begin
      aw_log[aw_count] <= axi_awaddr;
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

  // Broadcast log, with fill_valid exactly FILL_LEAD cycles after fill_hold
  int           hold_cycle = -100;
  int           bc_count = 0;
  logic [3:0]   bc_valid_log [0:255];
  logic [2:0]   bc_kind_log [0:255];
  logic [2:0]   bc_entry_log [0:255];
  logic [5:0]   bc_set_log [0:255];
  logic [1:0]   bc_way_log [0:255];
  logic         bc_install_log [0:255];
  logic [26:0]  bc_vtag_log [0:255];
  logic [27:0]  bc_ppn_log [0:255];
  logic [15:0]  bc_mask_log [0:255];
  logic [511:0] bc_data_log [0:255];
  logic [3:0]   protect = '0;

  always @(posedge clk) begin
    if (rst_n && fill_hold) begin
      if (hold_cycle >= 0) begin
        fail("fill_hold while a broadcast is pending");
      end
      hold_cycle <= cycle;
    end
    if (rst_n && hold_cycle >= 0 && cycle == hold_cycle + FILL_LEAD) begin
      if (fill_valid == '0) begin
        fail("fill_valid missing after fill_hold");
      end
      hold_cycle <= fill_hold ? cycle : -100;
    end
    if (rst_n && fill_valid != '0) begin
      if (hold_cycle < 0 || cycle != hold_cycle + FILL_LEAD) begin
        fail("fill_valid without fill_hold");
      end
      bc_valid_log[bc_count] <= fill_valid;
      bc_kind_log[bc_count] <= fill_kind;
      bc_entry_log[bc_count] <= fill_entry;
      bc_set_log[bc_count] <= fill_set;
      bc_way_log[bc_count] <= fill_way;
      bc_install_log[bc_count] <= fill_install;
      bc_vtag_log[bc_count] <= fill_vtag;
      bc_ppn_log[bc_count] <= fill_ppn;
      bc_mask_log[bc_count] <= fill_mask;
      bc_data_log[bc_count] <= fill_data;
      bc_count <= bc_count + 1;
    end
  end

  always @(negedge clk) begin
    prot_ways = {protect, protect, protect, protect};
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

  task automatic send_drain(input int bank, input logic hit, input logic [5:0] set, input logic [1:0] way, input logic [27:0] ppn, input logic [15:0] mask, input logic [127:0] data);
    @(negedge clk);
    wr_valid[bank] = 1'b1;
    wr_hit[bank] = hit;
    wr_set[bank*SET_BITS +: SET_BITS] = set;
    wr_way[bank*2 +: 2] = way;
    wr_ppn[bank*PPN_BITS +: PPN_BITS] = ppn;
    wr_mask[bank*16 +: 16] = mask;
    wr_data[bank*128 +: 128] = data;
    @(posedge clk);
    while (!wr_ready[bank]) begin
      @(posedge clk);
    end
    @(negedge clk);
    wr_valid[bank] = 1'b0;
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

  task automatic expect_true(input logic condition, input string message);
    if (!condition) begin
      fail(message);
    end
  endtask

  // Cases
  int          ar_before;
  int          bc_before;
  int          mmu_before;
  int          latency;
  int          miss_at;
  int          found;
  logic [1:0]  way_a;
  logic [1:0]  way_c;
  logic [39:0] pa;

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
    expect_true(bc_data_log[0][255:0] == {8{ar_log[0][31:0]}} && bc_data_log[0][511:256] == {8{ar_log[0][31:0] ^ 32'd1}}, "refill data beats");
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
    expect_true(bc_valid_log[bc_before] == 4'b1111, "retag goes to every bank");

    // two synonyms in flight at once read the line once
    send_miss(0, 1'b0, PAGE_C, 6'd13, 5'd6);
    wait_idle("warm C");
    send_miss(0, 1'b0, PAGE_D, 6'd13, 5'd7);
    wait_idle("warm D");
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
    expect_true(bc_count == bc_before + 2 && bc_kind_log[bc_before] == FILL_REFILL && bc_install_log[bc_before], "first synonym refilled");
    way_c = bc_way_log[bc_before];
    expect_true(bc_kind_log[bc_before + 1] == FILL_RETAG && bc_way_log[bc_before + 1] == way_c && bc_vtag_log[bc_before + 1] == PAGE_D, "second synonym retagged");

    // store miss to a line with a live load entry
    ar_block = 1'b1;
    bc_before = bc_count;
    send_miss(0, 1'b0, PAGE_PLAIN, 6'd20, 5'd9);
    step(10);
    send_miss(1, 1'b1, PAGE_PLAIN, 6'd20, 5'd9);
    step(12);
    expect_true(bc_count == bc_before + 1 && bc_kind_log[bc_before] == FILL_RESOLVE, "store resolve");
    expect_true(bc_valid_log[bc_before] == 4'b0010 && bc_ppn_log[bc_before] == page_ppn(PAGE_PLAIN), "store resolve bank and PPN");
    expect_true(bc_entry_log[bc_before] == ack_entry[1][9], "store resolve entry");
    ar_block = 1'b0;
    wait_idle("store close");
    expect_true(bc_count == bc_before + 2 && bc_kind_log[bc_before + 1] == FILL_REFILL && !bc_install_log[bc_before + 1], "closed refill not installed");
    expect_true(bc_entry_log[bc_before + 1] == ack_entry[0][9], "closed refill entry");

    // refill read waits for the B of a drained store to its line
    b_block = 1'b1;
    pa = {page_ppn(PAGE_PLAIN), 6'd30, 2'd2, 4'd0};
    send_drain(2, 1'b0, 6'd30, 2'd0, page_ppn(PAGE_PLAIN), 16'h00ff, {4{32'h1234_5678}});
    step(6);
    expect_true(aw_count >= 1 && aw_log[aw_count - 1] == {pa[39:5], 5'd0}, "drain AW address");
    expect_true(w_strb_log[w_count - 1] == 32'h0000_00ff && w_data_log[w_count - 1][127:0] == {4{32'h1234_5678}}, "drain W data and strobe");
    ar_before = ar_count;
    send_miss(0, 1'b0, PAGE_PLAIN, 6'd30, 5'd10);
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
    expect_true(err_count == 1 && err_last == pa, "write error address");
    write_error_slice = '1;

    // flush
    bc_before = bc_count;
    mmu_before = mmu_requests;
    @(negedge clk);
    flush_start = 1'b1;
    @(negedge clk);
    flush_start = 1'b0;
    found = 0;
    for (int i = 0; i < 100 && found == 0; i++) begin
      @(posedge clk);
      found = int'(flush_done);
    end
    expect_true(found == 1, "flush_done");
    expect_true(bc_count == bc_before + 1 && bc_kind_log[bc_before] == FILL_CLEAR && bc_valid_log[bc_before] == 4'b1111, "clear broadcast");
    send_miss(0, 1'b0, PAGE_PLAIN, 6'd5, 5'd13);
    wait_idle("after flush");
    expect_true(mmu_requests == mmu_before + 1, "TLB cleared by flush");
    expect_true(bc_kind_log[bc_count - 1] == FILL_REFILL && bc_install_log[bc_count - 1], "line refilled after flush");
    way_a = bc_way_log[bc_count - 1];

    // drained store miss to a resident line updates that bank
    bc_before = bc_count;
    send_drain(3, 1'b0, 6'd5, 2'd0, page_ppn(PAGE_PLAIN), 16'h0f0f, {4{32'hcafe_f00d}});
    wait_idle("update");
    expect_true(bc_count == bc_before + 1 && bc_kind_log[bc_before] == FILL_UPDATE, "update broadcast");
    expect_true(bc_valid_log[bc_before] == 4'b1000 && bc_way_log[bc_before] == way_a && bc_mask_log[bc_before] == 16'h0f0f, "update bank, way and mask");
    expect_true(bc_data_log[bc_before][3*128 +: 128] == {4{32'hcafe_f00d}}, "update data");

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
    for (int i = 0; i < 4; i++) begin
      send_miss(0, 1'b0, PAGE_PLAIN + 27'(16 + i), 6'd60, 5'd17);
      wait_idle("fill set 60");
    end
    protect = 4'b1011;
    bc_before = bc_count;
    send_miss(0, 1'b0, PAGE_PLAIN + 27'd20, 6'd60, 5'd18);
    wait_idle("protected victim");
    expect_true(bc_count == bc_before + 1 && bc_install_log[bc_before] && bc_way_log[bc_before] == 2'd2, "only the unprotected way is replaced");
    protect = 4'b1111;
    bc_before = bc_count;
    send_miss(0, 1'b0, PAGE_PLAIN + 27'd21, 6'd60, 5'd19);
    wait_idle("every way protected");
    expect_true(bc_count == bc_before + 1 && bc_kind_log[bc_before] == FILL_REFILL && !bc_install_log[bc_before], "no install when every way is protected");
    protect = 4'b0000;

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

    if (errors == 0) begin
      $display("PASS vmu_mem unit bench, %0d broadcasts, %0d reads, %0d writes", bc_count, ar_count, aw_count);
    end else begin
      $display("FAIL vmu_mem unit bench, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL vmu_mem unit bench, timeout");
    $finish;
  end

endmodule
