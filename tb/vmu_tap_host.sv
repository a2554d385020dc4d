`timescale 1ns / 1ps

// IEEE 1149.1 host on tck: drives TMS and TDI on the falling edge and samples
// TDO on the rising edge
module vmu_tap_host
  import vmu_ref_pkg::*;
(
  output logic tck,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  localparam bit [3:0] IDCODE = 4'b0001;
  localparam bit [3:0] MBIST_START = 4'b0100;
  localparam bit [3:0] MBIST_STATUS = 4'b0101;
  localparam bit [3:0] BYPASS = 4'b1111;

  realtime half_period = 10.0;
  bit running = 1;
  bit scramble = 0;
  bit mark = 0;
  longint mark_cycle = 0;

  initial begin
    tck = 0;
    tms = 1;
    tdi = 0;
    forever begin
      #(half_period);
      tck = running ? !tck : 1'b0;
    end
  end

  // A new period takes effect after the next edge of tck
  function automatic void set_period(realtime period);
    half_period = period / 2.0;
  endfunction

  // tck stays low until restart, from its next falling edge if it is high
  function automatic void stop();
    running = 0;
  endfunction

  function automatic void restart();
    running = 1;
  endfunction

  always @(negedge tck) begin
    if (scramble) begin
      tms = 1'(random32());
      tdi = 1'(random32());
    end
  end

  // Scans are carried out by one process, so that callers stay small
  localparam int JOB_MOVE = 0;
  localparam int JOB_RESET = 1;
  localparam int JOB_IR = 2;
  localparam int JOB_DR = 3;
  localparam int JOB_IDLE = 4;
  localparam int JOB_WALK = 5;

  bit job_pending = 0;
  int job_kind = 0;
  int job_length = 0;
  bit [63:0] job_in = 0;
  bit [63:0] job_tms = 0;
  bit [63:0] job_out = 0;

  task automatic step(input bit tms_value, input bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    if (mark) begin
      mark = 0;
      mark_cycle = cycle;
    end
    tdo_value = tdo;
  endtask

  // Shift from Run-Test/Idle through Select-DR (and Select-IR) back to
  // Run-Test/Idle
  task automatic scan(input bit instruction_register, input int length, input bit [63:0] data_in,
                      output bit [63:0] data_out);
    bit value;
    data_out = 0;
    step(1, 0, value);
    if (instruction_register) step(1, 0, value);
    step(0, 0, value);
    step(0, 0, value);
    for (int k = 0; k < length; k++) begin
      step(k == length - 1, data_in[k], value);
      data_out[k] = value;
    end
    step(1, 0, value);
    step(0, 0, value);
  endtask

  initial begin
    forever begin
      bit value;
      wait (job_pending);
      case (job_kind)
        JOB_MOVE: step(job_in[0], 0, value);
        JOB_RESET: begin
          repeat (5) step(1, 0, value);
          step(0, 0, value);
        end
        JOB_IR: scan(1, job_length, job_in, job_out);
        JOB_DR: scan(0, job_length, job_in, job_out);
        JOB_WALK: begin
          job_out = 0;
          for (int k = 0; k < job_length; k++) begin
            step(job_tms[k], job_in[k], value);
            job_out[k] = value;
          end
        end
        default: repeat (job_length) step(0, 0, value);
      endcase
      job_pending = 0;
    end
  end

  task automatic run_job(input int kind, input int length, input bit [63:0] data_in, output bit [63:0] data_out);
    job_kind = kind;
    job_length = length;
    job_in = data_in;
    job_pending = 1;
    wait (!job_pending);
    data_out = job_out;
  endtask

  task automatic move(input bit tms_value);
    bit [63:0] ignored;
    run_job(JOB_MOVE, 0, {63'd0, tms_value}, ignored);
  endtask

  // Test-Logic-Reset, then Run-Test/Idle
  task automatic reset_by_tms();
    bit [63:0] ignored;
    run_job(JOB_RESET, 0, 0, ignored);
  endtask

  task automatic scan_ir(input bit [3:0] code, output bit [3:0] captured);
    bit [63:0] data_out;
    run_job(JOB_IR, 4, {60'd0, code}, data_out);
    captured = data_out[3:0];
  endtask

  task automatic scan_dr(input int length, input bit [63:0] data_in, output bit [63:0] data_out);
    run_job(JOB_DR, length, data_in, data_out);
  endtask

  task automatic instruction(input bit [3:0] code);
    bit [3:0] captured;
    scan_ir(code, captured);
    if (captured != 4'b0001) fail($sformatf("IR captured %b, expected 0001", captured));
  endtask

  // Any path through the state diagram: one tck edge for each bit of
  // tms_bits, with TDO sampled at every edge
  task automatic walk(input int edges, input bit [63:0] tms_bits, input bit [63:0] tdi_bits,
                      output bit [63:0] tdo_bits);
    job_tms = tms_bits;
    run_job(JOB_WALK, edges, tdi_bits, tdo_bits);
  endtask

  task automatic idle(input int edges);
    bit [63:0] ignored;
    run_job(JOB_IDLE, edges, 0, ignored);
  endtask

endmodule
