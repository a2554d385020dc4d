// Directed unit tests of vmu_bank. The testbench plays the top: it offers
// requests, answers misses MISS_ACK_LATENCY cycles later and schedules
// broadcasts with their fill_hold FILL_LEAD cycles ahead.
module vmu_bank_tb
  import vmu_pkg::*;
#(
  parameter int QUEUE_DEPTH = REQ_DEPTH
);

  // Clock and cycle count
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   now = 0;
  int   errors = 0;
  string test_name = "none";

  always #5 clk = ~clk;

  // Ports
  logic                  req_valid = 1'b0;
  logic                  req_ready;
  logic                  req_store = 1'b0;
  logic [VTAG_BITS-1:0]  req_vtag = '0;
  logic [SET_BITS-1:0]   req_set = '0;
  logic [15:0]           req_mask = '0;
  logic [3:0]            req_rotate = '0;
  logic [127:0]          req_wdata = '0;
  logic                  ld_valid;
  logic                  ld_ready = 1'b1;
  logic                  ld_drop = 1'b0;
  logic [127:0]          ld_data;
  logic [1:0]            ld_status;
  logic                  miss_valid;
  logic                  miss_store;
  logic [VTAG_BITS-1:0]  miss_vtag;
  logic [SET_BITS-1:0]   miss_set;
  logic [QIDX_BITS-1:0]  miss_qidx;
  logic                  miss_ack_valid = 1'b0;
  logic [QIDX_BITS-1:0]  miss_ack_qidx = '0;
  logic                  miss_ack_taken = 1'b0;
  logic [ENTRY_BITS-1:0] miss_ack_entry = '0;
  logic                  fill_hold = 1'b0;
  logic [SET_BITS-1:0]   fill_hold_set = '0;
  logic [WAYS-1:0]       prot_ways;
  logic                  prot_miss;
  logic                  fill_valid = 1'b0;
  logic [2:0]            fill_kind = '0;
  logic [ENTRY_BITS-1:0] fill_entry = '0;
  logic [SET_BITS-1:0]   fill_set = '0;
  logic [1:0]            fill_way = '0;
  logic                  fill_install = 1'b0;
  logic [VTAG_BITS-1:0]  fill_vtag = '0;
  logic                  fill_writable = 1'b0;
  logic [PPN_BITS-1:0]   fill_ppn = '0;
  logic [127:0]          fill_data = '0;
  logic                  wr_valid;
  logic                  wr_ready = 1'b1;
  logic                  wr_hit;
  logic [SET_BITS-1:0]   wr_set;
  logic [1:0]            wr_way;
  logic [PPN_BITS-1:0]   wr_ppn;
  logic [15:0]           wr_mask;
  logic [127:0]          wr_data;
  logic                  bist_sel = 1'b0;
  logic                  bist_ce = 1'b0;
  logic                  bist_we = 1'b0;
  logic [7:0]            bist_addr = '0;
  logic                  bist_data = 1'b0;
  logic                  bist_check = 1'b0;
  logic                  bist_expect = 1'b0;
  logic                  bist_clear = 1'b0;
  logic [4:0]            bist_fail;
  logic [7:0]            scan_out;

  vmu_bank #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_store      (req_store),
    .req_vtag       (req_vtag),
    .req_set        (req_set),
    .req_mask       (req_mask),
    .req_rotate     (req_rotate),
    .req_wdata      (req_wdata),
    .ld_valid       (ld_valid),
    .ld_ready       (ld_ready),
    .ld_drop        (ld_drop),
    .ld_data        (ld_data),
    .ld_status      (ld_status),
    .miss_valid     (miss_valid),
    .miss_store     (miss_store),
    .miss_vtag      (miss_vtag),
    .miss_set       (miss_set),
    .miss_qidx      (miss_qidx),
    .miss_ack_valid (miss_ack_valid),
    .miss_ack_qidx  (miss_ack_qidx),
    .miss_ack_taken (miss_ack_taken),
    .miss_ack_entry (miss_ack_entry),
    .fill_hold      (fill_hold),
    .fill_hold_set  (fill_hold_set),
    .prot_ways      (prot_ways),
    .prot_miss      (prot_miss),
    .fill_valid     (fill_valid),
    .fill_kind      (fill_kind),
    .fill_entry     (fill_entry),
    .fill_set       (fill_set),
    .fill_way       (fill_way),
    .fill_install   (fill_install),
    .fill_vtag      (fill_vtag),
    .fill_writable  (fill_writable),
    .fill_ppn       (fill_ppn),
    .fill_mask      (16'd0),
    .fill_data      (fill_data),
    .wr_valid       (wr_valid),
    .wr_ready       (wr_ready),
    .wr_hit         (wr_hit),
    .wr_set         (wr_set),
    .wr_way         (wr_way),
    .wr_ppn         (wr_ppn),
    .wr_mask        (wr_mask),
    .wr_data        (wr_data),
    .bist_sel       (bist_sel),
    .bist_ce        (bist_ce),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_check     (bist_check),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // Records
  typedef struct packed {
    logic                 store;
    logic [VTAG_BITS-1:0] vtag;
    logic [SET_BITS-1:0]  set;
    logic [15:0]          mask;
    logic [3:0]           rotate;
    logic [127:0]         wdata;
  } request_t;

  typedef struct packed {
    logic [2:0]            kind;
    logic [ENTRY_BITS-1:0] entry;
    logic [SET_BITS-1:0]   set;
    logic [1:0]            way;
    logic                  install;
    logic [VTAG_BITS-1:0]  vtag;
    logic                  writable;
    logic [PPN_BITS-1:0]   ppn;
    logic [127:0]          data;
  } broadcast_t;

  request_t     request_fifo [$];
  int           accept_cycle [$];
  logic [127:0] resp_data [$];
  logic [1:0]   resp_status [$];
  int           resp_cycle [$];
  logic         miss_log_store [$];
  logic [32:0]  miss_log_line [$];
  int           miss_log_qidx [$];
  int           miss_log_cycle [$];
  logic         miss_log_taken [$];
  int           miss_log_entry [$];
  logic [127:0] drain_data [$];
  logic [15:0]  drain_mask [$];
  logic         drain_hit [$];
  logic [5:0]   drain_set [$];
  logic [1:0]   drain_way [$];
  logic [27:0]  drain_ppn [$];
  int           drain_cycle [$];
  int           look_cycle [$];
  int           look_set_log [$];
  int           prot_cycle [$];
  logic [3:0]   prot_log [$];
  logic         prot_miss_log [$];
  int           hold_cycle [$];
  int           hold_set_log [$];
  int           forward_merges = 0;
  int           full_merges = 0;
  int           full_merge_reads = 0;

  broadcast_t   schedule [int];
  int           ack_due [$];
  int           ack_qidx [$];
  logic         ack_taken [$];
  int           ack_entry [$];
  bit           drop_at [int];

  // Miss answer policy
  int           refuse_before = 0;
  int           load_entry [logic [32:0]];
  int           next_entry = 0;

  // Monitor, sampling the cycle that ends at this edge
  always @(posedge clk) begin
    if (rst_n) begin
      if (req_valid && req_ready) begin
        void'(request_fifo.pop_front());
        accept_cycle.push_back(now);
      end
      if (ld_valid && ld_ready) begin
        resp_data.push_back(ld_data);
        resp_status.push_back(ld_status);
        resp_cycle.push_back(now);
      end
      if (miss_valid)
        answer_miss();
      if (wr_valid && wr_ready) begin
        drain_data.push_back(wr_data);
        drain_mask.push_back(wr_mask);
        drain_hit.push_back(wr_hit);
        drain_set.push_back(wr_set);
        drain_way.push_back(wr_way);
        drain_ppn.push_back(wr_ppn);
        drain_cycle.push_back(now);
      end
      if (dut.look_fire) begin
        look_cycle.push_back(now);
        look_set_log.push_back(int'(dut.look_set));
      end
      prot_cycle.push_back(now);
      prot_log.push_back(prot_ways);
      prot_miss_log.push_back(prot_miss);
      if (fill_hold) begin
        hold_cycle.push_back(now);
        hold_set_log.push_back(int'(fill_hold_set));
      end
      if (dut.u_data.forward && dut.u_data.pend_kind == 2'd2 && dut.u_data.stage_kind == 2'd2)
        forward_merges++;
      if (dut.u_data.slot_merge && dut.u_data.rmw_full) begin
        full_merges++;
        if (dut.u_data.macro_ce)
          full_merge_reads++;
      end
    end
    now <= now + 1;
  end

  function automatic void answer_miss();
    logic [32:0] line;
    logic        taken;
    int          entry;
    line = {miss_vtag, miss_set};
    taken = now >= refuse_before;
    entry = 0;
    if (taken) begin
      if (!miss_store && load_entry.exists(line)) begin
        entry = load_entry[line];
      end else begin
        entry = next_entry;
        next_entry = (next_entry + 1) % 7;
        if (!miss_store)
          load_entry[line] = entry;
      end
    end
    miss_log_store.push_back(miss_store);
    miss_log_line.push_back(line);
    miss_log_qidx.push_back(int'(miss_qidx));
    miss_log_cycle.push_back(now);
    miss_log_taken.push_back(taken);
    miss_log_entry.push_back(entry);
    ack_due.push_back(now + MISS_ACK_LATENCY);
    ack_qidx.push_back(int'(miss_qidx));
    ack_taken.push_back(taken);
    ack_entry.push_back(entry);
  endfunction

  // Drivers, changing inputs mid-cycle for the cycle numbered now
  always @(negedge clk) begin
    if (rst_n && request_fifo.size() > 0) begin
      req_valid <= 1'b1;
      req_store <= request_fifo[0].store;
      req_vtag <= request_fifo[0].vtag;
      req_set <= request_fifo[0].set;
      req_mask <= request_fifo[0].mask;
      req_rotate <= request_fifo[0].rotate;
      req_wdata <= request_fifo[0].wdata;
    end else begin
      req_valid <= 1'b0;
    end

    ld_drop <= drop_at.exists(resp_data.size()) ? drop_at[resp_data.size()] : 1'b0;

    miss_ack_valid <= 1'b0;
    if (ack_due.size() > 0 && ack_due[0] == now) begin
      miss_ack_valid <= 1'b1;
      miss_ack_qidx <= QIDX_BITS'(ack_qidx[0]);
      miss_ack_taken <= ack_taken[0];
      miss_ack_entry <= ENTRY_BITS'(ack_entry[0]);
      void'(ack_due.pop_front());
      void'(ack_qidx.pop_front());
      void'(ack_taken.pop_front());
      void'(ack_entry.pop_front());
    end

    fill_hold <= 1'b0;
    if (schedule.exists(now + FILL_LEAD)) begin
      fill_hold <= 1'b1;
      fill_hold_set <= schedule[now + FILL_LEAD].set;
    end

    fill_valid <= 1'b0;
    if (schedule.exists(now)) begin
      fill_valid <= 1'b1;
      fill_kind <= schedule[now].kind;
      fill_entry <= schedule[now].entry;
      fill_set <= schedule[now].set;
      fill_way <= schedule[now].way;
      fill_install <= schedule[now].install;
      fill_vtag <= schedule[now].vtag;
      fill_writable <= schedule[now].writable;
      fill_ppn <= schedule[now].ppn;
      fill_data <= schedule[now].data;
      schedule.delete(now);
    end
  end

  // Helpers
  function automatic logic [127:0] pattern(input logic [VTAG_BITS-1:0] vtag, input logic [SET_BITS-1:0] set);
    logic [127:0] data;
    for (int b = 0; b < 16; b++)
      data[8*b +: 8] = 8'(vtag[7:0] * 7 + vtag[15:8] * 3 + set * 13 + b * 29 + 1);
    return data;
  endfunction

  function automatic logic [127:0] rotated(input logic [127:0] data, input int rotate);
    logic [127:0] result;
    for (int p = 0; p < 16; p++)
      result[8*p +: 8] = data[8*((p + rotate) % 16) +: 8];
    return result;
  endfunction

  function automatic logic [127:0] merged(input logic [127:0] data, input logic [15:0] mask, input logic [127:0] wdata);
    logic [127:0] result;
    for (int b = 0; b < 16; b++)
      result[8*b +: 8] = mask[b] ? wdata[8*b +: 8] : data[8*b +: 8];
    return result;
  endfunction

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR %s cycle %0d: %s", test_name, now, message);
    end
  endtask

  // Returns just after an edge, with the monitor done and now at the cycle
  // whose inputs are still to be driven
  task automatic tick(input int cycles);
    repeat (cycles) begin
      @(posedge clk);
      #1;
    end
  endtask

  task automatic load(input logic [VTAG_BITS-1:0] vtag, input logic [SET_BITS-1:0] set, input int rotate);
    request_t r;
    r.store = 1'b0;
    r.vtag = vtag;
    r.set = set;
    r.mask = 16'hFFFF;
    r.rotate = 4'(rotate);
    r.wdata = '0;
    request_fifo.push_back(r);
  endtask

  task automatic store(input logic [VTAG_BITS-1:0] vtag, input logic [SET_BITS-1:0] set, input logic [15:0] mask, input logic [127:0] wdata);
    request_t r;
    r.store = 1'b1;
    r.vtag = vtag;
    r.set = set;
    r.mask = mask;
    r.rotate = '0;
    r.wdata = wdata;
    request_fifo.push_back(r);
  endtask

  task automatic broadcast_at(input int cycle, input logic [2:0] kind, input int entry, input logic [SET_BITS-1:0] set, input int way,
                              input bit install, input logic [VTAG_BITS-1:0] vtag, input bit writable, input logic [PPN_BITS-1:0] ppn,
                              input logic [127:0] data);
    broadcast_t b;
    b.kind = kind;
    b.entry = ENTRY_BITS'(entry);
    b.set = set;
    b.way = 2'(way);
    b.install = install;
    b.vtag = vtag;
    b.writable = writable;
    b.ppn = ppn;
    b.data = data;
    check(!schedule.exists(cycle), "two broadcasts scheduled in one cycle");
    schedule[cycle] = b;
  endtask

  // Refill with install to an entry nobody waits on, done when it returns
  task automatic install(input logic [SET_BITS-1:0] set, input int way, input logic [VTAG_BITS-1:0] vtag, input bit writable);
    int at;
    at = now + FILL_LEAD + 2;
    broadcast_at(at, FILL_REFILL, 7, set, way, 1'b1, vtag, writable, '0, pattern(vtag, set));
    tick(FILL_LEAD + 8);
  endtask

  task automatic wait_responses(input int count, input int limit);
    int start;
    start = now;
    while (resp_data.size() < count && now - start < limit)
      tick(1);
    check(resp_data.size() >= count, $sformatf("expected %0d responses, saw %0d", count, resp_data.size()));
  endtask

  task automatic wait_misses(input int count, input int limit);
    int start;
    start = now;
    while (miss_log_line.size() < count && now - start < limit)
      tick(1);
    check(miss_log_line.size() >= count, $sformatf("expected %0d misses, saw %0d", count, miss_log_line.size()));
  endtask

  task automatic check_load(input int index, input logic [127:0] expected);
    if (index < resp_data.size()) begin
      check(resp_status[index] == STATUS_DONE, $sformatf("response %0d status %0d", index, resp_status[index]));
      check(resp_data[index] == expected, $sformatf("response %0d data %h, expected %h", index, resp_data[index], expected));
    end
  endtask

  task automatic start(input string name);
    test_name = name;
    rst_n = 1'b0;
    request_fifo.delete();
    accept_cycle.delete();
    resp_data.delete();
    resp_status.delete();
    resp_cycle.delete();
    miss_log_store.delete();
    miss_log_line.delete();
    miss_log_qidx.delete();
    miss_log_cycle.delete();
    miss_log_taken.delete();
    miss_log_entry.delete();
    drain_data.delete();
    drain_mask.delete();
    drain_hit.delete();
    drain_set.delete();
    drain_way.delete();
    drain_ppn.delete();
    drain_cycle.delete();
    look_cycle.delete();
    look_set_log.delete();
    prot_cycle.delete();
    prot_log.delete();
    prot_miss_log.delete();
    hold_cycle.delete();
    hold_set_log.delete();
    schedule.delete();
    ack_due.delete();
    ack_qidx.delete();
    ack_taken.delete();
    ack_entry.delete();
    drop_at.delete();
    load_entry.delete();
    forward_merges = 0;
    full_merges = 0;
    full_merge_reads = 0;
    next_entry = 0;
    refuse_before = 0;
    ld_ready = 1'b1;
    wr_ready = 1'b1;
    tick(16);
    @(negedge clk);
    rst_n = 1'b1;
    tick(2);
  endtask

  task automatic finish_test();
    tick(20);
    check(request_fifo.size() == 0, "requests left unsent");
    check(schedule.size() == 0, "broadcasts left unsent");
    $display("%s %s", errors == 0 ? "ok  " : "FAIL", test_name);
  endtask

  `include "vmu_bank_cases.svh"

  initial begin
    run_cases();
    if (errors == 0) begin
      $display("PASS vmu_bank unit tests at depth %0d", QUEUE_DEPTH);
    end else begin
      $display("FAIL vmu_bank unit tests, %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL timeout");
    $fatal(1);
  end

endmodule
