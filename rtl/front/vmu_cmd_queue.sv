// Command queue. Commands hold a slot from acceptance until completion, which is
// strictly in slot order. The issue pointer hands commands to the AGU, straight
// from the port when nothing is waiting, and stops at a flush until the flush has
// completed. A command completes once its last response has been taken and no lane
// still holds one of its load beats.
module vmu_cmd_queue (
  input  logic        clk,
  input  logic        rst_n,

  // Command port
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [1:0]  cmd_op,
  input  logic [1:0]  cmd_mode,
  input  logic [1:0]  cmd_size,
  input  logic [38:0] cmd_base,
  input  logic [38:0] cmd_stride,
  input  logic [9:0]  cmd_vl,
  output logic        cmd_done_valid,
  output logic [1:0]  cmd_done_status,
  output logic [8:0]  cmd_done_index,
  input  logic        bist_active,

  // Handoff to the AGU
  output logic        start_valid,
  input  logic        start_take,
  output logic [1:0]  start_op,
  output logic [1:0]  start_mode,
  output logic [1:0]  start_size,
  output logic [38:0] start_base,
  output logic [38:0] start_stride,
  output logic [9:0]  start_vl,
  output logic [2:0]  start_slot,
  output logic        start_queued,
  output logic [38:0] queued_base,
  output logic [38:0] queued_stride,

  // Return side
  input  logic        finish_valid,
  input  logic [2:0]  finish_slot,
  input  logic [1:0]  finish_status,
  input  logic [8:0]  finish_index,
  input  logic [3:0]  lane_valid,
  input  logic [11:0] lane_tag,

  // Flush and status
  output logic        flush_start,
  input  logic        flush_done,
  output logic        idle,
  output logic        ev_command
);

  import vmu_pkg::*;

  localparam int DEPTH = 8;

  logic [1:0]  slot_op [DEPTH];
  logic [1:0]  slot_mode [DEPTH];
  logic [1:0]  slot_size [DEPTH];
  logic [38:0] slot_base [DEPTH];
  logic [38:0] slot_stride [DEPTH];
  logic [9:0]  slot_vl [DEPTH];
  logic [DEPTH-1:0] slot_finished;
  logic [1:0]  slot_status [DEPTH];
  logic [8:0]  slot_index [DEPTH];

  logic [2:0]  tail;
  logic [2:0]  issue;
  logic [2:0]  head;
  logic [3:0]  count;
  logic [3:0]  waiting;
  logic [3:0]  count_next;
  logic        ready_q;
  logic        accept;
  logic        head_flush;
  logic        lane_busy;
  logic        complete;
  logic        flush_started;
  logic        flush_retire;
  logic        done_valid_q;

  assign accept = cmd_valid && cmd_ready;

  // Next command for the AGU, from the port when none is waiting
  always_comb begin
    if (waiting != 4'd0) begin
      start_valid = slot_op[issue] != OP_FLUSH;
      start_op = slot_op[issue];
      start_mode = slot_mode[issue];
      start_size = slot_size[issue];
      start_base = slot_base[issue];
      start_stride = slot_stride[issue];
      start_vl = slot_vl[issue];
      start_slot = issue;
    end else begin
      start_valid = accept && cmd_op != OP_FLUSH;
      start_op = cmd_op;
      start_mode = cmd_mode;
      start_size = cmd_size;
      start_base = cmd_base;
      start_stride = cmd_stride;
      start_vl = cmd_vl;
      start_slot = tail;
    end
  end

  assign start_queued = waiting != 4'd0;
  assign queued_base = slot_base[issue];
  assign queued_stride = slot_stride[issue];

  // Oldest command
  assign head_flush = slot_op[head] == OP_FLUSH;

  always_comb begin
    lane_busy = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_valid[lane] && lane_tag[3*lane +: 3] == head) begin
        lane_busy = 1'b1;
      end
    end
  end

  always_comb begin
    complete = 1'b0;
    if (count != 4'd0) begin
      if (head_flush) begin
        complete = flush_started && flush_done;
      end else begin
        complete = slot_finished[head] && !lane_busy;
      end
    end
  end

  assign flush_retire = complete && head_flush;
  assign count_next = count + {3'd0, accept} - {3'd0, complete};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
      issue <= '0;
      head <= '0;
      count <= '0;
      waiting <= '0;
      ready_q <= 1'b0;
      flush_started <= 1'b0;
      flush_start <= 1'b0;
      done_valid_q <= 1'b0;
      slot_finished <= '0;
    end else begin
      if (accept) begin
        tail <= tail + 3'd1;
      end
      if (start_take || flush_retire) begin
        issue <= issue + 3'd1;
      end
      if (complete) begin
        head <= head + 3'd1;
      end
      count <= count_next;
      waiting <= waiting + {3'd0, accept} - {3'd0, start_take || flush_retire};
      ready_q <= count_next < 4'(DEPTH);

      flush_start <= count != 4'd0 && head_flush && !flush_started;
      if (complete) begin
        flush_started <= 1'b0;
      end else if (count != 4'd0 && head_flush) begin
        flush_started <= 1'b1;
      end

      done_valid_q <= complete;

      for (int s = 0; s < DEPTH; s++) begin
        if (accept && tail == 3'(s)) begin
          slot_finished[s] <= 1'b0;
        end else if (finish_valid && finish_slot == 3'(s)) begin
          slot_finished[s] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      slot_op[tail] <= cmd_op;
      slot_mode[tail] <= cmd_mode;
      slot_size[tail] <= cmd_size;
      slot_base[tail] <= cmd_base;
      slot_stride[tail] <= cmd_stride;
      slot_vl[tail] <= cmd_vl;
    end
    if (finish_valid) begin
      slot_status[finish_slot] <= finish_status;
      slot_index[finish_slot] <= finish_index;
    end
    if (complete) begin
      if (head_flush) begin
        cmd_done_status <= STATUS_DONE;
        cmd_done_index <= '0;
      end else begin
        cmd_done_status <= slot_status[head];
        cmd_done_index <= slot_index[head];
      end
    end
  end

  assign cmd_ready = ready_q && !bist_active && rst_n;
  assign idle = count == 4'd0;
  assign cmd_done_valid = done_valid_q && rst_n;
  assign ev_command = done_valid_q;

  // Finishes come once per command, in order
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(finish_valid && slot_finished[finish_slot]));
      assert (!(flush_done && !(flush_started && head_flush && count != 4'd0)));
    end
  end

endmodule
