`timescale 1ns / 1ps

// Synchroniser, reset synchroniser, clock gate and clock mux
module cells_tb;

  logic clk = 1'b0;
  logic other_clk = 1'b0;
  int   errors = 0;

  always #0.5 clk = ~clk;
  always #2 other_clk = ~other_clk;

  initial begin
    #10000;
    $display("BENCH FAIL: watchdog");
    $fatal(1);
  end

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("BENCH FAIL: %s", message);
    end
  endtask

  logic       sync_rst_n = 1'b0;
  logic [1:0] sync_d = 2'b00;
  logic [1:0] sync_q;

  vmu_sync #(
    .WIDTH (2)
  ) u_sync (
    .clk   (clk),
    .rst_n (sync_rst_n),
    .d     (sync_d),
    .q     (sync_q)
  );

  logic rst_n_in = 1'b0;
  logic test_mode = 1'b0;
  logic rst_n_out;

  vmu_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n_in),
    .test_mode (test_mode),
    .rst_n_out (rst_n_out)
  );

  logic gate_enable = 1'b0;
  logic gate_scan = 1'b0;
  logic gated_clk;

  vmu_clock_gate u_clock_gate (
    .CLK  (clk),
    .EN   (gate_enable),
    .SE   (gate_scan),
    .GCLK (gated_clk)
  );

  logic mux_sel = 1'b0;
  logic mux_clk;

  vmu_clock_mux u_clock_mux (
    .clk0    (other_clk),
    .clk1    (clk),
    .sel     (mux_sel),
    .clk_out (mux_clk)
  );

  int gated_edges = 0;

  always @(posedge gated_clk) gated_edges++;

  initial begin
    // Synchroniser: two edges of latency, reset to 0
    repeat (2) @(posedge clk);
    sync_rst_n = 1'b1;
    @(negedge clk);
    sync_d = 2'b01;
    @(posedge clk);
    #0.1;
    check(sync_q == 2'b00, "synchroniser output after one edge");
    @(posedge clk);
    #0.1;
    check(sync_q == 2'b01, "synchroniser output after two edges");
    sync_d = 2'b10;
    repeat (2) @(posedge clk);
    #0.1;
    check(sync_q == 2'b10, "synchroniser second bit");
    sync_rst_n = 1'b0;
    @(posedge clk);
    #0.1;
    check(sync_q == 2'b00, "synchroniser reset");

    // Reset synchroniser: released after two edges, asserted at once
    @(negedge clk);
    rst_n_in = 1'b1;
    @(posedge clk);
    #0.1;
    check(rst_n_out == 1'b0, "reset released after one edge");
    @(posedge clk);
    #0.1;
    check(rst_n_out == 1'b1, "reset not released after two edges");
    #0.2;
    rst_n_in = 1'b0;
    #0.05;
    check(rst_n_out == 1'b0, "reset not asserted between edges");

    // Test mode passes the input straight through
    test_mode = 1'b1;
    #0.05;
    rst_n_in = 1'b1;
    #0.05;
    check(rst_n_out == 1'b1, "test mode release");
    rst_n_in = 1'b0;
    #0.05;
    check(rst_n_out == 1'b0, "test mode assertion");
    test_mode = 1'b0;

    // Clock gate: enable taken while the clock is low, scan enable overrides
    @(negedge clk);
    gated_edges = 0;
    repeat (4) @(posedge clk);
    check(gated_edges == 0, "gated clock while disabled");
    @(negedge clk);
    gate_enable = 1'b1;
    repeat (4) @(posedge clk);
    #0.1;
    check(gated_edges == 4, $sformatf("gated clock edges %0d, expected 4", gated_edges));
    gate_enable = 1'b0;
    #0.1;
    check(gated_clk == 1'b1, "enable change while the clock is high cut the pulse");
    @(negedge clk);
    gated_edges = 0;
    gate_scan = 1'b1;
    repeat (3) @(posedge clk);
    #0.1;
    check(gated_edges == 3, "scan enable opens the gate");
    gate_scan = 1'b0;

    // Clock mux
    for (int n = 0; n < 40; n++) begin
      @(clk or other_clk);
      #0.1;
      check(mux_clk == other_clk, "clock mux with sel 0");
    end
    mux_sel = 1'b1;
    for (int n = 0; n < 40; n++) begin
      @(clk or other_clk);
      #0.1;
      check(mux_clk == clk, "clock mux with sel 1");
    end

    if (errors != 0) begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
