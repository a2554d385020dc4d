`timescale 1ns / 1ps

// Four-state reset check of the top netlist. Every flop starts at X, and after the resets no control output and no flop
// behind one may be X. Data outputs that stay X are listed. One load through a TLB miss and a line miss follows.
module xcheck_tb;

  `include "ports.svh"
  `include "cone.svh"

  localparam real clk_period = 0.938;
  localparam real reg_clk_period = 4.0;
  localparam real tck_period = 20.0;

  int errors = 0;
  int shown = 20;
  bit tck_running = 0;
  bit reads_pending = 0;

  always #(clk_period / 2) clk = !clk;
  always #(reg_clk_period / 2) reg_clk = !reg_clk;
  always #(tck_period / 2) if (tck_running) tck = !tck;

  // An X on a data output, or on a flop behind data outputs only, counts as an error only with +all_outputs, because
  // data ports are qualified by their valid.
  bit all_outputs = 0;
  bit counting = 0;
  int flops_unknown [2] = '{0, 0};

  task automatic output_unknown(string where, int index, string port, bit control, string value);
    string kind;
    kind = "data";
    if (control) kind = "control";
    if (unknown_where[index] == "") unknown_where[index] = {port, " (", kind, ") ", where};
    if (!control && !all_outputs) return;
    errors++;
    if (errors <= shown) $display("XCHECK ERROR %0t %s: output %s is %s", $time, where, port, value);
  endtask

  task automatic flop_unknown(string where, string flop, bit control, string ports);
    flops_unknown[control]++;
    if (counting || (!control && !all_outputs)) return;
    errors++;
    if (errors <= shown) $display("XCHECK ERROR %0t %s: flop %s is X, it feeds %s", $time, where, flop, ports);
  endtask

  // Handshake outputs, and the fields that they qualify
  task automatic check_control(string where);
    // Reduction rather than $isunknown, which Icarus gets wrong on a concatenation
    if (^{cmd_ready, cmd_done_valid, lane0_ld_valid, lane1_ld_valid, lane2_ld_valid, lane3_ld_valid,
          lane0_st_ready, lane1_st_ready, lane2_st_ready, lane3_st_ready, axi_arvalid, axi_rready,
          axi_awvalid, axi_wvalid, axi_bready, mmu_req_valid, mmu_rsp_ready, reg_ack, tdo} === 1'bx) begin
      errors++;
      if (errors <= shown) begin
        $display("XCHECK ERROR %0t %s: handshake outputs cmd %b%b ld_valid %b%b%b%b st_ready %b%b%b%b ar %b r %b aw %b w %b b %b mmu %b%b reg_ack %b tdo %b",
                 $time, where, cmd_ready, cmd_done_valid, lane3_ld_valid, lane2_ld_valid, lane1_ld_valid, lane0_ld_valid,
                 lane3_st_ready, lane2_st_ready, lane1_st_ready, lane0_st_ready, axi_arvalid, axi_rready, axi_awvalid,
                 axi_wvalid, axi_bready, mmu_req_valid, mmu_rsp_ready, reg_ack, tdo);
      end
    end
    if (cmd_done_valid === 1'b1 && ^{cmd_done_status, cmd_done_index} === 1'bx) begin
      errors++;
      if (errors <= shown) $display("XCHECK ERROR %0t %s: completion fields are X", $time, where);
    end
    if (axi_arvalid === 1'b1 && ^{axi_arid, axi_araddr, axi_arlen, axi_arsize} === 1'bx) begin
      errors++;
      if (errors <= shown) $display("XCHECK ERROR %0t %s: AR fields are X", $time, where);
    end
    if (mmu_req_valid === 1'b1 && ^mmu_req_vpn === 1'bx) begin
      errors++;
      if (errors <= shown) $display("XCHECK ERROR %0t %s: MMU VPN is X", $time, where);
    end
  endtask

  // MMU and fabric partners for one load
  `include "vmu_xcheck_partners.svh"

  initial begin
    int cycles;
    if ($test$plusargs("verbose")) shown = 100000;
    all_outputs = $test$plusargs("all_outputs");

    // Functional mode, partners ready
    rst_n = 1;
    reg_rst_n = 1;
    trst_n = 1;
    tms = 1;
    {lane3_ld_ready, lane2_ld_ready, lane1_ld_ready, lane0_ld_ready} = '1;
    axi_arready = 1;
    axi_awready = 1;
    axi_wready = 1;
    mmu_req_ready = 1;
    mmu_rsp_ppn = 28'h0AB_CDE1;
    mmu_rsp_r = 1;
    mmu_rsp_w = 1;

    // The check means something only if the flops really start at X
    counting = 1;
    check_cone("at the start");
    counting = 0;
    if (flops_unknown[0] + flops_unknown[1] != cone_flops) begin
      errors++;
      $display("XCHECK ERROR only %0d of %0d flops behind the outputs start at X", flops_unknown[0] + flops_unknown[1],
               cone_flops);
    end
    flops_unknown = '{0, 0};

    // The three resets at their minimum lengths, together, with tck stopped. They fall after time zero, because the
    // asynchronous reset of the kit's flop model acts on the falling edge.
    @(negedge clk);
    rst_n = 0;
    reg_rst_n = 0;
    trst_n = 0;
    fork
      begin
        repeat (16) @(negedge clk);
        rst_n = 1;
      end
      begin
        #(4 * reg_clk_period);
        reg_rst_n = 1;
      end
      begin
        #20.0;
        trst_n = 1;
      end
    join

    // A unit leaves reset three clk edges after rst_n rises. Every output is checked from then on.
    repeat (4) @(negedge clk);
    for (int k = 0; k < 40; k++) begin
      check_outputs("after reset");
      @(negedge clk);
    end
    check_cone("after reset");

    // TAP clocked to Run-Test/Idle
    tck_running = 1;
    repeat (6) @(negedge tck);
    tms = 0;
    repeat (4) @(negedge tck);
    check_outputs("with tck running");

    // One load: TLB miss, line miss, refill, lane beat, completion
    @(negedge clk);
    cmd_valid = 1;
    cmd_op = 0;
    cmd_mode = 0;
    cmd_size = 3;
    cmd_base = 39'h12_3456_7840;
    cmd_vl = 1;
    cycles = 0;
    while (cmd_ready !== 1'b1 && cycles < 100) begin
      @(negedge clk);
      cycles++;
    end
    @(negedge clk);
    cmd_valid = 0;
    cycles = 0;
    while (cmd_done_valid !== 1'b1 && cycles < 400) begin
      @(negedge clk);
      check_control("during a load");
      cycles++;
    end
    if (cmd_done_valid !== 1'b1) begin
      errors++;
      $display("XCHECK ERROR the load did not complete");
    end
    repeat (20) begin
      @(negedge clk);
      check_control("after the load");
    end

    for (int k = 0; k < output_count; k++) begin
      if (unknown_where[k] != "") $display("XCHECK X on output %s", unknown_where[k]);
    end
    $display("XCHECK X after reset on %0d flops behind control outputs and %0d behind data outputs only",
             flops_unknown[1], flops_unknown[0]);
    if (errors == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL with %0d errors", errors);
    $finish;
  end

endmodule
