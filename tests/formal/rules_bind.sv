// The rules that the mutant proofs assume, checked inside the RTL during the bench runs

module bank_queue_rules
  import vmu_pkg::*;
#(
  parameter int         DEPTH = REQ_DEPTH,
  parameter logic [2:0] WAIT_STATE = 3'd4
)
(
  input logic                  clk,
  input logic                  fill_valid,
  input logic [2:0]            fill_kind,
  input logic [ENTRY_BITS-1:0] fill_entry,
  input logic [DEPTH-1:0]      entry_valid,
  input logic [DEPTH-1:0]      entry_store,
  input logic [2:0]            entry_state [DEPTH],
  input logic [ENTRY_BITS-1:0] entry_miss [DEPTH]
);

  int unsigned store_answers;
  int unsigned load_answers;

  // Checked in reset as well, as the proofs assume it there
  always_ff @(posedge clk) begin
    if (fill_valid) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (entry_valid[i] && entry_state[i] == WAIT_STATE && entry_miss[i] == fill_entry) begin
          assert (!(entry_store[i] && fill_kind == FILL_REFILL))
            else $error("RULE refill for a waiting store in %m, entry %0d", i);
          assert (!(!entry_store[i] && fill_kind == FILL_RESOLVE))
            else $error("RULE store resolve for a waiting load in %m, entry %0d", i);
          if (entry_store[i])
            store_answers <= store_answers + 1;
          else
            load_answers <= load_answers + 1;
        end
      end
    end
  end

  final
    $display("RULES %m: %0d broadcasts found a waiting store, %0d a waiting load", store_answers, load_answers);

endmodule

module cmd_queue_rules (
  input logic clk,
  input logic rst_n
);

  int unsigned low_edges;
  int unsigned resets;
  int unsigned shortest;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_edges <= low_edges + 1;
    end else begin
      low_edges <= 0;
      if (low_edges != 0) begin
        resets <= resets + 1;
        if (resets == 0 || low_edges < shortest)
          shortest <= low_edges;
        assert (low_edges >= 2)
          else $error("RULE front reset of %0d edge in %m", low_edges);
      end
    end
  end

  final
    $display("RULES %m: %0d resets ended, the shortest %0d edges long", resets, shortest);

endmodule

bind vmu_bank_queue bank_queue_rules #(.DEPTH(DEPTH), .WAIT_STATE(S_WAIT)) u_rules (.*);
bind vmu_cmd_queue cmd_queue_rules u_rules (.*);
