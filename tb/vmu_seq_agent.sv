`timescale 1ns / 1ps

// Sequencer: offers queued commands and checks completions
module vmu_seq_agent
  import vmu_ref_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  output logic        cmd_valid,
  input  logic        cmd_ready,
  output logic [1:0]  cmd_op,
  output logic [1:0]  cmd_mode,
  output logic [1:0]  cmd_size,
  output logic [38:0] cmd_base,
  output logic [38:0] cmd_stride,
  output logic [9:0]  cmd_vl,
  input  logic        cmd_done_valid,
  input  logic [1:0]  cmd_done_status,
  input  logic [8:0]  cmd_done_index
);

  vmu_command queue [$];
  vmu_command offered;
  int gap_percent = 0;
  bit enable = 0;
  bit scramble = 0;
  bit offer_during_reset = 0;
  longint accept_cycle = 0;

  initial begin
    cmd_valid = 0;
    cmd_op = 0;
    cmd_mode = 0;
    cmd_size = 0;
    cmd_base = 0;
    cmd_stride = 0;
    cmd_vl = 0;
    offered = null;
  end

  function automatic void push(vmu_command command);
    command.id = next_id++;
    queue.push_back(command);
  endfunction

  function automatic bit busy();
    return queue.size() != 0 || offered != null;
  endfunction

  function automatic void drop();
    queue.delete();
    offered = null;
  endfunction

  task automatic drive_noise(bit valid);
    cmd_valid <= valid;
    cmd_op <= 2'(random32());
    cmd_mode <= 2'(random32());
    cmd_size <= 2'(random32());
    cmd_base <= 39'(random64());
    cmd_stride <= 39'(random64());
    cmd_vl <= 10'(random32());
  endtask

  task automatic drive_offered();
    cmd_valid <= 1;
    cmd_op <= offered.op;
    cmd_mode <= offered.mode;
    cmd_size <= offered.size;
    cmd_base <= offered.base;
    cmd_stride <= offered.stride;
    cmd_vl <= offered.vl;
  endtask

  always @(posedge clk) begin
    if (!enable) begin
      offered = null;
      drive_noise(scramble ? 1'(random32()) : 1'b0);
    end else if (!rst_n) begin
      // No transfer while in reset. A command may be held up so that it is
      // offered in the first cycle after the reset ends.
      if (offered == null && offer_during_reset && queue.size() != 0) offered = queue.pop_front();
      if (!offer_during_reset) offered = null;
      if (offered != null) drive_offered();
      else drive_noise(scramble ? 1'(random32()) : 1'b0);
    end else begin
      // Handshake
      if (cmd_valid && cmd_ready) begin
        accept_cycle = cycle;
        accept(offered);
        offered = null;
      end

      // Next command, or idle with random fields
      if (offered == null && queue.size() != 0 && !chance(gap_percent)) begin
        offered = queue.pop_front();
      end
      if (offered != null) drive_offered();
      else drive_noise(0);

      // Completions
      if (cmd_done_valid) check_completion(cmd_done_status, cmd_done_index);
    end
  end

endmodule
