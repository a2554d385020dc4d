`timescale 1ns / 1ps

// Register port: every register, and a reset of each domain in each cycle of an access
module regs_tb;

  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        rst_n_sync;
  logic        reg_rst_n_sync;
  int          errors = 0;

  always #0.469 clk = ~clk;

  initial begin
    #0.3;
    forever #2 reg_clk = ~reg_clk;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL: watchdog");
    $fatal(1);
  end

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("BENCH FAIL: %s at %t", message, $time);
    end
  endtask

  vmu_reset_sync u_clk_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (1'b0),
    .rst_n_out (rst_n_sync)
  );

  vmu_reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (1'b0),
    .rst_n_out (reg_rst_n_sync)
  );

  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = 8'd0;
  logic [31:0] reg_wdata = 32'd0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        stat_idle = 1'b0;
  logic        stat_bist_active = 1'b0;
  logic        ev_command = 1'b0;
  logic [2:0]  ev_hits = 3'd0;
  logic        ev_miss = 1'b0;
  logic        ev_tlb_miss = 1'b0;
  logic        err_valid = 1'b0;
  logic [39:0] err_addr = 40'd0;

  vmu_regs u_regs (
    .clk              (clk),
    .rst_n            (rst_n_sync),
    .reg_clk          (reg_clk),
    .reg_rst_n        (reg_rst_n_sync),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .stat_idle        (stat_idle),
    .stat_bist_active (stat_bist_active),
    .ev_command       (ev_command),
    .ev_hits          (ev_hits),
    .ev_miss          (ev_miss),
    .ev_tlb_miss      (ev_tlb_miss),
    .err_valid        (err_valid),
    .err_addr         (err_addr)
  );

  // Acknowledge rules, on the values of each reg_clk cycle. An access that the
  // clk side served before rst_n fell may still be acknowledged while rst_n is
  // low, at most three reg_clk cycles and one clk cycle after the fall.
  bit      ack_before = 1'b0;
  int      acks = 0;
  int      acks_in_reset = 0;
  realtime ack_time;
  realtime rst_n_fall = 0;

  always @(negedge rst_n) rst_n_fall = $realtime;

  always @(posedge reg_clk) begin
    #0.1;
    if (reg_ack) acks++;
    check(!(reg_ack && ack_before), "reg_ack high for two cycles");
    check(!(reg_ack && !reg_req), "reg_ack with no request");
    check(!(reg_ack && !reg_rst_n), "reg_ack during a reg_clk reset");
    if (reg_ack && !rst_n) begin
      acks_in_reset++;
      check($realtime - rst_n_fall <= 3 * 4.0 + 0.938 + 0.1, "reg_ack late in a clk reset");
    end
    ack_before = reg_ack;
  end

  always @(negedge reg_rst_n) begin
    #0.01;
    check(!reg_ack, "reg_ack not forced low by a reg_clk reset");
  end

  // Host: raises the request just after a reg_clk edge, samples reg_ack at the
  // next edge and lowers the request after the edge at which it saw it
  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output bit acked);
    int cycles = 0;
    acked = 1'b0;
    read_data = 32'd0;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    forever begin
      @(posedge reg_clk);
      #0.1;
      if (!reg_rst_n) break;
      if (reg_ack) begin
        read_data = reg_rdata;
        acked = 1'b1;
        ack_time = $time;
        @(posedge reg_clk);
        #0.1;
        break;
      end
      cycles++;
      if (cycles > 200) begin
        check(0, $sformatf("access to %h never acknowledged", address));
        break;
      end
    end
    reg_req = 1'b0;
    reg_write = $urandom;
    reg_addr = $urandom;
    reg_wdata = $urandom;
    @(posedge reg_clk);
    #0.1;
  endtask

  task automatic read_check(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    bit acked;
    access(1'b0, address, 32'd0, value, acked);
    check(acked, $sformatf("%s: read abandoned", what));
    check(value === expected, $sformatf("%s: read %h, expected %h", what, value, expected));
  endtask

  task automatic write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit acked;
    access(1'b1, address, data, ignored, acked);
    check(acked, $sformatf("write of %h abandoned", address));
  endtask

  // Events on clk
  task automatic pulse(input int which, input logic [2:0] hits);
    @(negedge clk);
    ev_command = which == 0;
    ev_miss = which == 1;
    ev_tlb_miss = which == 2;
    ev_hits = hits;
    @(negedge clk);
    ev_command = 1'b0;
    ev_miss = 1'b0;
    ev_tlb_miss = 1'b0;
    ev_hits = 3'd0;
  endtask

  task automatic error(input logic [39:0] address);
    @(negedge clk);
    err_valid = 1'b1;
    err_addr = address;
    @(negedge clk);
    err_valid = 1'b0;
    err_addr = $urandom;
  endtask

  task automatic check_all_registers(input string what, input logic [31:0] control,
                                     input logic [31:0] commands, input logic [31:0] hits);
    read_check(8'h00, 32'h564D_5501, {what, ", ID"});
    read_check(8'h04, control, {what, ", CONTROL"});
    read_check(8'h20, commands, {what, ", COMMANDS"});
    read_check(8'h24, hits, {what, ", HITS"});
  endtask

  logic [31:0] value;
  bit          acked;
  int          hit_total;
  realtime     reset_start;
  realtime     reset_end;

  initial begin
    repeat (4) @(posedge reg_clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (4) @(posedge reg_clk);

    // Identity, control and status
    read_check(8'h00, 32'h564D_5501, "ID");
    read_check(8'h03, 32'h564D_5501, "ID with address bits 1:0 set");
    read_check(8'h04, 32'h0000_0001, "CONTROL after reset");
    write(8'h04, 32'h0000_0000);
    read_check(8'h04, 32'h0000_0000, "CONTROL written 0");
    write(8'h04, 32'hFFFF_FFFD);
    read_check(8'h04, 32'h0000_0001, "CONTROL written 1");
    stat_idle = 1'b1;
    read_check(8'h08, 32'h0000_0001, "STATUS idle");
    stat_bist_active = 1'b1;
    stat_idle = 1'b0;
    read_check(8'h08, 32'h0000_0002, "STATUS BIST active");
    stat_bist_active = 1'b0;
    write(8'h08, 32'hFFFF_FFFF);
    read_check(8'h08, 32'h0000_0000, "STATUS is read-only");

    // Counters
    hit_total = 0;
    for (int n = 0; n < 20; n++) begin
      pulse(n % 3, 3'(n % 5));
      hit_total += n % 5;
    end
    read_check(8'h20, 32'd7, "COMMANDS");
    read_check(8'h24, 32'(hit_total), "HITS");
    read_check(8'h28, 32'd7, "MISSES");
    read_check(8'h2C, 32'd6, "TLB_MISSES");
    write(8'h04, 32'h0000_0000);
    pulse(0, 3'd4);
    pulse(1, 3'd0);
    pulse(2, 3'd0);
    read_check(8'h20, 32'd7, "COMMANDS with counting disabled");
    read_check(8'h24, 32'(hit_total), "HITS with counting disabled");
    write(8'h04, 32'h0000_0003);
    read_check(8'h04, 32'h0000_0001, "COUNT_CLEAR reads 0");
    read_check(8'h20, 32'd0, "COMMANDS cleared");
    read_check(8'h24, 32'd0, "HITS cleared");
    read_check(8'h28, 32'd0, "MISSES cleared");
    read_check(8'h2C, 32'd0, "TLB_MISSES cleared");
    write(8'h20, 32'h1234_5678);
    read_check(8'h20, 32'd0, "COMMANDS is read-only");

    // Error log
    read_check(8'h0C, 32'd0, "ERROR after reset");
    error(40'hA5_1234_5670);
    read_check(8'h0C, 32'd1, "ERROR after one error");
    read_check(8'h10, 32'h1234_5670, "ERROR_ADDR_LO");
    read_check(8'h14, 32'h0000_00A5, "ERROR_ADDR_HI");
    error(40'h11_0000_0040);
    read_check(8'h0C, 32'd3, "ERROR with overflow");
    read_check(8'h10, 32'h1234_5670, "ERROR_ADDR_LO keeps the first error");
    write(8'h0C, 32'd0);
    read_check(8'h0C, 32'd3, "ERROR written 0");
    write(8'h0C, 32'd2);
    read_check(8'h0C, 32'd1, "OVERFLOW cleared");
    write(8'h0C, 32'd1);
    read_check(8'h0C, 32'd0, "WRITE_ERROR cleared");
    error(40'h22_8765_4320);
    read_check(8'h0C, 32'd1, "ERROR after the clear");
    read_check(8'h14, 32'h0000_0022, "ERROR_ADDR_HI of the next error");
    write(8'h10, 32'hFFFF_FFFF);
    read_check(8'h10, 32'h8765_4320, "ERROR_ADDR_LO is read-only");

    // Unused addresses
    for (int a = 8'h18; a < 256; a += 4) begin
      if (a >= 8'h20 && a <= 8'h2C) continue;
      write(8'(a), 32'hFFFF_FFFF);
      read_check(8'(a), 32'd0, $sformatf("unused address %h", a));
    end
    check_all_registers("after writes to unused addresses", 32'd1, 32'd0, 32'd0);

    // clk reset in each cycle of a read, then of a write
    for (int write_access = 0; write_access < 2; write_access++) begin
      for (int offset = 0; offset < 32; offset++) begin
        write(8'h04, 32'h0000_0001);
        fork
          begin
            access(write_access[0], write_access ? 8'h04 : 8'h00, 32'h0000_0000, value, acked);
          end
          begin
            repeat (offset) @(posedge clk);
            #0.2;
            rst_n = 1'b0;
            reset_start = $time;
            repeat (16) @(posedge clk);
            #0.2;
            rst_n = 1'b1;
            reset_end = $time;
          end
        join
        check(acked, $sformatf("clk reset at offset %0d: access not completed", offset));
        if (!write_access) begin
          check(value == 32'h564D_5501, $sformatf("clk reset at offset %0d: read %h", offset, value));
        end else if (ack_time > reset_end) begin
          // Acknowledged after the reset, so the write was done after it
          read_check(8'h04, 32'h0000_0000, $sformatf("clk reset at offset %0d: CONTROL", offset));
        end else if (ack_time > reset_start) begin
          // Acknowledged during the reset, so the write was done before it
          read_check(8'h04, 32'h0000_0001, $sformatf("clk reset at offset %0d: CONTROL after an early write", offset));
        end
      end
    end

    check(acks_in_reset > 0, "no access was acknowledged during a clk reset");

    // reg_clk reset in each cycle of an access: abandoned, then the port works
    for (int offset = 0; offset < 28; offset++) begin
      fork
        begin
          access(1'b0, 8'h00, 32'd0, value, acked);
        end
        begin
          repeat (offset) @(posedge clk);
          #0.2;
          reg_rst_n = 1'b0;
          reset_start = $time;
          repeat (4) @(posedge reg_clk);
          #0.2;
          reg_rst_n = 1'b1;
        end
      join
      check(!acked || ack_time < reset_start, $sformatf("reg_clk reset at offset %0d: acknowledged after the reset", offset));
      check(!acked || value == 32'h564D_5501, $sformatf("reg_clk reset at offset %0d: read %h", offset, value));
      repeat (20) @(posedge clk);
      check(u_regs.u_file.ack_q == 1'b0, $sformatf("reg_clk reset at offset %0d: clk side not idle", offset));
      read_check(8'h00, 32'h564D_5501, $sformatf("reg_clk reset at offset %0d: next read", offset));
    end

    // An access raised in the first cycle after each reset ends, and both together
    @(negedge reg_clk);
    rst_n = 1'b0;
    repeat (16) @(posedge clk);
    @(posedge reg_clk);
    #0.1;
    rst_n = 1'b1;
    access(1'b0, 8'h04, 32'd0, value, acked);
    check(acked && value == 32'h0000_0001, "access in the first cycle after rst_n");
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (4) @(posedge reg_clk);
    #0.1;
    reg_rst_n = 1'b1;
    access(1'b0, 8'h00, 32'd0, value, acked);
    check(acked && value == 32'h564D_5501, "access in the first cycle after reg_rst_n");
    @(negedge reg_clk);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (4) @(posedge reg_clk);
    #0.1;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    access(1'b0, 8'h00, 32'd0, value, acked);
    check(acked && value == 32'h564D_5501, "access in the first cycle after both resets");

    $display("FIGURE register_accesses %0d", acks);
    $display("FIGURE acks_during_clk_reset %0d", acks_in_reset);
    if (errors != 0) begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
