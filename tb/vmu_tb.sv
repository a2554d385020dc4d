`timescale 1ns / 1ps

// Self-checking top-level testbench of vmu
module vmu_tb;
  import vmu_ref_pkg::*;

  // Clocks and resets
  logic clk = 0;
  logic reg_clk = 0;
  logic rst_n = 1;
  logic reg_rst_n = 1;
  logic trst_n = 1;
  realtime period_ns = 0.938;
  realtime reg_period_ns = 4.0;

  // Command port
  logic        cmd_valid;
  logic        cmd_ready;
  logic [1:0]  cmd_op;
  logic [1:0]  cmd_mode;
  logic [1:0]  cmd_size;
  logic [38:0] cmd_base;
  logic [38:0] cmd_stride;
  logic [9:0]  cmd_vl;
  logic        cmd_done_valid;
  logic [1:0]  cmd_done_status;
  logic [8:0]  cmd_done_index;

  // Lanes
  logic         ld_valid [4];
  logic         ld_ready [4];
  logic [127:0] ld_data [4];
  logic         st_valid [4];
  logic         st_ready [4];
  logic [127:0] st_data [4];

  // AXI
  logic         axi_arvalid;
  logic         axi_arready;
  logic [3:0]   axi_arid;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic [3:0]   axi_arcache;
  logic [2:0]   axi_arprot;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [3:0]   axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [3:0]   axi_awid;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic [3:0]   axi_awcache;
  logic [2:0]   axi_awprot;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [3:0]   axi_bid;
  logic [1:0]   axi_bresp;

  // MMU
  logic        mmu_req_valid;
  logic        mmu_req_ready;
  logic [26:0] mmu_req_vpn;
  logic        mmu_rsp_valid;
  logic        mmu_rsp_ready;
  logic        mmu_rsp_fault;
  logic [27:0] mmu_rsp_ppn;
  logic        mmu_rsp_r;
  logic        mmu_rsp_w;

  // Registers, TAP and scan
  logic        reg_req;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        tck;
  logic        tms;
  logic        tdi;
  logic        tdo;
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic [7:0]  scan_in = 0;
  logic [7:0]  scan_out;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.938;
    forever #(period_ns / 2.0) clk = !clk;
  end

  initial begin
    #(1.3);
    forever #(reg_period_ns / 2.0) reg_clk = !reg_clk;
  end

  // The register host follows clk in test mode, as the register domain does
  bit host_on_clk = 0;
  logic host_clk;

  assign host_clk = host_on_clk ? clk : reg_clk;

  always @(posedge clk) cycle <= cycle + 1;

  vmu dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_op          (cmd_op),
    .cmd_mode        (cmd_mode),
    .cmd_size        (cmd_size),
    .cmd_base        (cmd_base),
    .cmd_stride      (cmd_stride),
    .cmd_vl          (cmd_vl),
    .cmd_done_valid  (cmd_done_valid),
    .cmd_done_status (cmd_done_status),
    .cmd_done_index  (cmd_done_index),
    .lane0_ld_valid  (ld_valid[0]),
    .lane0_ld_ready  (ld_ready[0]),
    .lane0_ld_data   (ld_data[0]),
    .lane0_st_valid  (st_valid[0]),
    .lane0_st_ready  (st_ready[0]),
    .lane0_st_data   (st_data[0]),
    .lane1_ld_valid  (ld_valid[1]),
    .lane1_ld_ready  (ld_ready[1]),
    .lane1_ld_data   (ld_data[1]),
    .lane1_st_valid  (st_valid[1]),
    .lane1_st_ready  (st_ready[1]),
    .lane1_st_data   (st_data[1]),
    .lane2_ld_valid  (ld_valid[2]),
    .lane2_ld_ready  (ld_ready[2]),
    .lane2_ld_data   (ld_data[2]),
    .lane2_st_valid  (st_valid[2]),
    .lane2_st_ready  (st_ready[2]),
    .lane2_st_data   (st_data[2]),
    .lane3_ld_valid  (ld_valid[3]),
    .lane3_ld_ready  (ld_ready[3]),
    .lane3_ld_data   (ld_data[3]),
    .lane3_st_valid  (st_valid[3]),
    .lane3_st_ready  (st_ready[3]),
    .lane3_st_data   (st_data[3]),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_arid        (axi_arid),
    .axi_araddr      (axi_araddr),
    .axi_arlen       (axi_arlen),
    .axi_arsize      (axi_arsize),
    .axi_arburst     (axi_arburst),
    .axi_arcache     (axi_arcache),
    .axi_arprot      (axi_arprot),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rid         (axi_rid),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rlast       (axi_rlast),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awid        (axi_awid),
    .axi_awaddr      (axi_awaddr),
    .axi_awlen       (axi_awlen),
    .axi_awsize      (axi_awsize),
    .axi_awburst     (axi_awburst),
    .axi_awcache     (axi_awcache),
    .axi_awprot      (axi_awprot),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_wlast       (axi_wlast),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bid         (axi_bid),
    .axi_bresp       (axi_bresp),
    .mmu_req_valid   (mmu_req_valid),
    .mmu_req_ready   (mmu_req_ready),
    .mmu_req_vpn     (mmu_req_vpn),
    .mmu_rsp_valid   (mmu_rsp_valid),
    .mmu_rsp_ready   (mmu_rsp_ready),
    .mmu_rsp_fault   (mmu_rsp_fault),
    .mmu_rsp_ppn     (mmu_rsp_ppn),
    .mmu_rsp_r       (mmu_rsp_r),
    .mmu_rsp_w       (mmu_rsp_w),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .tck             (tck),
    .tms             (tms),
    .tdi             (tdi),
    .tdo             (tdo),
    .trst_n          (trst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Agents
  vmu_seq_agent u_seq (
    .clk             (clk),
    .rst_n           (rst_n),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_op          (cmd_op),
    .cmd_mode        (cmd_mode),
    .cmd_size        (cmd_size),
    .cmd_base        (cmd_base),
    .cmd_stride      (cmd_stride),
    .cmd_vl          (cmd_vl),
    .cmd_done_valid  (cmd_done_valid),
    .cmd_done_status (cmd_done_status),
    .cmd_done_index  (cmd_done_index)
  );

  vmu_lane_agent #(.LANE(0)) u_lane0 (
    .clk(clk), .rst_n(rst_n), .ld_valid(ld_valid[0]), .ld_ready(ld_ready[0]), .ld_data(ld_data[0]),
    .st_valid(st_valid[0]), .st_ready(st_ready[0]), .st_data(st_data[0]));
  vmu_lane_agent #(.LANE(1)) u_lane1 (
    .clk(clk), .rst_n(rst_n), .ld_valid(ld_valid[1]), .ld_ready(ld_ready[1]), .ld_data(ld_data[1]),
    .st_valid(st_valid[1]), .st_ready(st_ready[1]), .st_data(st_data[1]));
  vmu_lane_agent #(.LANE(2)) u_lane2 (
    .clk(clk), .rst_n(rst_n), .ld_valid(ld_valid[2]), .ld_ready(ld_ready[2]), .ld_data(ld_data[2]),
    .st_valid(st_valid[2]), .st_ready(st_ready[2]), .st_data(st_data[2]));
  vmu_lane_agent #(.LANE(3)) u_lane3 (
    .clk(clk), .rst_n(rst_n), .ld_valid(ld_valid[3]), .ld_ready(ld_ready[3]), .ld_data(ld_data[3]),
    .st_valid(st_valid[3]), .st_ready(st_ready[3]), .st_data(st_data[3]));

  vmu_axi_memory u_axi (
    .clk(clk), .rst_n(rst_n),
    .axi_arvalid(axi_arvalid), .axi_arready(axi_arready), .axi_arid(axi_arid), .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen), .axi_arsize(axi_arsize), .axi_arburst(axi_arburst), .axi_arcache(axi_arcache),
    .axi_arprot(axi_arprot), .axi_rvalid(axi_rvalid), .axi_rready(axi_rready), .axi_rid(axi_rid),
    .axi_rdata(axi_rdata), .axi_rresp(axi_rresp), .axi_rlast(axi_rlast),
    .axi_awvalid(axi_awvalid), .axi_awready(axi_awready), .axi_awid(axi_awid), .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen), .axi_awsize(axi_awsize), .axi_awburst(axi_awburst), .axi_awcache(axi_awcache),
    .axi_awprot(axi_awprot), .axi_wvalid(axi_wvalid), .axi_wready(axi_wready), .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb), .axi_wlast(axi_wlast), .axi_bvalid(axi_bvalid), .axi_bready(axi_bready),
    .axi_bid(axi_bid), .axi_bresp(axi_bresp));

  vmu_mmu_model u_mmu (
    .clk(clk), .rst_n(rst_n),
    .mmu_req_valid(mmu_req_valid), .mmu_req_ready(mmu_req_ready), .mmu_req_vpn(mmu_req_vpn),
    .mmu_rsp_valid(mmu_rsp_valid), .mmu_rsp_ready(mmu_rsp_ready), .mmu_rsp_fault(mmu_rsp_fault),
    .mmu_rsp_ppn(mmu_rsp_ppn), .mmu_rsp_r(mmu_rsp_r), .mmu_rsp_w(mmu_rsp_w));

  vmu_reg_host u_reg (
    .reg_clk(host_clk), .reg_rst_n(reg_rst_n), .reg_req(reg_req), .reg_write(reg_write),
    .reg_addr(reg_addr), .reg_wdata(reg_wdata), .reg_ack(reg_ack), .reg_rdata(reg_rdata));

  vmu_tap_host u_tap (.tck(tck), .tms(tms), .tdi(tdi), .tdo(tdo));

  // Register map
  localparam bit [7:0] REG_ID = 8'h00;
  localparam bit [7:0] REG_CONTROL = 8'h04;
  localparam bit [7:0] REG_STATUS = 8'h08;
  localparam bit [7:0] REG_ERROR = 8'h0C;
  localparam bit [7:0] REG_ERROR_ADDR_LO = 8'h10;
  localparam bit [7:0] REG_ERROR_ADDR_HI = 8'h14;
  localparam bit [7:0] REG_COMMANDS = 8'h20;
  localparam bit [7:0] REG_REQUESTS = 8'h24;
  localparam bit [7:0] REG_MISSES = 8'h28;
  localparam bit [7:0] REG_TLB_MISSES = 8'h2C;
  localparam bit [31:0] ID_VALUE = 32'h564D_5501;
  localparam bit [31:0] IDCODE_VALUE = 32'h1564_D001;

  string test_name = "workload";
  int unsigned seed = 1;
  bit checks_on = 0;

  // Valid and ready outputs of each domain stay low while its reset is low
  function automatic void check_reset_outputs(string where);
    bit any_lane = 0;
    for (int lane = 0; lane < 4; lane++) any_lane |= ld_valid[lane] | st_ready[lane];
    if (cmd_ready || cmd_done_valid || any_lane || axi_arvalid || axi_rready || axi_awvalid
        || axi_wvalid || axi_bready || mmu_req_valid || mmu_rsp_ready) begin
      fail($sformatf("a valid or ready output is high %s", where));
    end
  endfunction

  always @(posedge clk) begin
    if (checks_on && !rst_n) check_reset_outputs("while rst_n is low");
  end

  always @(negedge rst_n) begin
    #0.01;
    if (checks_on && !rst_n) check_reset_outputs("just after rst_n fell");
  end

  always @(posedge host_clk) begin
    if (checks_on && !reg_rst_n && reg_ack) fail("reg_ack high while reg_rst_n is low");
  end

  always @(negedge reg_rst_n) begin
    #0.01;
    if (checks_on && !reg_rst_n && reg_ack) fail("reg_ack high just after reg_rst_n fell");
  end

  // Lane beat window for the throughput figures and the hit latency
  bit measure = 0;
  longint measure_bytes = 0;
  longint measure_first = -1;
  longint measure_last = -1;
  realtime measure_first_ns = 0;
  realtime measure_last_ns = 0;
  bit watch_beat = 0;
  longint first_beat_cycle = -1;

  always @(posedge clk) begin
    int beats;
    beats = 0;
    for (int lane = 0; lane < 4; lane++) beats += (ld_valid[lane] && ld_ready[lane] && rst_n) ? 1 : 0;
    if (measure && beats != 0) begin
      if (measure_first < 0) begin
        measure_first = cycle;
        measure_first_ns = $realtime;
      end
      measure_last = cycle;
      measure_last_ns = $realtime;
      measure_bytes += 16 * beats;
    end
    if (watch_beat && beats != 0) begin
      watch_beat = 0;
      first_beat_cycle = cycle;
    end
  end

  // Strobed bytes at W for the store stream figure
  bit store_measure = 0;
  longint store_bytes = 0;
  longint store_first = -1;
  longint store_last = -1;

  always @(posedge clk) begin
    if (store_measure && rst_n && axi_wvalid && axi_wready) begin
      if (store_first < 0) store_first = cycle;
      store_last = cycle;
      store_bytes += $countones(axi_wstrb);
    end
  end

  // Watchdog: something must move within stall_limit cycles
  longint progress_cycle = 0;
  longint stall_limit = 20000;

  always @(posedge clk) begin
    bit moved;
    moved = cmd_done_valid || (cmd_valid && cmd_ready) || (axi_rvalid && axi_rready)
                || (axi_bvalid && axi_bready) || (mmu_rsp_valid && mmu_rsp_ready) || reg_ack;
    for (int lane = 0; lane < 4; lane++) moved |= ld_valid[lane] && ld_ready[lane];
    if (moved || !checks_on) progress_cycle = cycle;
    if (cycle - progress_cycle > stall_limit && !finishing) begin
      finishing = 1;
      $display("BENCH FAIL watchdog: nothing moved for %0d cycles in test %s (%0d commands outstanding)",
               stall_limit, test_name, expected_done.size());
      $finish;
    end
  end

  always @(posedge u_tap.tck) if (u_tap.job_pending) progress_cycle = cycle;

  // TAP controller state as the pins drive it
  typedef enum bit [3:0] {
    TAP_RESET,
    TAP_IDLE,
    TAP_SELECT_DR,
    TAP_CAPTURE_DR,
    TAP_SHIFT_DR,
    TAP_EXIT1_DR,
    TAP_PAUSE_DR,
    TAP_EXIT2_DR,
    TAP_UPDATE_DR,
    TAP_SELECT_IR,
    TAP_CAPTURE_IR,
    TAP_SHIFT_IR,
    TAP_EXIT1_IR,
    TAP_PAUSE_IR,
    TAP_EXIT2_IR,
    TAP_UPDATE_IR
  } tap_state_t;

  function automatic tap_state_t tap_next(tap_state_t state, bit tms_value);
    case (state)
      TAP_RESET: return tms_value ? TAP_RESET : TAP_IDLE;
      TAP_IDLE: return tms_value ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR: return tms_value ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return tms_value ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR: return tms_value ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR: return tms_value ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR: return tms_value ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR: return tms_value ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR: return tms_value ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR: return tms_value ? TAP_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return tms_value ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR: return tms_value ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR: return tms_value ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR: return tms_value ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR: return tms_value ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      TAP_UPDATE_IR: return tms_value ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  tap_state_t tap_state = TAP_RESET;
  realtime capture_dr_left_ns = 0;

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_state <= TAP_RESET;
    end else begin
      if (tap_state == TAP_CAPTURE_DR) capture_dr_left_ns <= $realtime;
      tap_state <= tap_next(tap_state, tms);
    end
  end

  // Transaction trace with +trace
  bit trace = 0;
  initial begin
    trace = $test$plusargs("trace");
    trace_stores = trace;
  end

  always @(posedge clk) begin
    if (trace && rst_n) begin
      if (cmd_valid && cmd_ready) begin
        $display("%t cmd op %0d mode %0d size %0d base %h stride %h vl %0d", $realtime, cmd_op, cmd_mode,
                 cmd_size, cmd_base, cmd_stride, cmd_vl);
      end
      if (cmd_done_valid) $display("%t done status %0d index %0d", $realtime, cmd_done_status, cmd_done_index);
      for (int lane = 0; lane < 4; lane++) begin
        if (ld_valid[lane] && ld_ready[lane]) $display("%t lane %0d load %h", $realtime, lane, ld_data[lane]);
        if (st_valid[lane] && st_ready[lane]) $display("%t lane %0d store %h", $realtime, lane, st_data[lane]);
      end
      if (mmu_req_valid && mmu_req_ready) $display("%t mmu request %h", $realtime, mmu_req_vpn);
      if (mmu_rsp_valid && mmu_rsp_ready) begin
        $display("%t mmu response fault %0d ppn %h r %0d w %0d", $realtime, mmu_rsp_fault, mmu_rsp_ppn,
                 mmu_rsp_r, mmu_rsp_w);
      end
      if (axi_arvalid && axi_arready) $display("%t ar %h", $realtime, axi_araddr);
      if (axi_rvalid && axi_rready) $display("%t r resp %0d last %0d", $realtime, axi_rresp, axi_rlast);
      if (axi_awvalid && axi_awready) $display("%t aw %h", $realtime, axi_awaddr);
      if (axi_wvalid && axi_wready) $display("%t w strobe %h data %h", $realtime, axi_wstrb, axi_wdata);
      if (axi_bvalid && axi_bready) $display("%t b resp %0d", $realtime, axi_bresp);
    end
  end

  always @(posedge reg_clk) begin
    if (trace && (reg_req || reg_ack)) begin
      $display("%t reg req %0d write %0d address %h data %h ack %0d read %h", $realtime, reg_req, reg_write,
               reg_addr, reg_wdata, reg_ack, reg_rdata);
    end
  end

  // Counter shadows
  bit count_enable = 1;
  longint commands_offset = 0;
  longint mmu_offset = 0;
  longint commands_frozen = 0;
  longint mmu_frozen = 0;

  function automatic longint expected_commands();
    return count_enable ? completed_commands - commands_offset : commands_frozen;
  endfunction

  function automatic longint expected_tlb_misses();
    return count_enable ? mmu_requests - mmu_offset : mmu_frozen;
  endfunction

  function automatic void counters_reset();
    count_enable = 1;
    commands_offset = completed_commands;
    mmu_offset = mmu_requests;
  endfunction

  `include "vmu_helpers.svh"
  `include "vmu_tests.svh"

  // Run
  initial begin
    longint time_limit_ns = 400000;
    void'($value$plusargs("test=%s", test_name));
    // The status sweep repeats a whole BIST run at every offset
    if (test_name == "bist") time_limit_ns = 1400000;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("time_limit_ns=%d", time_limit_ns));
    $timeformat(-9, 1, " ns", 0);
    seed_random(seed);
    model_init();
    $display("BENCH test %s seed %0d clk period %0.3f ns", test_name, seed, period_ns);

    fork
      begin
        #(time_limit_ns * 1.0);
        if (!finishing) begin
          finishing = 1;
          $display("BENCH FAIL watchdog: test %s ran past %0d ns", test_name, time_limit_ns);
          $finish;
        end
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "loads": test_loads();
      "stores": test_stores();
      "faults": test_faults();
      "synonyms": test_synonyms();
      "order": test_order();
      "flush": test_flush();
      "regs": test_regs();
      "bist": begin
        test_bist();
        test_bist_start_edge();
        test_bist_status_reset();
      end
      "reset": test_reset();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    finishing = 1;
    if (errors == 0) begin
      $display("BENCH test %s: %0d commands, %0d lane beats checked", test_name, completed_commands,
               u_lane0.beats + u_lane1.beats + u_lane2.beats + u_lane3.beats);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
