`timescale 1ns / 1ps

// Scan shift through every chain of a netlist, against the lengths and polarities traced from it
module scan_tb;

  `include "ports.svh"
  `include "chains.svh"

  // Shift clock of 100 MHz. The scan inputs change 1 ns after the falling edge and the outputs are strobed 1 ns
  // before the rising edge, as a tester would.
  localparam real period = 10.0;

  // A short random marker and then zeros, because every flop that toggles costs simulation time at the top. The first
  // known bit must still come out after exactly the chain's length.
  localparam int marker_bits = 24;
  localparam int cycles = longest_chain + marker_bits;

  logic [chain_count-1:0] pattern [cycles];
  int first_known [chain_count];
  int errors [chain_count];
  int total_errors = 0;

  initial begin
    int seed;
    logic expected;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    for (int k = 0; k < chain_count; k++) begin
      first_known[k] = -1;
      errors[k] = 0;
    end

    // Shift mode from the start, every flop at X
    clk = 0;
    test_mode = 1;
    scan_en = 1;
    #(period / 2);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      #1;
      pattern[cycle] = cycle < marker_bits ? chain_count'($urandom) : '0;
      scan_in = pattern[cycle];

      #(period / 2 - 2);
      for (int k = 0; k < chain_count; k++) begin
        if (first_known[k] < 0 && ^scan_out[k] !== 1'bx) first_known[k] = cycle;
        if (cycle < chain_length(k)) begin
          if (^scan_out[k] !== 1'bx) begin
            errors[k]++;
            if (errors[k] <= 3) $display("SCAN ERROR chain %0d: known output %b after %0d of %0d shifts", k,
                                         scan_out[k], cycle, chain_length(k));
          end
        end else begin
          expected = pattern[cycle - chain_length(k)][k] ^ chain_inverts(k);
          if (scan_out[k] !== expected) begin
            errors[k]++;
            if (errors[k] <= 3) $display("SCAN ERROR chain %0d: %b after %0d shifts, expected %b", k, scan_out[k],
                                         cycle, expected);
          end
        end
      end

      #1 clk = 1;
      #(period / 2) clk = 0;
    end

    $display("chain  length  inverts  first known after  errors");
    for (int k = 0; k < chain_count; k++) begin
      $display("%5d  %6d  %7d  %16d  %6d", k, chain_length(k), chain_inverts(k), first_known[k], errors[k]);
      total_errors += errors[k];
    end
    if (total_errors == 0) $display("SCAN PASS %0d chains, %0d shifts", chain_count, cycles);
    else $display("SCAN FAIL with %0d errors", total_errors);
    $finish;
  end

endmodule
