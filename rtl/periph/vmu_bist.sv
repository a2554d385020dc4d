// March C- controller for all 25 macros, which run the same sequence in parallel.
// A rising edge of the TAP's start request starts a run if the unit is idle and
// is refused otherwise. The run holds the core off, drains it, switches the macro
// muxes with chip enables low and steps through 256 addresses, one operation
// per cycle. At the end it hands the macros back, asks the core to clear its
// valid bits and the TLB, and latches one pass bit per macro. The TAP reads the
// status word through a four-phase handshake, and we hold the word still while
// its request is high.

module vmu_bist (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        mbist_start,
  input  logic        core_idle,
  output logic        bist_active,
  output logic        bist_clear_state,

  output logic        bist_sel,
  output logic        bist_ce,
  output logic        bist_we,
  output logic [7:0]  bist_addr,
  output logic        bist_data,
  output logic        bist_check,
  output logic        bist_expect,
  output logic        bist_clear,
  input  logic [24:0] bist_fail,

  output logic [27:0] status,
  input  logic        status_req,
  output logic        status_ack
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] DRAIN = 3'd1;
  localparam logic [2:0] SWITCH = 3'd2;
  localparam logic [2:0] MARCH = 3'd3;
  localparam logic [2:0] FINISH = 3'd4;
  localparam logic [2:0] RELEASE = 3'd5;
  localparam logic [2:0] CLEAR = 3'd6;

  // A command accepted in the cycle of the start edge must have pulled
  // core_idle low within these cycles, so we look at core_idle again after them.
  localparam logic [2:0] DRAIN_CYCLES = 3'd4;

  // Cycles from the last read to the pass sample, enough for the bank input
  // register, the compare and two registers on the fail flags
  localparam logic [2:0] FINISH_CYCLES = 3'd4;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic        start_level;
  logic        start_previous;
  logic        start_edge;
  logic        start_accepted;
  logic [2:0]  state;
  logic [2:0]  wait_count;
  logic [2:0]  element;
  logic        second_op;
  logic [7:0]  address;
  logic        element_down;
  logic        element_pair;
  logic        op_read;
  logic        op_value;
  logic        last_address;
  logic [7:0]  next_element_address;
  logic        running;
  logic        refused;
  logic        done;
  logic [24:0] pass;
  logic        status_req_level;
  logic [27:0] status_hold;

  // Start request from the tck domain. The synchroniser is kept out of reset:
  // a reset would show a false low afterwards, and a start level still held
  // high would then look like a new rising edge.
  vmu_sync u_start_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (mbist_start),
    .q     (start_level)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_previous <= 1'b1;
    end else begin
      start_previous <= start_level;
    end
  end

  assign start_edge = start_level & ~start_previous;
  assign start_accepted = start_edge && (state == IDLE) && core_idle;

  // March C-: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  assign element_down = (element == 3'd3) || (element == 3'd4);
  assign element_pair = (element != 3'd0) && (element != LAST_ELEMENT);
  assign op_read = element_pair ? ~second_op : (element == LAST_ELEMENT);

  // Read expects 1 in elements 2 and 4, write stores 1 in elements 1 and 3
  assign op_value = op_read ? (element == 3'd2 || element == 3'd4) : (element == 3'd1 || element == 3'd3);

  assign last_address = element_down ? (address == 8'd0) : (address == 8'd255);
  assign next_element_address = (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;

  // Sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= 3'd0;
      element <= 3'd0;
      second_op <= 1'b0;
      address <= 8'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start_accepted) begin
            state <= DRAIN;
            wait_count <= DRAIN_CYCLES;
          end
        end

        DRAIN: begin
          if (wait_count != 3'd0) begin
            wait_count <= wait_count - 3'd1;
          end else if (core_idle) begin
            state <= SWITCH;
          end
        end

        SWITCH: begin
          state <= MARCH;
          element <= 3'd0;
          second_op <= 1'b0;
          address <= 8'd0;
        end

        MARCH: begin
          if (element_pair && !second_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            if (!last_address) begin
              address <= element_down ? address - 8'd1 : address + 8'd1;
            end else if (element == LAST_ELEMENT) begin
              state <= FINISH;
              wait_count <= FINISH_CYCLES;
            end else begin
              element <= element + 3'd1;
              address <= next_element_address;
            end
          end
        end

        FINISH: begin
          if (wait_count != 3'd0) begin
            wait_count <= wait_count - 3'd1;
          end else begin
            state <= RELEASE;
          end
        end

        RELEASE: begin
          state <= CLEAR;
        end

        // Clear
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Macro access, registered
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_sel <= 1'b0;
      bist_ce <= 1'b0;
      bist_we <= 1'b0;
      bist_addr <= 8'd0;
      bist_data <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_sel <= (state == SWITCH) || (state == MARCH) || (state == FINISH && wait_count != 3'd0);
      bist_ce <= state == MARCH;
      bist_we <= (state == MARCH) && !op_read;
      bist_addr <= address;
      bist_data <= op_value;
      bist_clear <= (state == DRAIN) && (wait_count == 3'd0) && core_idle;
    end
  end

  // A read's compare goes out one cycle behind it. bist_expect is the read value
  // of the current element, so it changes only after the write that ends the
  // element before, and a wrapper may register it once more.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_check <= 1'b0;
      bist_expect <= 1'b0;
    end else begin
      bist_check <= bist_ce & ~bist_we;
      bist_expect <= (element == 3'd2) || (element == 3'd4);
    end
  end

  // Core hand-off
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_active <= 1'b0;
      bist_clear_state <= 1'b0;
    end else begin
      bist_active <= start_accepted || ((state != IDLE) && (state != CLEAR));
      bist_clear_state <= state == RELEASE;
    end
  end

  // Status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refused <= 1'b0;
    end else if (start_edge) begin
      refused <= !start_accepted;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      done <= 1'b0;
      pass <= 25'd0;
    end else if (start_accepted) begin
      running <= 1'b1;
      done <= 1'b0;
    end else if (state == CLEAR) begin
      running <= 1'b0;
      done <= 1'b1;
      pass <= ~bist_fail;
    end
  end

  // Status word for the TAP
  // The word and its acknowledge have no reset, so an rst_n in mid-handshake
  // cannot change the word while the TAP loads it. They take known values from
  // the request, which the TAP resets, and from the status registers.
  vmu_sync u_status_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (status_req),
    .q     (status_req_level)
  );

  always_ff @(posedge clk) begin
    if (!status_req_level) begin
      status_hold <= {running, refused, done, done ? pass : 25'b0};
    end
    status_ack <= status_req_level;
  end

  assign status = status_hold;

endmodule
