`timescale 1ns / 1ps

// Memory BIST of the top netlist, driven from the TAP pins alone: a timed clean run over every macro, then runs with
// one stuck read bit that must be reported at its own macro and no other
module bist_tb;

  import vmu_ram_fault_pkg::tlb_stuck_bit;

  `include "ports.svh"
  `include "bist_map.svh"

  localparam real clk_period = 0.938;
  localparam real reg_clk_period = 4.0;
  localparam real tck_period = 20.0;

  // Status register fields
  localparam int status_length = macro_count + 3;
  localparam int done_bit = macro_count;
  localparam int refused_bit = macro_count + 1;
  localparam int running_bit = macro_count + 2;

  // Instruction codes and the IDCODE value come from the RTL, through bist.sh. BYPASS is any other code.
  logic [3:0]  idcode_code;
  logic [3:0]  start_code;
  logic [3:0]  status_code;
  logic [3:0]  bypass_code = 4'b1111;
  logic [31:0] idcode_value;

  // Run settings, and the bank macro that gets a stuck read bit
  string bank_fault_macro = "u_bank2/u_tag.g_way[1].u_tag.u_macro";
  int    cycle_limit = 5000;
  int    wait_tck = 118;
  int    poll_limit = 8;

  bit     clk_running = 0;
  longint cycle = 0;
  int     errors = 0;

  always #(clk_period / 2) if (clk_running) clk = !clk;
  always #(reg_clk_period / 2) reg_clk = !reg_clk;
  always #(tck_period / 2) tck = !tck;
  always @(posedge clk) cycle++;

  task automatic error(string message);
    errors++;
    $display("BIST ERROR %s", message);
  endtask

  // TAP host: drive on the falling edge of tck, sample tdo after the rising edge
  task automatic step(bit tms_value, bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    #1;
    tdo_value = tdo;
  endtask

  task automatic move(bit tms_value);
    bit ignored;
    step(tms_value, 1'b0, ignored);
  endtask

  // From Run-Test/Idle back to Run-Test/Idle, returning what the instruction register captured
  task automatic load_instruction(logic [3:0] code, output logic [3:0] captured);
    bit value;
    move(1);
    move(1);
    move(0);
    move(0);
    for (int k = 0; k < 4; k++) begin
      step(k == 3, code[k], value);
      captured[k] = value;
    end
    move(1);
    move(0);
  endtask

  task automatic instruction(logic [3:0] code);
    logic [3:0] captured;
    load_instruction(code, captured);
    if (captured !== 4'b0001) error($sformatf("instruction register captured %b, expected 0001", captured));
  endtask

  task automatic scan_dr(int length, logic [63:0] data_in, output logic [63:0] data_out);
    bit value;
    data_out = '0;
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

  // A data register's length: a single 1 shifted in behind the captured bits comes out after exactly that many shifts,
  // and nothing captured can come out later.
  task automatic measure(string name, logic [3:0] code, int expected, output logic [63:0] captured);
    logic [63:0] data;
    int length;
    instruction(code);
    scan_dr(40, 64'd1, data);
    length = -1;
    for (int k = 0; k < 40; k++) if (data[k] === 1'b1) length = k;
    captured = data & ((64'd1 << expected) - 1);
    $display("TAP %-12s code %b  length %0d  captured %h", name, code, length, captured);
    if (length != expected) error($sformatf("%s register is %0d bits long, expected %0d", name, length, expected));
    if ($isunknown(data[39:0])) error($sformatf("%s register gives unknown bits: %b", name, data[39:0]));
  endtask

  task automatic write_start(bit value);
    logic [63:0] ignored;
    instruction(start_code);
    scan_dr(1, {63'd0, value}, ignored);
  endtask

  // One run from the TAP: start, load MBIST_STATUS, wait in Run-Test/Idle, then read until done. Returns the status and
  // the core cycles from the first tck of the start to the end of the read that shows done.
  task automatic run(string what, output logic [63:0] status, output longint cycles);
    longint first;
    int polls;
    @(negedge tck);
    first = cycle;
    write_start(1'b1);
    instruction(status_code);
    repeat (wait_tck) move(0);
    polls = 0;
    do begin
      scan_dr(status_length, 64'd0, status);
      polls++;
    end while (status[done_bit] !== 1'b1 && polls < poll_limit);
    cycles = cycle - first;
    $display("%s: status %b after %0d reads, %0d core cycles", what, status[status_length-1:0], polls, cycles);
    if (status[done_bit] !== 1'b1) error($sformatf("%s: no done after %0d reads", what, polls));
    if (status[running_bit] !== 1'b0 || status[refused_bit] !== 1'b0) begin
      error($sformatf("%s: running %b, refused %b at the end", what, status[running_bit], status[refused_bit]));
    end

    // The start bit goes back to 0, so that the next run has a rising edge.
    write_start(1'b0);
  endtask

  // Pass bits against the one macro expected to fail, or none for -1
  task automatic check_pass(string what, logic [63:0] status, int failing);
    for (int k = 0; k < macro_count; k++) begin
      if (failing < 0) begin
        if (status[k] === 1'b1) $display("BIST PASS bit %2d %s", k, macro_name(k));
      end
      if (k == failing) begin
        if (status[k] === 1'b0) $display("%s: fail reported at bit %0d %s", what, k, macro_name(k));
        else error($sformatf("%s: bit %0d %s shows %b, but its read bit is stuck", what, k, macro_name(k), status[k]));
      end else if (status[k] !== 1'b1) begin
        error($sformatf("%s: bit %0d %s shows %b, expected a pass", what, k, macro_name(k), status[k]));
      end
    end
  endtask

  initial begin
    logic [63:0] status;
    logic [63:0] captured;
    longint      cycles;
    longint      clean_cycles;
    int          tlb_bit;
    int          bank_bit;

    if (!$value$plusargs("idcode_code=%b", idcode_code) || !$value$plusargs("start_code=%b", start_code)
        || !$value$plusargs("status_code=%b", status_code) || !$value$plusargs("idcode_value=%h", idcode_value)) begin
      $display("BIST ERROR instruction codes or IDCODE value not given");
      $finish;
    end
    void'($value$plusargs("wait_tck=%d", wait_tck));
    void'($value$plusargs("cycle_limit=%d", cycle_limit));
    tlb_bit = -1;
    bank_bit = -1;
    for (int k = 0; k < macro_count; k++) begin
      if (macro_cell(k) == "fakeram7_64x256") tlb_bit = k;
      if (macro_name(k) == bank_fault_macro) bank_bit = k;
    end
    if (tlb_bit < 0 || bank_bit < 0) begin
      $display("BIST ERROR the TLB or %s is not among the macros", bank_fault_macro);
      $finish;
    end

    // Functional mode, all three resets together
    test_mode = 0;
    scan_en = 0;
    rst_n = 0;
    reg_rst_n = 0;
    trst_n = 0;
    tms = 1;
    clk_running = 1;
    repeat (16) @(negedge clk);
    rst_n = 1;
    reg_rst_n = 1;
    trst_n = 1;

    // The TAP runs on tck alone, so clk stops while its registers are measured, which keeps the simulation short.
    repeat (8) @(negedge clk);
    clk_running = 0;
    repeat (5) move(1);
    move(0);
    scan_dr(32, 64'd0, captured);
    $display("TAP IDCODE after reset %h", captured[31:0]);
    if (captured[31:0] !== idcode_value) error($sformatf("IDCODE %h, expected %h", captured[31:0], idcode_value));
    measure("IDCODE", idcode_code, 32, captured);
    if (captured[31:0] !== idcode_value) error($sformatf("IDCODE %h, expected %h", captured[31:0], idcode_value));
    measure("BYPASS", bypass_code, 1, captured);
    measure("MBIST_START", start_code, 1, captured);
    measure("MBIST_STATUS", status_code, status_length, captured);
    if (captured !== 64'd0) error($sformatf("status %h before any run", captured));
    clk_running = 1;
    repeat (8) @(negedge tck);

    // Timed run, every macro clean
    run("clean run", status, cycles);
    check_pass("clean run", status, -1);
    clean_cycles = cycles;
    $display("BIST CYCLES %0d", clean_cycles);
    if (clean_cycles >= cycle_limit) begin
      error($sformatf("the run took %0d core cycles, the limit is %0d", clean_cycles, cycle_limit));
    end

    // Stuck read bit in the TLB, through the fault package
    tlb_stuck_bit = 200;
    run("TLB fault", status, cycles);
    tlb_stuck_bit = -1;
    check_pass("TLB fault", status, tlb_bit);

    // Stuck read bit in one bank macro. The fault package reaches only the TLB model, because the bank models are
    // also compiled alone, so this one is forced on the model's read data.
    stick_read_bit(bank_bit, 1);
    run("bank fault", status, cycles);
    stick_read_bit(bank_bit, 0);
    check_pass("bank fault", status, bank_bit);

    if (errors == 0) begin
      $display("BIST PASS %0d macros in %0d core cycles, each stuck bit reported at its own macro alone", macro_count,
               clean_cycles);
    end else begin
      $display("BIST FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
