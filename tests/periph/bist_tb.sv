`timescale 1ns / 1ps

// BIST controller driven through the TAP, with the 25 macro wrappers behind the
// same one-cycle input register as in the banks and at the top
module bist_tb;

  localparam int MACROS = 25;

  logic        clk = 1'b0;
  logic        tck = 1'b0;
  logic        rst_n = 1'b0;
  logic        trst_n = 1'b1;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        tdo_enable;
  logic        core_idle = 1'b1;
  int          errors = 0;
  longint      cycle = 0;

  always #0.469 clk = ~clk;
  always #10 tck = ~tck;
  always @(posedge clk) cycle++;

  initial begin
    #400000;
    $display("BENCH FAIL: watchdog");
    $fatal(1);
  end

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("BENCH FAIL: %s", message);
    end
  endtask

  // TAP and controller
  logic        mbist_start;
  logic [27:0] status;
  logic        status_req;
  logic        status_ack;
  logic        bist_active;
  logic        bist_clear_state;
  logic        bist_sel;
  logic        bist_ce;
  logic        bist_we;
  logic [7:0]  bist_addr;
  logic        bist_data;
  logic        bist_check;
  logic        bist_expect;
  logic        bist_clear;
  logic [24:0] bist_fail;

  vmu_tap u_tap (
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .tdo_enable   (tdo_enable),
    .mbist_start      (mbist_start),
    .mbist_status     (status),
    .mbist_status_req (status_req),
    .mbist_status_ack (status_ack)
  );

  vmu_bist u_bist (
    .clk              (clk),
    .rst_n            (rst_n),
    .mbist_start      (mbist_start),
    .core_idle        (core_idle),
    .bist_active      (bist_active),
    .bist_clear_state (bist_clear_state),
    .bist_sel         (bist_sel),
    .bist_ce          (bist_ce),
    .bist_we          (bist_we),
    .bist_addr        (bist_addr),
    .bist_data        (bist_data),
    .bist_check       (bist_check),
    .bist_expect      (bist_expect),
    .bist_clear       (bist_clear),
    .bist_fail        (bist_fail),
    .status           (status),
    .status_req       (status_req),
    .status_ack       (status_ack)
  );

  // Input register of the banks and of the top's own wrappers
  logic       sel_q;
  logic       ce_q;
  logic       we_q;
  logic [7:0] addr_q;
  logic       data_q;
  logic       check_q;
  logic       expect_q;
  logic       clear_q;

  always_ff @(posedge clk) begin
    sel_q <= bist_sel;
    ce_q <= bist_ce;
    we_q <= bist_we;
    addr_q <= bist_addr;
    data_q <= bist_data;
    check_q <= bist_check;
    expect_q <= bist_expect;
    clear_q <= bist_clear;
  end

  // Functional pins carry noise, which the mux must keep out during a run
  logic         noise_ce;
  logic         noise_we;
  logic [7:0]   noise_addr;
  logic [255:0] noise_data;

  always_ff @(posedge clk) begin
    noise_ce <= $urandom;
    noise_we <= $urandom;
    noise_addr <= $urandom;
    noise_data <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  end

  logic [MACROS-1:0] wrapper_fail;
  logic [19:0]       bank_fail_q;

  for (genvar k = 0; k < 4; k++) begin : gen_data
    logic [127:0] rdata;
    vmu_sram_256x128 u_wrapper (
      .clk (clk), .rst_n (rst_n), .ce (noise_ce), .we (noise_we), .addr (noise_addr), .wdata (noise_data[127:0]),
      .rdata (rdata), .bist_sel (sel_q), .bist_ce (ce_q), .bist_we (we_q), .bist_addr (addr_q), .bist_data (data_q),
      .bist_check (check_q), .bist_expect (expect_q), .bist_clear (clear_q), .bist_fail (wrapper_fail[k]));
  end

  for (genvar k = 4; k < 24; k++) begin : gen_tag
    logic [27:0] rdata;
    vmu_sram_64x28 u_wrapper (
      .clk (clk), .rst_n (rst_n), .ce (noise_ce), .we (noise_we), .addr (noise_addr[5:0]), .wdata (noise_data[27:0]),
      .rdata (rdata), .bist_sel (sel_q), .bist_ce (ce_q), .bist_we (we_q), .bist_addr (addr_q), .bist_data (data_q),
      .bist_check (check_q), .bist_expect (expect_q), .bist_clear (clear_q), .bist_fail (wrapper_fail[k]));
  end

  logic [255:0] tlb_rdata;

  vmu_sram_64x256 u_tlb (
    .clk (clk), .rst_n (rst_n), .ce (noise_ce), .we (noise_we), .addr (noise_addr[5:0]), .wdata (noise_data),
    .rdata (tlb_rdata), .bist_sel (sel_q), .bist_ce (ce_q), .bist_we (we_q), .bist_addr (addr_q), .bist_data (data_q),
    .bist_check (check_q), .bist_expect (expect_q), .bist_clear (clear_q), .bist_fail (wrapper_fail[24]));

  // Bank macros report through the bank's output register
  always_ff @(posedge clk) begin
    bank_fail_q <= {wrapper_fail[19:4], wrapper_fail[3:0]};
  end

  assign bist_fail = {wrapper_fail[24:20], bank_fail_q};

  // March C- as seen at the pins of data macro 0 and tag macro 4
  typedef struct packed {
    logic       we;
    logic [7:0] addr;
    logic       data;
  } op_t;

  op_t    expected_ops [$];
  int     data_ops = 0;
  int     tag_ops = 0;
  int     order_errors = 0;
  int     clear_state_pulses = 0;
  int     sel_without_active = 0;
  bit     watching = 1'b0;
  int     active_cycles = 0;

  always @(posedge clk) begin
    if (sel_q && gen_data[0].u_wrapper.macro_ce) begin
      if (data_ops < expected_ops.size()) begin
        op_t want;
        want = expected_ops[data_ops];
        if (gen_data[0].u_wrapper.macro_we !== want.we || gen_data[0].u_wrapper.macro_addr !== want.addr
            || (want.we && gen_data[0].u_wrapper.macro_wdata !== {128{want.data}})) begin
          order_errors++;
        end
      end
      data_ops++;
    end
    if (gen_tag[4].u_wrapper.macro_ce && sel_q) tag_ops++;
    if (bist_clear_state) clear_state_pulses++;
    if (bist_sel && !bist_active) sel_without_active++;
    if (watching && (bist_active || bist_sel)) active_cycles++;
  end

  // Status handshake at the controller: the acknowledge is the request through
  // two flops and one more cycle, and the word holds still while the
  // synchronised request is high
  logic [2:0] request_delay = 3'b000;
  int         handshake_errors = 0;

  always @(posedge clk) begin
    logic [27:0] word;
    logic        held;
    word = status;
    held = request_delay[1];
    request_delay <= {request_delay[1:0], status_req};
    #0.1;
    if (rst_n && trst_n && !$isunknown({request_delay, status_ack})) begin
      if (status_ack !== request_delay[2]) handshake_errors++;
      if (held === 1'b1 && status !== word) handshake_errors++;
    end
  end

  task automatic build_march();
    expected_ops.delete();
    for (int a = 0; a < 256; a++) expected_ops.push_back('{1'b1, 8'(a), 1'b0});
    for (int a = 0; a < 256; a++) begin
      expected_ops.push_back('{1'b0, 8'(a), 1'b0});
      expected_ops.push_back('{1'b1, 8'(a), 1'b1});
    end
    for (int a = 0; a < 256; a++) begin
      expected_ops.push_back('{1'b0, 8'(a), 1'b1});
      expected_ops.push_back('{1'b1, 8'(a), 1'b0});
    end
    for (int a = 255; a >= 0; a--) begin
      expected_ops.push_back('{1'b0, 8'(a), 1'b0});
      expected_ops.push_back('{1'b1, 8'(a), 1'b1});
    end
    for (int a = 255; a >= 0; a--) begin
      expected_ops.push_back('{1'b0, 8'(a), 1'b1});
      expected_ops.push_back('{1'b1, 8'(a), 1'b0});
    end
    for (int a = 0; a < 256; a++) expected_ops.push_back('{1'b0, 8'(a), 1'b0});
  endtask

  // TAP host: drive on the falling edge, sample after the rising edge
  task automatic step(input bit tms_value, input bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    #1;
    tdo_value = tdo;
  endtask

  task automatic move(input bit tms_value);
    bit value;
    step(tms_value, 1'b0, value);
  endtask

  task automatic instruction(input logic [3:0] code);
    bit value;
    move(1);
    move(1);
    move(0);
    move(0);
    for (int k = 0; k < 4; k++) step(k == 3, code[k], value);
    move(1);
    move(0);
  endtask

  task automatic scan_dr(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    bit value;
    data_out = 32'd0;
    move(1);
    move(0);
    move(0);
    for (int k = 0; k < length; k++) begin
      step(k == length - 1, data_in[k], value);
      data_out[k] = value;
    end
    move(1);
    move(0);
  endtask

  task automatic write_start(input bit value);
    logic [31:0] ignored;
    instruction(4'b0100);
    scan_dr(1, {31'd0, value}, ignored);
  endtask

  task automatic read_status(output logic [27:0] value);
    logic [31:0] data;
    instruction(4'b0101);
    scan_dr(28, 32'd0, data);
    value = data[27:0];
  endtask

  // Starts a run from the TAP and reads the status once it is done
  task automatic run(input string what, input logic [24:0] pass_expected);
    logic [27:0] value;
    logic [31:0] data;
    data_ops = 0;
    tag_ops = 0;
    order_errors = 0;
    clear_state_pulses = 0;
    write_start(1'b0);
    write_start(1'b1);
    instruction(4'b0101);
    wait (u_bist.done);
    repeat (8) move(0);
    scan_dr(28, 32'd0, data);
    value = data[27:0];
    check(value == {3'b001, pass_expected}, $sformatf("%s: status %h, expected %h", what, value, {3'b001, pass_expected}));
    check(data_ops == 2560, $sformatf("%s: %0d operations on a 256-word macro", what, data_ops));
    check(tag_ops == 640, $sformatf("%s: %0d operations on a 64-word macro", what, tag_ops));
    check(order_errors == 0, $sformatf("%s: %0d operations out of March C- order", what, order_errors));
    check(clear_state_pulses == 1, $sformatf("%s: %0d bist_clear_state pulses", what, clear_state_pulses));
    check(!bist_active && !bist_sel, $sformatf("%s: controller still active", what));
  endtask

  logic [27:0] value;
  logic [31:0] data;
  longint      first_cycle;
  longint      last_cycle;

  initial begin
    build_march();
    #5;
    trst_n = 1'b0;
    repeat (20) @(posedge clk);
    rst_n = 1'b1;
    trst_n = 1'b1;
    move(1);
    move(0);

    // Timed run: start, then one status read. The wait in Run-Test/Idle is two
    // tck cycles longer than the shortest that finds the run done.
    @(negedge tck);
    first_cycle = cycle;
    write_start(1'b1);
    instruction(4'b0101);
    repeat (118) move(0);
    scan_dr(28, 32'd0, data);
    last_cycle = cycle;
    check(data[27:0] == {3'b001, 25'h1FF_FFFF}, $sformatf("timed run: status %h", data[27:0]));
    check(data_ops == 2560 && tag_ops == 640 && order_errors == 0, "timed run: March C- sequence");
    $display("FIGURE bist_cycles %0d", last_cycle - first_cycle);
    check(last_cycle - first_cycle < 5000, "timed run over 5,000 cycles");

    // A stuck read bit in tag macro 13 and in the TLB
    force gen_tag[13].u_wrapper.rdata[5] = 1'b0;
    vmu_ram_fault_pkg::tlb_stuck_bit = 200;
    run("stuck bits", 25'h1FF_FFFF & ~(25'd1 << 13) & ~(25'd1 << 24));
    release gen_tag[13].u_wrapper.rdata[5];
    vmu_ram_fault_pkg::tlb_stuck_bit = -1;
    run("clean run after faults", 25'h1FF_FFFF);

    // A start while the unit is busy is refused and changes nothing else
    core_idle = 1'b0;
    watching = 1'b1;
    write_start(1'b0);
    write_start(1'b1);
    repeat (4) move(0);
    watching = 1'b0;
    read_status(value);
    check(value == {3'b011, 25'h1FF_FFFF}, $sformatf("refused start: status %h", value));
    check(active_cycles == 0, "refused start: controller became active");
    core_idle = 1'b1;
    run("start after a refused one", 25'h1FF_FFFF);

    // The unit turns busy just after the start edge: the muxes wait for idle
    // The start is taken at the falling edge in Update-DR, before the scan ends
    write_start(1'b0);
    fork
      write_start(1'b1);
      begin
        wait (bist_active);
        core_idle = 1'b0;
      end
    join
    repeat (60) begin
      @(posedge clk);
      check(!bist_sel, "muxes switched while the unit was busy");
    end
    core_idle = 1'b1;
    wait (u_bist.done);
    check(u_bist.pass == 25'h1FF_FFFF, "run after a drain");

    // A second start during a run is refused, and the run completes
    write_start(1'b0);
    write_start(1'b1);
    wait (bist_sel);
    write_start(1'b0);
    write_start(1'b1);
    read_status(value);
    check(value[27] && value[26] && !value[25], $sformatf("start during a run: status %h", value));
    wait (u_bist.done);
    repeat (8) move(0);
    read_status(value);
    check(value == {3'b011, 25'h1FF_FFFF}, $sformatf("start during a run, at the end: status %h", value));

    // rst_n in a run: the run stops, status clears, and the held start level
    // does not start a new run
    write_start(1'b0);
    write_start(1'b1);
    wait (bist_sel);
    repeat (500) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (16) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    check(mbist_start, "start level dropped");
    repeat (2) @(posedge clk);
    check({u_bist.running, u_bist.refused, u_bist.done} == 3'd0 && !bist_sel && !bist_active, "state after rst_n");
    repeat (200) begin
      @(posedge clk);
      check(!bist_active, "held start level started a run after rst_n");
    end
    run("run after rst_n", 25'h1FF_FFFF);
    check(sel_without_active == 0, "bist_sel high without bist_active");
    check(handshake_errors == 0, $sformatf("%0d cycles against the status handshake", handshake_errors));

    if (errors != 0) begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
