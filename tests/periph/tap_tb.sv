`timescale 1ns / 1ps

// TAP: IDCODE, BYPASS, MBIST_START, MBIST_STATUS and both ways of reset
module tap_tb;

  logic        tck = 1'b0;
  logic        tck_run = 1'b0;
  logic        trst_n = 1'b1;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        tdo_enable;
  logic        mbist_start;
  logic [27:0] mbist_status = 28'd0;
  logic        mbist_status_req;
  logic        mbist_status_ack = 1'b0;
  int          errors = 0;

  always #10 tck = tck_run ? ~tck : 1'b0;

  initial begin
    #200000;
    $display("BENCH FAIL: watchdog");
    $fatal(1);
  end

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("BENCH FAIL: %s", message);
    end
  endtask

  vmu_tap u_tap (
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .tdo_enable   (tdo_enable),
    .mbist_start      (mbist_start),
    .mbist_status     (mbist_status),
    .mbist_status_req (mbist_status_req),
    .mbist_status_ack (mbist_status_ack)
  );

  // Controller side of the status handshake, a few ns behind the request
  always @(mbist_status_req) mbist_status_ack <= #3 mbist_status_req;

  // tdo may change only just after a falling edge of tck
  always @(tdo) begin
    if (trst_n && tck !== 1'b0) begin
      errors++;
      $display("BENCH FAIL: tdo changed with tck high at %t", $time);
    end
  end

  // One tck cycle: drive on the falling edge, sample tdo on the rising edge
  task automatic step(input bit tms_value, input bit tdi_value, output bit tdo_value, output bit enabled);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    #1;
    tdo_value = tdo;
    enabled = tdo_enable;
  endtask

  task automatic move(input bit tms_value);
    bit value;
    bit enabled;
    step(tms_value, 1'b0, value, enabled);
  endtask

  // Run-Test/Idle to Run-Test/Idle
  task automatic scan_ir(input logic [3:0] code, output logic [3:0] captured);
    bit value;
    bit enabled;
    move(1);
    move(1);
    move(0);
    move(0);
    for (int k = 0; k < 4; k++) begin
      step(k == 3, code[k], value, enabled);
      captured[k] = value;
      check(enabled, "tdo_enable low in Shift-IR");
    end
    move(1);
    move(0);
  endtask

  task automatic scan_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    bit value;
    bit enabled;
    data_out = 64'd0;
    move(1);
    move(0);
    move(0);
    for (int k = 0; k < length; k++) begin
      step(k == length - 1, data_in[k], value, enabled);
      data_out[k] = value;
      check(enabled, "tdo_enable low in Shift-DR");
    end
    move(1);
    move(0);
  endtask

  task automatic instruction(input logic [3:0] code);
    logic [3:0] captured;
    scan_ir(code, captured);
    check(captured == 4'b0001, $sformatf("IR captured %b", captured));
  endtask

  logic [63:0] data;
  logic [63:0] pattern;
  logic [24:0] pass_bits;

  initial begin
    // TAP reset with tck stopped, then into Run-Test/Idle
    #5;
    trst_n = 1'b0;
    #30;
    trst_n = 1'b1;
    tck_run = 1'b1;
    move(0);
    check(!tdo_enable, "tdo_enable outside a shift");

    // IDCODE is selected by reset
    scan_dr(32, 64'd0, data);
    check(data[31:0] == 32'h1564_D001, $sformatf("IDCODE %h", data[31:0]));
    instruction(4'b0001);
    scan_dr(32, 64'd0, data);
    check(data[31:0] == 32'h1564_D001, $sformatf("IDCODE after IR scan %h", data[31:0]));

    // BYPASS and every unused code: one stage, capturing 0
    foreach (pattern[k]) pattern[k] = $urandom;
    for (int code = 0; code < 16; code++) begin
      if (code == 1 || code == 4 || code == 5) continue;
      instruction(4'(code));
      scan_dr(17, {47'd0, pattern[16:0]}, data);
      check(data[16:0] == {pattern[15:0], 1'b0}, $sformatf("code %b is not a one-bit bypass: %h", code[3:0], data[16:0]));
    end

    // MBIST_START: the bit takes effect at Update-DR and reads back
    instruction(4'b0100);
    check(!mbist_start, "start request before the write");
    move(1);
    move(0);
    move(0);
    step(1, 1, data[0], data[1]);
    check(!mbist_start, "start request before Update-DR");
    move(1);
    move(0);
    check(mbist_start, "start request not set by Update-DR");
    scan_dr(1, 64'd0, data);
    check(data[0] == 1'b1, "start request reads back");
    check(!mbist_start, "start request not cleared");
    scan_dr(1, 64'd1, data);
    check(data[0] == 1'b0 && mbist_start, "start request second write");

    // MBIST_STATUS: the controller's word as it stands
    pass_bits = 25'h15A_5A5A;
    mbist_status = {1'b1, 1'b0, 1'b0, 25'd0};
    instruction(4'b0101);
    repeat (8) move(0);
    scan_dr(28, 64'd0, data);
    check(data[27:0] == {1'b1, 1'b0, 1'b0, 25'd0}, $sformatf("status while running %h", data[27:0]));
    mbist_status = {1'b0, 1'b0, 1'b1, pass_bits};
    repeat (8) move(0);
    scan_dr(28, 64'd0, data);
    check(data[27:0] == {1'b0, 1'b0, 1'b1, pass_bits}, $sformatf("status when done %h", data[27:0]));
    mbist_status = {1'b0, 1'b1, 1'b1, ~pass_bits};
    repeat (8) move(0);
    scan_dr(28, 64'd0, data);
    check(data[27:0] == {1'b0, 1'b1, 1'b1, ~pass_bits}, $sformatf("status with refused %h", data[27:0]));

    // Test-Logic-Reset by TMS clears the request and selects IDCODE
    check(mbist_start, "start request before the TMS reset");
    repeat (5) move(1);
    check(!mbist_start, "start request after the TMS reset");
    move(0);
    scan_dr(32, 64'd0, data);
    check(data[31:0] == 32'h1564_D001, "IDCODE after the TMS reset");

    // trst_n with tck stopped
    instruction(4'b0100);
    scan_dr(1, 64'd1, data);
    check(mbist_start, "start request before trst_n");
    instruction(4'b0101);
    @(negedge tck);
    tck_run = 1'b0;
    #30;
    trst_n = 1'b0;
    #1;
    check(!mbist_start, "start request during trst_n");
    #20;
    trst_n = 1'b1;
    #15;
    tck_run = 1'b1;
    move(0);
    scan_dr(32, 64'd0, data);
    check(data[31:0] == 32'h1564_D001, "IDCODE after trst_n");

    if (errors != 0) begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
