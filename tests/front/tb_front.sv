// Unit testbench of vmu_front with four bank models and lane models
`timescale 1ns/1ps

module tb_front;

  import tb_front_pkg::*;
  import vmu_pkg::*;

  logic   clk = 1'b0;
  logic   rst_n = 1'b0;
  longint cycle = 0;
  int     errors = 0;

  always #1 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Device under test
  logic           cmd_valid;
  logic           cmd_ready;
  logic [1:0]     cmd_op;
  logic [1:0]     cmd_mode;
  logic [1:0]     cmd_size;
  logic [38:0]    cmd_base;
  logic [38:0]    cmd_stride;
  logic [9:0]     cmd_vl;
  logic           cmd_done_valid;
  logic [1:0]     cmd_done_status;
  logic [8:0]     cmd_done_index;
  logic [3:0]     lane_ld_valid;
  logic [3:0]     lane_ld_ready;
  logic [127:0]   lane_ld_data [4];
  logic [3:0]     lane_st_valid;
  logic [3:0]     lane_st_ready;
  logic [127:0]   lane_st_data [4];
  logic [3:0]     req_valid;
  logic [3:0]     req_ready;
  logic [3:0]     req_store;
  logic [4*27-1:0] req_vtag;
  logic [4*6-1:0] req_set;
  logic [4*16-1:0] req_mask;
  logic [4*4-1:0] req_rotate;
  logic [4*128-1:0] req_wdata;
  logic [3:0]     ld_valid;
  logic [3:0]     ld_ready;
  logic [3:0]     ld_drop;
  logic [4*128-1:0] ld_data;
  logic [4*2-1:0] ld_status;
  logic           bist_active;
  logic           flush_start;
  logic           flush_done;
  logic           idle;
  logic           ev_command;
  logic [2:0]     ev_requests;

  vmu_front dut (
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
    .lane0_ld_valid  (lane_ld_valid[0]),
    .lane0_ld_ready  (lane_ld_ready[0]),
    .lane0_ld_data   (lane_ld_data[0]),
    .lane0_st_valid  (lane_st_valid[0]),
    .lane0_st_ready  (lane_st_ready[0]),
    .lane0_st_data   (lane_st_data[0]),
    .lane1_ld_valid  (lane_ld_valid[1]),
    .lane1_ld_ready  (lane_ld_ready[1]),
    .lane1_ld_data   (lane_ld_data[1]),
    .lane1_st_valid  (lane_st_valid[1]),
    .lane1_st_ready  (lane_st_ready[1]),
    .lane1_st_data   (lane_st_data[1]),
    .lane2_ld_valid  (lane_ld_valid[2]),
    .lane2_ld_ready  (lane_ld_ready[2]),
    .lane2_ld_data   (lane_ld_data[2]),
    .lane2_st_valid  (lane_st_valid[2]),
    .lane2_st_ready  (lane_st_ready[2]),
    .lane2_st_data   (lane_st_data[2]),
    .lane3_ld_valid  (lane_ld_valid[3]),
    .lane3_ld_ready  (lane_ld_ready[3]),
    .lane3_ld_data   (lane_ld_data[3]),
    .lane3_st_valid  (lane_st_valid[3]),
    .lane3_st_ready  (lane_st_ready[3]),
    .lane3_st_data   (lane_st_data[3]),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_store       (req_store),
    .req_vtag        (req_vtag),
    .req_set         (req_set),
    .req_mask        (req_mask),
    .req_rotate      (req_rotate),
    .req_wdata       (req_wdata),
    .ld_valid        (ld_valid),
    .ld_ready        (ld_ready),
    .ld_drop         (ld_drop),
    .ld_data         (ld_data),
    .ld_status       (ld_status),
    .bist_active     (bist_active),
    .flush_start     (flush_start),
    .flush_done      (flush_done),
    .idle            (idle),
    .ev_command      (ev_command),
    .ev_requests     (ev_requests)
  );

  for (genvar b = 0; b < 4; b++) begin : g_bank
    tb_bank #(.BANK(b)) u_bank (
      .clk        (clk),
      .rst_n      (rst_n),
      .cycle      (cycle),
      .req_valid  (req_valid[b]),
      .req_ready  (req_ready[b]),
      .req_store  (req_store[b]),
      .req_vtag   (req_vtag[27*b +: 27]),
      .req_set    (req_set[6*b +: 6]),
      .req_mask   (req_mask[16*b +: 16]),
      .req_rotate (req_rotate[4*b +: 4]),
      .req_wdata  (req_wdata[128*b +: 128]),
      .ld_valid   (ld_valid[b]),
      .ld_ready   (ld_ready[b]),
      .ld_drop    (ld_drop[b]),
      .ld_data    (ld_data[128*b +: 128]),
      .ld_status  (ld_status[2*b +: 2])
    );
  end

  // Commands and what they must produce
  class Command;
    bit [1:0]     op;
    bit [1:0]     mode;
    bit [1:0]     size;
    bit [38:0]    base;
    bit [38:0]    stride;
    bit [9:0]     vl;
    longint       index [];
    byte unsigned data [];
    int           id;
  endclass

  typedef struct {
    int       id;
    bit [1:0] op;
    bit [1:0] status;
    bit [8:0] index;
  } completion_t;

  typedef struct {
    logic [127:0] data;
    logic [15:0]  defined;
    int           id;
  } beat_t;

  Command       pending [$];
  Command       current;
  completion_t  expected_done [$];
  beat_t        expected_beat [4][$];
  logic [127:0] store_beat [4][$];
  int           next_id = 0;
  int           done_count = 0;
  int           status_count [4] = '{0, 0, 0, 0};
  int           beat_count [4];
  longint       accept_cycle;
  longint       first_lane_cycle;
  longint       first_bank_cycle;
  longint       first_req_cycle;
  int           issue_gap_percent = 0;

  function automatic bit is_illegal(Command c);
    int size_bytes;
    size_bytes = 1 << c.size;
    return c.op == 2'd3 || c.mode == 2'd3 || c.vl == 0 || int'(c.vl) * size_bytes > 512;
  endfunction

  function automatic longint element_address(Command c, int i);
    longint address;
    case (c.mode)
      MODE_UNIT: address = longint'(c.base) + i * (1 << c.size);
      MODE_STRIDED: address = longint'(c.base) + longint'(i) * longint'({{25{c.stride[38]}}, c.stride});
      default: address = longint'(c.base) + c.index[i];
    endcase
    return address & 64'h7f_ffff_ffff;
  endfunction

  // Lane beat of a packed byte vector
  function automatic logic [127:0] lane_word(byte unsigned vector [], int start);
    logic [127:0] word;
    word = '0;
    for (int p = 0; p < 16; p++) begin
      if (start + p < vector.size()) begin
        word[8*p +: 8] = vector[start + p];
      end
    end
    return word;
  endfunction

  // Reference model, applied in acceptance order
  function automatic void expect_command(Command c);
    completion_t done;
    int          size_bytes;
    int          length;
    int          fault;
    longint      address [];
    byte unsigned packed_index [];
    byte unsigned loaded [];

    done.id = c.id;
    done.op = c.op;
    done.status = STATUS_DONE;
    done.index = 0;
    size_bytes = 1 << c.size;
    length = int'(c.vl) * size_bytes;

    if (c.op == OP_FLUSH) begin
      expected_done.push_back(done);
      return;
    end
    if (is_illegal(c)) begin
      done.status = STATUS_MISALIGNED;
      expected_done.push_back(done);
      return;
    end

    address = new[c.vl];
    fault = c.vl;
    for (int i = 0; i < c.vl; i++) begin
      address[i] = element_address(c, i);
    end
    for (int i = 0; i < c.vl; i++) begin
      if (address[i] % size_bytes != 0) begin
        done.status = STATUS_MISALIGNED;
        fault = i;
        break;
      end
      if (slice_fault.exists(address[i] >> 4)) begin
        done.status = slice_fault[address[i] >> 4];
        fault = i;
        break;
      end
    end
    if (fault < c.vl) begin
      done.index = 9'(fault);
    end

    // Beats offered on the store lanes
    if (c.mode == MODE_INDEXED) begin
      packed_index = new[length];
      for (int i = 0; i < c.vl; i++) begin
        for (int b = 0; b < size_bytes; b++) begin
          packed_index[i * size_bytes + b] = byte'(c.index[i] >> (8 * b));
        end
      end
    end
    for (int j = 0; 64 * j < length; j++) begin
      for (int n = 0; n < 4; n++) begin
        if (64 * j + 16 * n < length) begin
          if (c.mode == MODE_INDEXED) begin
            store_beat[n].push_back(lane_word(packed_index, 64 * j + 16 * n));
          end
          if (c.op == OP_STORE) begin
            store_beat[n].push_back(lane_word(c.data, 64 * j + 16 * n));
          end
        end
      end
    end

    // Load beats below the faulting element
    if (c.op == OP_LOAD) begin
      loaded = new[length];
      for (int i = 0; i < fault; i++) begin
        for (int b = 0; b < size_bytes; b++) begin
          loaded[i * size_bytes + b] = reference_read(address[i] + b);
        end
      end
      for (int j = 0; 64 * j < length; j++) begin
        for (int n = 0; n < 4; n++) begin
          int start;
          start = 64 * j + 16 * n;
          if (start < length && start < fault * size_bytes) begin
            beat_t beat;
            beat.data = lane_word(loaded, start);
            beat.id = c.id;
            for (int p = 0; p < 16; p++) begin
              beat.defined[p] = start + p < fault * size_bytes;
            end
            expected_beat[n].push_back(beat);
          end
        end
      end
    end

    // Stores below the faulting element, higher elements last
    if (c.op == OP_STORE) begin
      for (int i = 0; i < fault; i++) begin
        for (int b = 0; b < size_bytes; b++) begin
          reference_memory[address[i] + b] = c.data[i * size_bytes + b];
        end
      end
    end

    expected_done.push_back(done);
  endfunction

  // Command driver
  always @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
    end else begin
      if (cmd_valid && cmd_ready) begin
        accept_cycle = cycle;
        expect_command(current);
        cmd_valid <= 1'b0;
      end
      if ((!cmd_valid || cmd_ready) && pending.size() > 0 && $urandom_range(99) >= issue_gap_percent) begin
        current = pending.pop_front();
        cmd_valid <= 1'b1;
        cmd_op <= current.op;
        cmd_mode <= current.mode;
        cmd_size <= current.size;
        cmd_base <= current.base;
        cmd_stride <= current.stride;
        cmd_vl <= current.vl;
      end
    end
  end

  // Store lanes
  for (genvar n = 0; n < 4; n++) begin : g_store_lane
    always @(posedge clk) begin
      if (!rst_n) begin
        lane_st_valid[n] <= 1'b0;
      end else begin
        if (lane_st_valid[n] && lane_st_ready[n]) begin
          void'(store_beat[n].pop_front());
        end
        if (store_beat[n].size() > 0 && $urandom_range(99) < lane_valid_percent) begin
          lane_st_valid[n] <= 1'b1;
          lane_st_data[n] <= store_beat[n][0];
        end else if (!(lane_st_valid[n] && !lane_st_ready[n])) begin
          lane_st_valid[n] <= 1'b0;
        end
      end
    end
  end

  // Load lanes
  for (genvar n = 0; n < 4; n++) begin : g_load_lane
    always @(posedge clk) begin
      if (!rst_n) begin
        lane_ld_ready[n] <= 1'b0;
      end else begin
        if (lane_ld_valid[n] && lane_ld_ready[n]) begin
          beat_count[n]++;
          if (first_lane_cycle < 0) begin
            first_lane_cycle = cycle;
          end
          if (expected_beat[n].size() == 0) begin
            $display("ERROR lane %0d: unexpected beat %h at cycle %0d", n, lane_ld_data[n], cycle);
            errors++;
          end else begin
            beat_t beat;
            beat = expected_beat[n].pop_front();
            for (int p = 0; p < 16; p++) begin
              if (beat.defined[p] && lane_ld_data[n][8*p +: 8] !== beat.data[8*p +: 8]) begin
                $display("ERROR lane %0d command %0d byte %0d at cycle %0d: got %h expected %h defined %h", n, beat.id, p, cycle, lane_ld_data[n], beat.data, beat.defined);
                errors++;
                break;
              end
            end
          end
        end
        lane_ld_ready[n] <= $urandom_range(99) < lane_ready_percent[n];
      end
    end
  end

  // Completions in command order
  always @(posedge clk) begin
    if (rst_n && cmd_done_valid) begin
      completion_t done;
      done_count++;
      status_count[cmd_done_status]++;
      if (expected_done.size() == 0) begin
        $display("ERROR unexpected completion at cycle %0d", cycle);
        errors++;
      end else begin
        done = expected_done.pop_front();
        if (cmd_done_status !== done.status || cmd_done_index !== done.index) begin
          $display("ERROR command %0d: completion status %0d index %0d, expected %0d and %0d", done.id, cmd_done_status, cmd_done_index, done.status, done.index);
          errors++;
        end
        for (int n = 0; n < 4; n++) begin
          if (expected_beat[n].size() > 0 && expected_beat[n][0].id <= done.id) begin
            $display("ERROR command %0d completed before lane %0d took its beats", done.id, n);
            errors++;
          end
        end
      end
    end
  end

  // Flush handshake as the top gives it
  int     flush_countdown = -1;
  bit     flush_busy = 1'b0;
  int     flush_requests = 0;
  always @(posedge clk) begin
    if (!rst_n) begin
      flush_done <= 1'b0;
      flush_countdown = -1;
      flush_busy = 1'b0;
    end else begin
      flush_done <= 1'b0;
      if (flush_start) begin
        if (expected_done.size() == 0 || expected_done[0].op != OP_FLUSH) begin
          $display("ERROR flush_start while an earlier command is open");
          errors++;
        end
        flush_countdown = 6;
        flush_busy = 1'b1;
      end
      if (flush_busy && (req_valid & req_ready) != 4'b0000) begin
        flush_requests++;
      end
      if (flush_countdown == 0) begin
        flush_done <= 1'b1;
        flush_busy = 1'b0;
      end
      if (flush_countdown >= 0) begin
        flush_countdown--;
      end
    end
  end

  // First bank request and response after a command
  always @(posedge clk) begin
    if (rst_n && (req_valid & req_ready) != 0 && first_req_cycle < 0) begin
      first_req_cycle = cycle;
    end
    if (rst_n && ld_valid != 0 && first_bank_cycle < 0) begin
      first_bank_cycle = cycle;
    end
  end

  // Requests answered, for the throughput figures
  longint request_total = 0;
  longint request_first = -1;
  longint request_last = -1;
  always @(posedge clk) begin
    if (rst_n && ev_requests != 0) begin
      request_total += ev_requests;
      if (request_first < 0) begin
        request_first = cycle;
      end
      request_last = cycle;
    end
  end

  // Outputs held low in reset
  always @(posedge clk) begin
    if (!rst_n && (cmd_ready || cmd_done_valid || lane_ld_valid != 0 || lane_st_ready != 0)) begin
      $display("ERROR a ready or valid output is high in reset");
      errors++;
    end
  end

  // Helpers
  function automatic Command make(bit [1:0] op, bit [1:0] mode, bit [1:0] size, longint base, longint stride, int vl);
    Command c;
    int size_bytes;
    c = new();
    c.op = op;
    c.mode = mode;
    c.size = size;
    c.base = base[38:0];
    c.stride = stride[38:0];
    c.vl = vl[9:0];
    c.id = next_id++;
    size_bytes = 1 << size;
    if (op == OP_STORE && vl * size_bytes <= 512) begin
      c.data = new[vl * size_bytes];
      foreach (c.data[k]) begin
        c.data[k] = byte'($urandom);
      end
    end
    if (mode == MODE_INDEXED && vl * size_bytes <= 512) begin
      c.index = new[vl];
    end
    return c;
  endfunction

  function automatic int dropped_stores();
    return g_bank[0].u_bank.dropped + g_bank[1].u_bank.dropped + g_bank[2].u_bank.dropped + g_bank[3].u_bank.dropped;
  endfunction

  task automatic submit(Command c);
    pending.push_back(c);
  endtask

  task automatic drain(string name, int limit = 20000);
    int waited;
    waited = 0;
    while (pending.size() > 0 || cmd_valid || expected_done.size() > 0 || !idle) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        $display("ERROR %s: timeout with %0d commands open", name, expected_done.size());
        errors++;
        return;
      end
    end
    for (int n = 0; n < 4; n++) begin
      if (expected_beat[n].size() != 0 || store_beat[n].size() != 0) begin
        $display("ERROR %s: lane %0d has %0d load and %0d store beats left", name, n, expected_beat[n].size(), store_beat[n].size());
        errors++;
      end
    end
    $display("%-34s done at cycle %0d, errors %0d", name, cycle, errors);
  endtask

  task automatic reset_unit();
    #0.5 rst_n = 1'b0;
    repeat (16) @(posedge clk);
    pending.delete();
    expected_done.delete();
    for (int n = 0; n < 4; n++) begin
      expected_beat[n].delete();
      store_beat[n].delete();
    end
    #0.5 rst_n = 1'b1;
  endtask

  function automatic void fill_index(Command c, longint span, bit misalign_one, int misalign_at);
    int size_bytes;
    longint limit;
    size_bytes = 1 << c.size;
    limit = (c.size == 0) ? 256 : span;
    foreach (c.index[i]) begin
      c.index[i] = ($urandom_range(32'(limit / size_bytes) - 1)) * size_bytes;
    end
    if (misalign_one) begin
      c.index[misalign_at] = c.index[misalign_at] + 1;
    end
  endfunction

  longint region = 64'h12_3400_0000;

  initial begin
    int vl;
    Command c;
    longint offset;
    int held_start [4];
    int faulted_before;
    int dropped_before;

    if ($test$plusargs("trace")) begin
      trace = 1'b1;
    end
    if ($test$plusargs("inject_error")) begin
      inject_error = 1'b1;
    end
    cmd_valid = 1'b0;
    bist_active = 1'b0;
    first_lane_cycle = -1;
    first_bank_cycle = -1;
    first_req_cycle = -1;
    reset_unit();

    // Load hit latency on an empty unit
    repeat (5) @(posedge clk);
    first_lane_cycle = -1;
    first_bank_cycle = -1;
    first_req_cycle = -1;
    submit(make(OP_LOAD, MODE_UNIT, 2'd3, region, 0, 8));
    drain("latency unit-stride");
    $display("FIGURE unit_request_cycle %0d", first_req_cycle - accept_cycle);
    $display("FIGURE unit_bank_response_cycle %0d", first_bank_cycle - accept_cycle);
    $display("FIGURE unit_lane_cycle %0d", first_lane_cycle - accept_cycle);
    if (first_lane_cycle - accept_cycle != 10) begin
      $display("ERROR unit-stride load reached the lane in cycle %0d, not 10", first_lane_cycle - accept_cycle);
      errors++;
    end
    first_lane_cycle = -1;
    submit(make(OP_LOAD, MODE_STRIDED, 2'd2, region + 64'h400, 48, 4));
    drain("latency strided");
    $display("FIGURE strided_lane_cycle %0d", first_lane_cycle - accept_cycle);
    if (first_lane_cycle - accept_cycle != 10) begin
      $display("ERROR strided load reached the lane in cycle %0d, not 10", first_lane_cycle - accept_cycle);
      errors++;
    end

    // Unit-stride loads, aligned and unaligned, each size
    for (int size = 0; size < 4; size++) begin
      for (int shift = 0; shift < 16; shift += (1 << size)) begin
        vl = 1 + $urandom_range((512 >> size) - 1);
        submit(make(OP_LOAD, MODE_UNIT, size[1:0], region + 64'h1000 + shift, 0, vl));
      end
      submit(make(OP_LOAD, MODE_UNIT, size[1:0], region + 64'h2000 + (16 - (1 << size)), 0, 512 >> size));
      submit(make(OP_LOAD, MODE_UNIT, size[1:0], region + 64'h2800, 0, 1));
    end
    drain("unit-stride loads");

    // Unit-stride stores, each size, then read back
    for (int size = 0; size < 4; size++) begin
      for (int shift = 0; shift < 16; shift += (1 << size)) begin
        offset = 64'h3000 + 64'h400 * size + shift;
        vl = 1 + $urandom_range((512 >> size) - 1);
        submit(make(OP_STORE, MODE_UNIT, size[1:0], region + offset, 0, vl));
        submit(make(OP_LOAD, MODE_UNIT, 2'd0, region + offset - 16, 0, 512));
      end
    end
    drain("unit-stride stores");

    // Strided loads and stores, with bank conflicts and negative strides
    for (int k = 0; k < 40; k++) begin
      int size;
      longint stride;
      size = $urandom_range(3);
      stride = longint'($urandom_range(40)) * (1 << size);
      if ($urandom_range(1)) begin
        stride = -stride;
      end
      vl = 1 + $urandom_range((512 >> size) - 1);
      submit(make($urandom_range(1) ? OP_STORE : OP_LOAD, MODE_STRIDED, size[1:0], region + 64'h8000, stride, vl));
    end
    drain("strided loads and stores");

    // Indexed loads and stores
    for (int k = 0; k < 40; k++) begin
      int size;
      size = $urandom_range(3);
      vl = 1 + $urandom_range((512 >> size) - 1);
      c = make($urandom_range(1) ? OP_STORE : OP_LOAD, MODE_INDEXED, size[1:0], region + 64'hc000, 0, vl);
      fill_index(c, 2048, 1'b0, 0);
      submit(c);
    end
    drain("indexed loads and stores");

    // Faults in the middle of loads and stores
    slice_fault[(region + 64'h10000 + 200) >> 4] = STATUS_PAGE_FAULT;
    slice_fault[(region + 64'h10000 + 336) >> 4] = STATUS_BUS_ERROR;
    submit(make(OP_LOAD, MODE_UNIT, 2'd2, region + 64'h10000 + 4, 0, 100));
    submit(make(OP_STORE, MODE_UNIT, 2'd0, region + 64'h10000 + 3, 0, 400));
    submit(make(OP_LOAD, MODE_UNIT, 2'd0, region + 64'h10000, 0, 512));
    submit(make(OP_LOAD, MODE_STRIDED, 2'd3, region + 64'h10000, 24, 20));
    submit(make(OP_STORE, MODE_STRIDED, 2'd1, region + 64'h10000 + 2, 34, 30));
    submit(make(OP_STORE, MODE_UNIT, 2'd3, region + 64'h10000 + 256, 0, 12));
    submit(make(OP_LOAD, MODE_UNIT, 2'd0, region + 64'h10000, 0, 512));
    c = make(OP_STORE, MODE_INDEXED, 2'd2, region + 64'h10000, 0, 60);
    fill_index(c, 512, 1'b0, 0);
    submit(c);
    submit(make(OP_LOAD, MODE_UNIT, 2'd0, region + 64'h10000, 0, 512));
    faulted_before = status_count[1] + status_count[2];
    dropped_before = dropped_stores();
    drain("faults in loads and stores");
    $display("faulted completions %0d, dropped store responses %0d", status_count[1] + status_count[2] - faulted_before, dropped_stores() - dropped_before);
    if (status_count[1] + status_count[2] - faulted_before < 5 || dropped_stores() == dropped_before) begin
      $display("ERROR fault phase produced too few faults or no dropped stores");
      errors++;
    end

    // Misaligned elements
    submit(make(OP_LOAD, MODE_UNIT, 2'd2, region + 64'h12002, 0, 20));
    submit(make(OP_STORE, MODE_UNIT, 2'd3, region + 64'h12004, 0, 20));
    submit(make(OP_LOAD, MODE_STRIDED, 2'd1, region + 64'h12010, 7, 20));
    submit(make(OP_STORE, MODE_STRIDED, 2'd3, region + 64'h12010, 12, 20));
    c = make(OP_LOAD, MODE_INDEXED, 2'd1, region + 64'h12000, 0, 40);
    fill_index(c, 1024, 1'b1, 13);
    submit(c);
    c = make(OP_STORE, MODE_INDEXED, 2'd3, region + 64'h12000, 0, 30);
    fill_index(c, 1024, 1'b1, 9);
    submit(c);
    submit(make(OP_LOAD, MODE_UNIT, 2'd0, region + 64'h12000, 0, 512));
    drain("misaligned elements");

    // Illegal commands
    submit(make(2'd3, MODE_UNIT, 2'd0, region, 0, 4));
    submit(make(OP_LOAD, 2'd3, 2'd0, region, 0, 4));
    submit(make(OP_LOAD, MODE_UNIT, 2'd0, region, 0, 0));
    submit(make(OP_STORE, MODE_UNIT, 2'd3, region, 0, 65));
    submit(make(OP_LOAD, MODE_STRIDED, 2'd1, region, 2, 257));
    submit(make(OP_LOAD, MODE_UNIT, 2'd3, region, 0, 64));
    drain("illegal commands");

    // Back-pressure on one lane
    lane_ready_percent[2] = 0;
    for (int k = 0; k < 6; k++) begin
      submit(make(OP_LOAD, MODE_UNIT, 2'd3, region + 64'h14000 + 512 * k, 0, 64));
    end
    held_start = beat_count;
    repeat (200) @(posedge clk);
    $display("lane beats while lane 2 is held: %0d %0d %0d %0d", beat_count[0] - held_start[0], beat_count[1] - held_start[1],
             beat_count[2] - held_start[2], beat_count[3] - held_start[3]);
    if (beat_count[2] != held_start[2] || beat_count[0] - held_start[0] < 2 || beat_count[3] - held_start[3] < 2 || expected_beat[0].size() == 0) begin
      $display("ERROR lane 2 back-pressure did not hold lane 2 alone");
      errors++;
    end
    lane_ready_percent[2] = 100;
    drain("back-pressure on lane 2");

    // Flush order
    flush_requests = 0;
    submit(make(OP_LOAD, MODE_UNIT, 2'd0, region + 64'h16000, 0, 512));
    submit(make(OP_STORE, MODE_STRIDED, 2'd2, region + 64'h16000, 20, 60));
    submit(make(OP_FLUSH, MODE_UNIT, 2'd0, 0, 0, 0));
    submit(make(OP_LOAD, MODE_UNIT, 2'd0, region + 64'h16000, 0, 512));
    submit(make(OP_FLUSH, MODE_UNIT, 2'd0, 0, 0, 0));
    submit(make(OP_FLUSH, MODE_UNIT, 2'd0, 0, 0, 0));
    drain("flush order");
    if (flush_requests != 0) begin
      $display("ERROR %0d bank requests issued while a flush was open", flush_requests);
      errors++;
    end

    // Hit throughput, aligned unit-stride loads
    request_total = 0;
    request_first = -1;
    for (int k = 0; k < 32; k++) begin
      submit(make(OP_LOAD, MODE_UNIT, 2'd3, region + 64'h20000 + 512 * k, 0, 64));
    end
    drain("throughput unit-stride");
    $display("FIGURE hit_bytes_per_cycle %0.2f", 16.0 * request_total / (request_last - request_first + 1));
    if (16.0 * request_total / (request_last - request_first + 1) < 60.0) begin
      $display("ERROR unit-stride load throughput below 64 bytes per cycle");
      errors++;
    end

    // Strided throughput without bank conflicts
    request_total = 0;
    request_first = -1;
    for (int k = 0; k < 32; k++) begin
      submit(make(OP_LOAD, MODE_STRIDED, 2'd3, region + 64'h30000 + 1024 * k, 16, 64));
    end
    drain("throughput strided");
    $display("FIGURE hit_elements_per_cycle %0.2f", 1.0 * request_total / (request_last - request_first + 1));
    if (1.0 * request_total / (request_last - request_first + 1) < 3.75) begin
      $display("ERROR strided load throughput below four elements per cycle");
      errors++;
    end

    // Random mix with bank delays and lane stalls
    bank_delay_max = 6;
    bank_ready_percent = 70;
    lane_ready_percent = '{80, 60, 90, 70};
    lane_valid_percent = 70;
    issue_gap_percent = 30;
    slice_fault[(region + 64'h40000 + 1000) >> 4] = STATUS_PAGE_FAULT;
    for (int k = 0; k < 150; k++) begin
      int size;
      int mode;
      bit [1:0] op;
      size = $urandom_range(3);
      mode = $urandom_range(2);
      op = ($urandom_range(9) == 0) ? OP_FLUSH : ($urandom_range(1) ? OP_STORE : OP_LOAD);
      vl = 1 + $urandom_range((512 >> size) - 1);
      offset = longint'($urandom_range(2048)) * (1 << size);
      c = make(op, mode[1:0], size[1:0], region + 64'h40000 + offset, longint'($urandom_range(64)) * (1 << size) - 32 * (1 << size), vl);
      if (mode == MODE_INDEXED && op != OP_FLUSH) begin
        fill_index(c, 1024, size != 0 && $urandom_range(9) == 0, $urandom_range(vl - 1));
      end
      if (size != 0 && $urandom_range(19) == 0) begin
        c.base = c.base + 1;
      end
      submit(c);
    end
    drain("random mix", 200000);
    bank_delay_max = 0;
    bank_ready_percent = 100;
    lane_ready_percent = '{100, 100, 100, 100};
    lane_valid_percent = 100;
    issue_gap_percent = 0;

    // Reset in mid-traffic, then a command right after it
    for (int k = 0; k < 4; k++) begin
      submit(make(OP_LOAD, MODE_UNIT, 2'd3, region + 64'h50000 + 512 * k, 0, 64));
    end
    repeat (12) @(posedge clk);
    reset_unit();
    submit(make(OP_LOAD, MODE_UNIT, 2'd3, region + 64'h50000, 0, 64));
    drain("reset in mid-traffic");

    // Memory written through the banks matches the reference
    foreach (reference_memory[address]) begin
      if (bank_read(address) !== reference_memory[address]) begin
        $display("ERROR memory byte %h: bank %h, reference %h", address, bank_read(address), reference_memory[address]);
        errors++;
        break;
      end
    end

    $display("completions by status: %0d done, %0d page fault, %0d bus error, %0d misaligned or illegal",
             status_count[0], status_count[1], status_count[2], status_count[3]);
    if (errors == 0) begin
      $display("PASS tb_front, %0d completions", done_count);
    end else begin
      $display("FAIL tb_front, %0d errors", errors);
    end
    $finish;
  end

  // Overall limit
  initial begin
    #4000000;
    $display("FAIL tb_front, simulation time limit");
    $finish;
  end

endmodule
