// Command queue. Every accepted command holds one of eight completion slots until
// it completes, strictly in slot order, but only the commands not yet taken by the
// AGU keep their fields, in a two-entry buffer. The AGU takes a command straight
// from the port when nothing is waiting, and issue stops at a flush until the flush
// has completed. A command completes once its last response has been taken and no
// lane still holds one of its load beats.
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
  output logic        start_illegal,
  output logic [2:0]  start_slot,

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

  localparam int SLOTS = 8;
  localparam int WAIT_DEPTH = 2;

  // Completion slots
  logic [SLOTS-1:0] slot_flush;
  logic [SLOTS-1:0] slot_finished;
  logic [1:0]       slot_status [SLOTS];
  logic [8:0]       slot_index [SLOTS];

  // Commands waiting for the AGU
  logic [1:0]  wait_op [WAIT_DEPTH];
  logic [1:0]  wait_mode [WAIT_DEPTH];
  logic [1:0]  wait_size [WAIT_DEPTH];
  logic [38:0] wait_base [WAIT_DEPTH];
  logic [38:0] wait_stride [WAIT_DEPTH];
  logic [9:0]  wait_vl [WAIT_DEPTH];
  logic        wait_illegal [WAIT_DEPTH];

  logic [2:0]  tail;
  logic [2:0]  issue;
  logic [2:0]  head;
  logic [3:0]  count;
  logic [3:0]  count_next;
  logic        wait_write;
  logic        wait_read;
  logic [1:0]  waiting;
  logic [1:0]  waiting_next;
  logic        ready_q;
  logic        accept;
  logic        port_illegal;
  logic [12:0] port_length;
  logic        head_flush;
  logic        lane_busy;
  logic        complete;
  logic        issue_step;
  logic        flush_started;
  logic        flush_retire;
  logic        done_valid_q;

  assign accept = cmd_valid && cmd_ready;

  // Legality at the port
  assign port_length = {3'd0, cmd_vl} << cmd_size;
  assign port_illegal = cmd_op == 2'd3 || cmd_mode == 2'd3 || cmd_vl == 10'd0 || port_length > 13'd512;

  // Next command for the AGU, from the port when none is waiting
  always_comb begin
    if (waiting != 2'd0) begin
      start_valid = wait_op[wait_read] != OP_FLUSH;
      start_op = wait_op[wait_read];
      start_mode = wait_mode[wait_read];
      start_size = wait_size[wait_read];
      start_base = wait_base[wait_read];
      start_stride = wait_stride[wait_read];
      start_vl = wait_vl[wait_read];
      start_illegal = wait_illegal[wait_read];
    end else begin
      start_valid = accept && cmd_op != OP_FLUSH;
      start_op = cmd_op;
      start_mode = cmd_mode;
      start_size = cmd_size;
      start_base = cmd_base;
      start_stride = cmd_stride;
      start_vl = cmd_vl;
      start_illegal = port_illegal;
    end
  end

  assign start_slot = issue;

  // Oldest command
  assign head_flush = slot_flush[head];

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

  // A flush leaves the waiting buffer when it completes
  assign flush_retire = complete && head_flush;
  assign issue_step = start_take || flush_retire;
  assign count_next = count + {3'd0, accept} - {3'd0, complete};
  assign waiting_next = waiting + {1'b0, accept} - {1'b0, issue_step};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
      issue <= '0;
      head <= '0;
      count <= '0;
      waiting <= '0;
      wait_write <= 1'b0;
      wait_read <= 1'b0;
      ready_q <= 1'b0;
      flush_started <= 1'b0;
      flush_start <= 1'b0;
      done_valid_q <= 1'b0;
      cmd_done_status <= STATUS_DONE;
      cmd_done_index <= '0;
      slot_finished <= '0;
    end else begin
      if (accept) begin
        tail <= tail + 3'd1;
      end
      if (issue_step) begin
        issue <= issue + 3'd1;
      end
      if (complete) begin
        head <= head + 3'd1;
      end
      count <= count_next;
      waiting <= waiting_next;
      if (accept && !(waiting == 2'd0 && issue_step)) begin
        wait_write <= !wait_write;
      end
      if (issue_step && waiting != 2'd0) begin
        wait_read <= !wait_read;
      end
      ready_q <= count_next < 4'(SLOTS) && waiting_next < 2'(WAIT_DEPTH);

      flush_start <= count != 4'd0 && head_flush && !flush_started;
      if (complete) begin
        flush_started <= 1'b0;
      end else if (count != 4'd0 && head_flush) begin
        flush_started <= 1'b1;
      end

      done_valid_q <= complete;
      if (complete) begin
        if (head_flush) begin
          cmd_done_status <= STATUS_DONE;
          cmd_done_index <= '0;
        end else begin
          cmd_done_status <= slot_status[head];
          cmd_done_index <= slot_index[head];
        end
      end

      for (int s = 0; s < SLOTS; s++) begin
        if (accept && tail == 3'(s)) begin
          slot_finished[s] <= 1'b0;
        end else if (finish_valid && finish_slot == 3'(s)) begin
          slot_finished[s] <= 1'b1;
        end
      end
    end
  end

  // The free entry at wait_write follows the port, so its enable comes from
  // flip-flops rather than from the AGU's finish. A command that the AGU takes
  // in its own acceptance cycle is written too, but wait_write stays on it.
  always_ff @(posedge clk) begin
    if (waiting != 2'(WAIT_DEPTH)) begin
      wait_op[wait_write] <= cmd_op;
      wait_mode[wait_write] <= cmd_mode;
      wait_size[wait_write] <= cmd_size;
      wait_base[wait_write] <= cmd_base;
      wait_stride[wait_write] <= cmd_stride;
      wait_vl[wait_write] <= cmd_vl;
      wait_illegal[wait_write] <= port_illegal;
    end
    if (accept) begin
      slot_flush[tail] <= cmd_op == OP_FLUSH;
    end
    if (finish_valid) begin
      slot_status[finish_slot] <= finish_status;
      slot_index[finish_slot] <= finish_index;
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
      assert (!(accept && waiting == 2'(WAIT_DEPTH)));
    end
  end

endmodule
