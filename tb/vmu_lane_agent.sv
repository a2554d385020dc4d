`timescale 1ns / 1ps

// One vector lane: load beat sink and store or index beat source
module vmu_lane_agent
  import vmu_ref_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ld_valid,
  output logic         ld_ready,
  input  logic [127:0] ld_data,
  output logic         st_valid,
  input  logic         st_ready,
  output logic [127:0] st_data
);

  int ready_percent = 100;
  int valid_percent = 100;
  bit enable = 0;
  bit scramble = 0;
  bit held = 0;
  longint beats = 0;
  bit [127:0] last_data = 0;
  bit last_stalled = 0;

  initial begin
    ld_ready = 0;
    st_valid = 0;
    st_data = 0;
  end

  always @(posedge clk) begin
    if (!enable || !rst_n) begin
      ld_ready <= scramble ? 1'(random32()) : 1'b0;
      st_valid <= scramble ? 1'(random32()) : 1'b0;
      st_data <= {random64(), random64()};
      last_stalled = 0;
    end else begin
      // Load beats
      if (last_stalled && !ld_valid) begin
        fail($sformatf("lane %0d load valid dropped before its transfer", LANE));
      end else if (last_stalled && ld_data != last_data) begin
        fail($sformatf("lane %0d load data changed while stalled", LANE));
      end
      if (ld_valid && ld_ready) begin
        beats++;
        check_beat(LANE, ld_data);
      end
      last_stalled = ld_valid && !ld_ready;
      last_data = ld_data;
      ld_ready <= !held && chance(ready_percent);

      // Store and index beats
      if (st_valid && st_ready && store_beats[LANE].size() != 0) begin
        void'(store_beats[LANE].pop_front());
      end
      if (st_valid && !st_ready) begin
        st_valid <= 1;
      end else if (store_beats[LANE].size() != 0 && chance(valid_percent)) begin
        st_valid <= 1;
        st_data <= store_beats[LANE][0];
      end else begin
        st_valid <= 0;
        st_data <= {random64(), random64()};
      end
    end
  end

endmodule
