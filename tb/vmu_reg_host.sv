`timescale 1ns / 1ps

// Register host on reg_clk
module vmu_reg_host
  import vmu_ref_pkg::*;
(
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  output logic        reg_req,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  bit enable = 0;
  bit scramble = 0;
  int timeout_cycles = 400;
  bit ack_before = 0;
  bit in_access = 0;
  longint acks = 0;

  initial begin
    reg_req = 0;
    reg_write = 0;
    reg_addr = 0;
    reg_wdata = 0;
  end

  // Acknowledge checks
  always @(posedge reg_clk) begin
    if (enable && reg_rst_n) begin
      if (reg_ack) acks++;
      if (reg_ack && ack_before) fail("reg_ack high for more than one reg_clk cycle");
      if (reg_ack && !(reg_req && in_access)) fail("reg_ack with no access outstanding");
    end
    ack_before = reg_ack && reg_rst_n;
  end

  // Noise while the bench is not using the port
  always @(posedge reg_clk) begin
    if (scramble) begin
      reg_req <= 1'(random32());
      reg_write <= 1'(random32());
      reg_addr <= 8'(random32());
      reg_wdata <= random32();
    end
  end

  // Accesses run in a clocked process, which samples reg_ack before the edge.
  // An aligned access is raised while reg_rst_n is still low, so that it is
  // offered in the first cycle after the reset ends. Any other access in
  // flight is abandoned when reg_rst_n falls.
  bit job_pending = 0;
  bit job_write = 0;
  bit [7:0] job_address = 0;
  bit [31:0] job_data = 0;
  bit job_aligned = 0;
  bit [31:0] job_read_data = 0;
  bit job_acked = 0;
  bit job_started = 0;
  int job_cycles = 0;

  always @(posedge reg_clk) begin
    if (job_started && reg_rst_n && reg_ack) begin
      job_read_data = reg_rdata;
      job_acked = 1;
      job_started = 0;
      job_pending = 0;
      reg_req <= 0;
      in_access <= 0;
    end else if (job_started && !reg_rst_n && !job_aligned) begin
      job_started = 0;
      job_pending = 0;
      reg_req <= 0;
      in_access <= 0;
    end else if (job_started) begin
      job_cycles++;
      if (job_cycles > timeout_cycles) begin
        fail($sformatf("register access to %h never acknowledged", job_address));
        job_started = 0;
        job_pending = 0;
        reg_req <= 0;
        in_access <= 0;
      end
    end else if (job_pending && (reg_rst_n || job_aligned)) begin
      job_started = 1;
      job_cycles = 0;
      job_acked = 0;
      reg_req <= 1;
      reg_write <= job_write;
      reg_addr <= job_address;
      reg_wdata <= job_data;
      in_access <= 1;
    end else if (!scramble) begin
      reg_write <= 1'(random32());
      reg_addr <= 8'(random32());
      reg_wdata <= random32();
    end
  end

  task automatic access(input bit write, input bit [7:0] address, input bit [31:0] data,
                        output bit [31:0] read_data, output bit acked, input bit aligned = 0);
    wait (!job_pending);
    job_write = write;
    job_address = address;
    job_data = data;
    job_aligned = aligned;
    job_acked = 0;
    job_read_data = 0;
    job_pending = 1;
    wait (!job_pending);
    read_data = job_read_data;
    acked = job_acked;
  endtask

  task automatic read(input bit [7:0] address, output bit [31:0] data);
    bit acked;
    access(0, address, 0, data, acked);
    if (!acked) fail($sformatf("register read of %h abandoned", address));
  endtask

  task automatic write(input bit [7:0] address, input bit [31:0] data);
    bit [31:0] ignored;
    bit acked;
    access(1, address, data, ignored, acked);
    if (!acked) fail($sformatf("register write of %h abandoned", address));
  endtask

endmodule
