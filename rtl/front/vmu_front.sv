// Command front of the unit: command queue, AGU, lane buffers, receive buffers,
// crossbar and response order, placed in the south strip.
module vmu_front (
  input  logic           clk,
  input  logic           rst_n,

  // Command port
  input  logic           cmd_valid,
  output logic           cmd_ready,
  input  logic [1:0]     cmd_op,
  input  logic [1:0]     cmd_mode,
  input  logic [1:0]     cmd_size,
  input  logic [38:0]    cmd_base,
  input  logic [38:0]    cmd_stride,
  input  logic [9:0]     cmd_vl,
  output logic           cmd_done_valid,
  output logic [1:0]     cmd_done_status,
  output logic [8:0]     cmd_done_index,

  // Lane ports
  output logic           lane0_ld_valid,
  input  logic           lane0_ld_ready,
  output logic [127:0]   lane0_ld_data,
  input  logic           lane0_st_valid,
  output logic           lane0_st_ready,
  input  logic [127:0]   lane0_st_data,
  output logic           lane1_ld_valid,
  input  logic           lane1_ld_ready,
  output logic [127:0]   lane1_ld_data,
  input  logic           lane1_st_valid,
  output logic           lane1_st_ready,
  input  logic [127:0]   lane1_st_data,
  output logic           lane2_ld_valid,
  input  logic           lane2_ld_ready,
  output logic [127:0]   lane2_ld_data,
  input  logic           lane2_st_valid,
  output logic           lane2_st_ready,
  input  logic [127:0]   lane2_st_data,
  output logic           lane3_ld_valid,
  input  logic           lane3_ld_ready,
  output logic [127:0]   lane3_ld_data,
  input  logic           lane3_st_valid,
  output logic           lane3_st_ready,
  input  logic [127:0]   lane3_st_data,

  // Bank south edges
  output logic [3:0]     req_valid,
  input  logic [3:0]     req_ready,
  output logic [3:0]     req_store,
  output logic [4*27-1:0] req_vtag,
  output logic [4*6-1:0] req_set,
  output logic [4*16-1:0] req_mask,
  output logic [4*4-1:0] req_rotate,
  output logic [4*128-1:0] req_wdata,
  input  logic [3:0]     ld_valid,
  output logic [3:0]     ld_ready,
  output logic [3:0]     ld_drop,
  input  logic [4*128-1:0] ld_data,
  input  logic [4*2-1:0] ld_status,

  // Unit control
  input  logic           bist_active,
  output logic           flush_start,
  input  logic           flush_done,
  output logic           idle,
  output logic           ev_command,
  output logic [2:0]     ev_requests
);

  // Lane port vectors
  logic [3:0]       lane_ld_valid;
  logic [3:0]       lane_ld_ready;
  logic [4*128-1:0] lane_ld_data;
  logic [3:0]       lane_st_valid;
  logic [3:0]       lane_st_ready;
  logic [4*128-1:0] lane_st_data;

  assign lane_ld_ready = {lane3_ld_ready, lane2_ld_ready, lane1_ld_ready, lane0_ld_ready};
  assign lane_st_valid = {lane3_st_valid, lane2_st_valid, lane1_st_valid, lane0_st_valid};
  assign lane_st_data = {lane3_st_data, lane2_st_data, lane1_st_data, lane0_st_data};
  assign {lane3_ld_valid, lane2_ld_valid, lane1_ld_valid, lane0_ld_valid} = lane_ld_valid;
  assign {lane3_ld_data, lane2_ld_data, lane1_ld_data, lane0_ld_data} = lane_ld_data;
  assign {lane3_st_ready, lane2_st_ready, lane1_st_ready, lane0_st_ready} = lane_st_ready;

  // Command queue
  logic        start_valid;
  logic        start_take;
  logic [1:0]  start_op;
  logic [1:0]  start_mode;
  logic [1:0]  start_size;
  logic [38:0] start_base;
  logic [38:0] start_stride;
  logic [9:0]  start_vl;
  logic        start_illegal;
  logic [2:0]  start_slot;
  logic        finish_valid;
  logic [2:0]  finish_slot;
  logic [1:0]  finish_status;
  logic [8:0]  finish_index;
  logic [3:0]  lane_head_valid;
  logic [11:0] lane_head_tag;

  vmu_cmd_queue u_cmd_queue (
    .clk             (clk),
    .rst_n           (rst_n),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_op          (cmd_op),
    .cmd_mode        (cmd_mode),
    .cmd_size        (cmd_size),
    .cmd_base        (cmd_base),
    .cmd_stride      (cmd_stride),
    .cmd_vl          (cmd_vl),
    .cmd_done_valid  (cmd_done_valid),
    .cmd_done_status (cmd_done_status),
    .cmd_done_index  (cmd_done_index),
    .bist_active     (bist_active),
    .start_valid     (start_valid),
    .start_take      (start_take),
    .start_op        (start_op),
    .start_mode      (start_mode),
    .start_size      (start_size),
    .start_base      (start_base),
    .start_stride    (start_stride),
    .start_vl        (start_vl),
    .start_illegal   (start_illegal),
    .start_slot      (start_slot),
    .finish_valid    (finish_valid),
    .finish_slot     (finish_slot),
    .finish_status   (finish_status),
    .finish_index    (finish_index),
    .lane_valid      (lane_head_valid),
    .lane_tag        (lane_head_tag),
    .flush_start     (flush_start),
    .flush_done      (flush_done),
    .idle            (idle),
    .ev_command      (ev_command)
  );

  // Store data and index lanes
  logic [7:0]       lane_count;
  logic [7:0]       lane_pop;
  logic [4*256-1:0] lane_entry;
  logic [3:0]       lane_pointer;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_in
    vmu_lane_in u_lane_in (
      .clk          (clk),
      .rst_n        (rst_n),
      .st_valid     (lane_st_valid[lane]),
      .st_ready     (lane_st_ready[lane]),
      .st_data      (lane_st_data[128*lane +: 128]),
      .pop_count    (lane_pop[2*lane +: 2]),
      .count        (lane_count[2*lane +: 2]),
      .entry_data   (lane_entry[256*lane +: 256]),
      .read_pointer (lane_pointer[lane])
    );
  end

  // Address generation
  logic            record_room;
  logic            record_push;
  logic [2:0]      record_slot;
  logic            record_store;
  logic            record_unit;
  logic [1:0]      record_size;
  logic [3:0]      record_offset;
  logic            record_group_end;
  logic            record_last;
  logic [3:0]      record_valid;
  logic [3:0]      record_local;
  logic [7:0]      record_bank;
  logic [3:0]      record_complete;
  logic [2:0]      store_issued;

  vmu_agu u_agu (
    .clk                 (clk),
    .rst_n               (rst_n),
    .start_valid         (start_valid),
    .start_take          (start_take),
    .start_op            (start_op),
    .start_mode          (start_mode),
    .start_size          (start_size),
    .start_base          (start_base),
    .start_stride        (start_stride),
    .start_vl            (start_vl),
    .start_illegal       (start_illegal),
    .start_slot          (start_slot),
    .lane_entry          (lane_entry),
    .lane_pointer        (lane_pointer),
    .lane_count          (lane_count),
    .lane_pop            (lane_pop),
    .record_room         (record_room),
    .record_push         (record_push),
    .record_slot         (record_slot),
    .record_store        (record_store),
    .record_unit         (record_unit),
    .record_size         (record_size),
    .record_offset       (record_offset),
    .record_group_end    (record_group_end),
    .record_last         (record_last),
    .record_valid        (record_valid),
    .record_local        (record_local),
    .record_bank         (record_bank),
    .record_complete     (record_complete),
    .store_issued        (store_issued),
    .req_valid           (req_valid),
    .req_ready           (req_ready),
    .req_store           (req_store),
    .req_vtag            (req_vtag),
    .req_set             (req_set),
    .req_mask            (req_mask),
    .req_rotate          (req_rotate),
    .req_wdata           (req_wdata)
  );

  // Receive buffers
  logic [3:0]       receive_push;
  logic [3:0]       receive_pop;
  logic [7:0]       receive_count;
  logic [7:0]       receive_status;
  logic [4*128-1:0] receive_data;

  for (genvar bank = 0; bank < 4; bank++) begin : g_receive
    vmu_receive u_receive (
      .clk         (clk),
      .rst_n       (rst_n),
      .push        (receive_push[bank]),
      .push_data   (ld_data[128*bank +: 128]),
      .push_status (ld_status[2*bank +: 2]),
      .pop         (receive_pop[bank]),
      .count       (receive_count[2*bank +: 2]),
      .head_data   (receive_data[128*bank +: 128]),
      .head_status (receive_status[2*bank +: 2])
    );
  end

  // Response order
  logic [3:0]      lane_room;
  logic [4*16-1:0] lane_write;
  logic [4*16-1:0] lane_next;
  logic [4*64-1:0] lane_source;
  logic [4*2-1:0]  lane_complete;
  logic [2:0]      lane_tag;

  vmu_return u_return (
    .clk             (clk),
    .rst_n           (rst_n),
    .record_push     (record_push),
    .record_slot     (record_slot),
    .record_store    (record_store),
    .record_unit     (record_unit),
    .record_size     (record_size),
    .record_offset   (record_offset),
    .record_group_end (record_group_end),
    .record_last     (record_last),
    .record_valid    (record_valid),
    .record_local    (record_local),
    .record_bank     (record_bank),
    .record_complete (record_complete),
    .store_issued    (store_issued),
    .record_room     (record_room),
    .ld_valid        (ld_valid),
    .ld_status       (ld_status),
    .ld_ready        (ld_ready),
    .ld_drop         (ld_drop),
    .receive_count   (receive_count),
    .receive_status  (receive_status),
    .receive_push    (receive_push),
    .receive_pop     (receive_pop),
    .lane_room       (lane_room),
    .lane_write      (lane_write),
    .lane_next       (lane_next),
    .lane_source     (lane_source),
    .lane_complete   (lane_complete),
    .lane_tag        (lane_tag),
    .finish_valid    (finish_valid),
    .finish_slot     (finish_slot),
    .finish_status   (finish_status),
    .finish_index    (finish_index),
    .responses       (ev_requests)
  );

  // Crossbar and lane output buffers
  logic [4*128-1:0] crossbar_data;

  vmu_crossbar u_crossbar (
    .bank_data   (receive_data),
    .byte_source (lane_source),
    .lane_data   (crossbar_data)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_out
    vmu_lane_out u_lane_out (
      .clk            (clk),
      .rst_n          (rst_n),
      .write_data     (crossbar_data[128*lane +: 128]),
      .write_enable   (lane_write[16*lane +: 16]),
      .write_next     (lane_next[16*lane +: 16]),
      .complete_count (lane_complete[2*lane +: 2]),
      .complete_tag   (lane_tag),
      .room           (lane_room[lane]),
      .head_valid     (lane_head_valid[lane]),
      .head_tag       (lane_head_tag[3*lane +: 3]),
      .ld_valid       (lane_ld_valid[lane]),
      .ld_ready       (lane_ld_ready[lane]),
      .ld_data        (lane_ld_data[128*lane +: 128])
    );
  end

endmodule
