// Broadcast scheduler for the banks' north edge.
// A broadcast sends fill_hold with its set, reads its fields and the set's valid
// bits, chooses its way when prot_ways arrives, and sends fill_valid three cycles
// after fill_hold. One can start every second cycle, so two are in flight at once.
// Lines go first and in line order, then the other entry broadcasts, and a clear
// for a flush or the end of a BIST run waits until everything has drained.
module vmu_fill_sched
  import vmu_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // Lines from the refill unit
  input  logic                        line_arrive,
  input  logic [ENTRY_BITS-1:0]       line_entry,
  input  logic [SET_BITS-1:0]         line_set,
  input  logic                        line_buffer,
  input  logic                        expect_upper,
  input  logic [1:0]                  buffer_error,
  output logic                        hold_upper,
  output logic                        hold_upper_next,
  output logic                        release_line,
  output logic                        release_line_next,
  input  logic [1:0]                  unpicked,
  output logic [1:0]                  eligible,

  // Entry broadcasts from the miss queue
  input  logic                        bc_valid,
  input  logic [ENTRY_BITS-1:0]       bc_entry,
  input  logic [SET_BITS-1:0]         bc_set,
  output logic                        bc_take,
  output logic                        bc_done,
  output logic [ENTRY_BITS-1:0]       bc_done_entry,

  // Entry fields, read in the cycle after fill_hold
  output logic                        field_read,
  output logic [ENTRY_BITS-1:0]       field_entry,
  input  logic [2:0]                  field_kind,
  input  logic [1:0]                  field_way,
  input  logic                        field_install,
  input  logic [VTAG_BITS-1:0]        field_vtag,
  input  logic                        field_writable,
  input  logic [PPN_BITS-1:0]         field_ppn,
  input  logic                        field_line,
  input  logic                        field_buffer,

  // Choice of way
  output logic [SET_BITS-1:0]         hold_set,
  input  logic [WAYS-1:0]             entry_hold_ways,
  input  logic [WAYS-1:0]             write_hold_ways,
  input  logic [WAYS-1:0]             victim_valid,
  input  logic [BANKS*WAYS-1:0]       prot_ways,
  input  logic [BANKS-1:0]            prot_miss,
  output logic [ENTRY_BITS-1:0]       choose_entry,
  input  logic                        choose_closed,
  input  logic [1:0]                  choose_users,

  // Physical tag and valid copy updates
  output logic                        install,
  output logic [SET_BITS-1:0]         install_set,
  output logic [1:0]                  install_way,
  output logic [PPN_BITS-1:0]         install_ppn,
  output logic                        install_next,
  output logic                        refill_early,
  output logic                        clear_active,
  output logic                        clear_valid,
  output logic                        tlb_clear,

  // Flush and BIST clear
  input  logic                        flush_start,
  input  logic                        bist_clear_state,
  input  logic                        drained,
  output logic                        flush_done,
  output logic                        refuse,
  output logic                        busy,

  // Banks
  output logic                        fill_hold,
  output logic [SET_BITS-1:0]         fill_hold_set,
  output logic [BANKS-1:0]            fill_valid,
  output logic [2:0]                  fill_kind,
  output logic [ENTRY_BITS-1:0]       fill_entry,
  output logic [SET_BITS-1:0]         fill_set,
  output logic [1:0]                  fill_way,
  output logic                        fill_install,
  output logic [VTAG_BITS-1:0]        fill_vtag,
  output logic                        fill_writable,
  output logic [PPN_BITS-1:0]         fill_ppn,
  output logic [15:0]                 fill_mask
);

  // The stages below are laid out for these two lead times
  initial begin
    assert (FILL_LEAD == 3);
    assert (PROT_LATENCY == 2);
  end

  localparam logic [1:0] SOURCE_LINE = 2'd0;
  localparam logic [1:0] SOURCE_ENTRY = 2'd1;
  localparam logic [1:0] SOURCE_CLEAR = 2'd2;

  // Pipeline occupancy: hold, read, choose, send
  logic read_cycle;
  logic choose_cycle;
  logic send_cycle;

  // Flush and BIST clear requests
  logic flush_pending;
  logic bist_pending;
  logic pipe_empty;
  logic line_pending;

  assign pipe_empty = ~fill_hold & ~read_cycle & ~choose_cycle & ~send_cycle;
  assign busy = ~pipe_empty | line_pending;

  // Line order
  // front is the parity of the oldest line that still has broadcasts to send. A
  // broadcast of the next line may start once every broadcast of the front line
  // has started.
  logic                  front;
  logic [ENTRY_BITS-1:0] pending_entry;
  logic [SET_BITS-1:0]   pending_set;
  logic                  pending_buffer;
  logic                  front_waiting;
  logic                  line_parity;
  logic                  front_q;

  // A line released in this cycle has already handed the front to the other
  // line. Judging by the registered front would let a new line in the released
  // register start ahead of the other line's follower broadcasts.
  assign front = front_q ^ release_line;
  assign line_parity = line_pending ? pending_buffer : line_buffer;
  assign front_waiting = unpicked[front] | (line_pending & (pending_buffer == front));
  assign eligible[0] = ~front | ~front_waiting;
  assign eligible[1] = front | ~front_waiting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_q <= 1'b0;
    end else if (release_line) begin
      front_q <= ~front_q;
    end
  end

  // Pick
  // A line that cannot take the slot waits in line_pending, and its upper beat
  // is held back meanwhile so that no second line queues behind it. An entry
  // broadcast is not started while an upper beat may arrive, unless it has
  // already been passed over, so a stream of lines cannot starve it.
  logic entry_turn;
  logic line_request;
  logic line_ready;
  logic pick_clear;
  logic pick_entry;
  logic pick_line;
  logic pick;

  assign line_request = line_arrive | line_pending;
  assign line_ready = line_pending & eligible[pending_buffer];
  assign pick_clear = refuse & drained & pipe_empty & ~line_pending;
  assign pick_entry = ~fill_hold & ~pick_clear & bc_valid & (line_pending ? ~line_ready : (~expect_upper | entry_turn));
  assign pick_line = ~fill_hold & ~pick_entry & line_request & eligible[line_parity];
  assign pick = pick_clear | pick_entry | pick_line;
  assign bc_take = pick_entry;
  assign hold_upper = line_pending;
  assign hold_upper_next = line_request & ~pick_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_pending <= 1'b0;
      entry_turn <= 1'b0;
    end else begin
      line_pending <= hold_upper_next;
      if (pick_entry) begin
        entry_turn <= 1'b0;
      end else if (bc_valid && !fill_hold && !pick_clear && !line_pending) begin
        entry_turn <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!line_pending) begin
      pending_entry <= line_entry;
      pending_set <= line_set;
      pending_buffer <= line_buffer;
    end
  end

  // Hold and read stage
  logic [1:0]            hold_source;
  logic [ENTRY_BITS-1:0] hold_entry;
  logic                  hold_buffer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_hold <= 1'b0;
      read_cycle <= 1'b0;
      choose_cycle <= 1'b0;
      send_cycle <= 1'b0;
      field_read <= 1'b0;
    end else begin
      fill_hold <= pick;
      read_cycle <= fill_hold;
      choose_cycle <= read_cycle;
      send_cycle <= choose_cycle;
      field_read <= fill_hold & (hold_source != SOURCE_CLEAR);
    end
  end

  // The hold registers follow the pick whenever no broadcast is in its hold
  // cycle, so their enable is the fill_hold flip-flop and not the pick itself.
  // Outside a broadcast their contents are not used.
  always_ff @(posedge clk) begin
    if (!fill_hold) begin
      if (pick_clear) begin
        hold_source <= SOURCE_CLEAR;
        fill_hold_set <= '0;
      end else if (pick_entry) begin
        hold_source <= SOURCE_ENTRY;
        hold_entry <= bc_entry;
        fill_hold_set <= bc_set;
      end else begin
        hold_source <= SOURCE_LINE;
        hold_entry <= line_pending ? pending_entry : line_entry;
        hold_buffer <= line_pending ? pending_buffer : line_buffer;
        fill_hold_set <= line_pending ? pending_set : line_set;
      end
    end
  end

  assign hold_set = fill_hold_set;
  assign field_entry = hold_entry;
  assign tlb_clear = pick_clear;

  // A refill that may install changes the physical tags of its set
  assign refill_early = (fill_hold | read_cycle) & (hold_source == SOURCE_LINE);

  // Ways held from the victim choice, gathered over the hold and read cycles
  logic [WAYS-1:0] set_held;
  logic [WAYS-1:0] set_valid;
  logic [WAYS-1:0] install_bypass;

  always_comb begin
    install_bypass = '0;
    if (install && install_set == fill_hold_set) begin
      install_bypass[install_way] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_hold) begin
      set_held <= entry_hold_ways | write_hold_ways;
    end else if (read_cycle) begin
      set_held <= set_held | entry_hold_ways | write_hold_ways;
      set_valid <= victim_valid | install_bypass;
    end
  end

  // Victim
  // prot_ways and prot_miss come straight from the bank flip-flops across the
  // die, so everything else is settled before them. The ways probed ahead of
  // each way follow replace, and a free way wins by one AND-OR over them.
  logic [WAYS-1:0] protect;
  logic [WAYS-1:0] free_way;
  logic [WAYS-1:0] ahead [0:WAYS-1];
  logic [WAYS-1:0] first_free;
  logic [WAYS-1:0] first_invalid;
  logic            all_valid;
  logic [1:0]      replace;
  logic [1:0]      victim;
  logic            victim_found;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      for (int v = 0; v < WAYS; v++) begin
        ahead[w][v] = 2'(v - int'(replace)) < 2'(w - int'(replace));
      end
      first_invalid[w] = ~set_valid[w];
      for (int v = 0; v < w; v++) begin
        first_invalid[w] = first_invalid[w] & set_valid[v];
      end
    end
  end

  assign all_valid = &set_valid;

  always_comb begin
    protect = '0;
    for (int b = 0; b < BANKS; b++) begin
      protect = protect | prot_ways[b*WAYS +: WAYS];
    end
    free_way = ~protect & ~set_held;
    for (int w = 0; w < WAYS; w++) begin
      first_free[w] = free_way[w] & ~(|(free_way & ahead[w]));
    end
  end

  always_comb begin
    if (all_valid) begin
      victim = {first_free[3] | first_free[2], first_free[3] | first_free[1]};
      victim_found = |free_way;
    end else begin
      victim = {first_invalid[3] | first_invalid[2], first_invalid[3] | first_invalid[1]};
      victim_found = 1'b1;
    end
  end

  // Choose and send stage registers, loaded at the end of the read cycle
  logic            choose_line;
  logic            choose_user;
  logic            choose_source_clear;
  logic            send_parity;
  logic            send_clear;
  logic            send_install;

  always_ff @(posedge clk) begin
    if (read_cycle) begin
      choose_line <= (hold_source == SOURCE_LINE);
      choose_user <= (hold_source == SOURCE_LINE) | ((hold_source == SOURCE_ENTRY) & field_line);
      choose_source_clear <= (hold_source == SOURCE_CLEAR);
      fill_entry <= hold_entry;
      fill_set <= fill_hold_set;
      fill_vtag <= field_vtag;
      fill_writable <= field_writable;
      fill_ppn <= field_ppn;
      fill_way <= field_way;
      fill_install <= field_install & (hold_source == SOURCE_ENTRY);
      if (hold_source == SOURCE_CLEAR) begin
        fill_kind <= FILL_CLEAR;
      end else if (hold_source == SOURCE_LINE) begin
        fill_kind <= buffer_error[hold_buffer] ? FILL_BUS_ERROR : FILL_REFILL;
        send_parity <= hold_buffer;
      end else if (field_line) begin
        fill_kind <= buffer_error[field_buffer] ? FILL_BUS_ERROR : FILL_REFILL;
        send_parity <= field_buffer;
      end else begin
        fill_kind <= field_kind;
      end
    end

    // A line's way and install are decided in its choose cycle, which never
    // falls in the read cycle of the next broadcast.
    if (choose_cycle) begin
      send_clear <= choose_source_clear;
      if (choose_line) begin
        fill_way <= victim;
        send_install <= victim_found & ~choose_closed & ~(|prot_miss) & (fill_kind == FILL_REFILL);
        fill_install <= victim_found & ~choose_closed & ~(|prot_miss) & (fill_kind == FILL_REFILL);
      end else begin
        send_install <= 1'b0;
      end
    end
  end

  assign choose_entry = fill_entry;

  // install_next is choose_cycle & choose_line, held in a flip-flop of its own
  // beside the miss queue's check injection, which waits for it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      install_next <= 1'b0;
    end else begin
      install_next <= read_cycle & (hold_source == SOURCE_LINE);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (install_next == (choose_cycle & choose_line));
    end
  end
  assign fill_mask = '0;

  // Send
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= '0;
    end else begin
      fill_valid <= {BANKS{choose_cycle}};
    end
  end

  // The front register is released with the broadcast of its line's last user
  assign release_line_next = choose_cycle & choose_user & ~choose_users[send_parity];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_line <= 1'b0;
    end else begin
      release_line <= release_line_next;
    end
  end

  // Lines are sent in order, so only the front line can run out of users
  always_ff @(posedge clk) begin
    if (rst_n && choose_cycle && choose_user) begin
      assert (send_parity == front);
    end
  end

  // Completion
  assign install = send_cycle & send_install;
  assign install_set = fill_set;
  assign install_way = fill_way;
  assign install_ppn = fill_ppn;
  assign clear_active = (fill_hold | read_cycle) & (hold_source == SOURCE_CLEAR) | (choose_cycle | send_cycle) & choose_source_clear;
  assign clear_valid = send_cycle & send_clear;
  assign bc_done = send_cycle & ~send_clear;
  assign bc_done_entry = fill_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replace <= '0;
    end else if (install) begin
      replace <= fill_way + 2'd1;
    end
  end

  // refuse has its own flip-flop with the next value of the two requests, so
  // the miss queue takes it straight from a register near its own logic.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refuse <= 1'b0;
    end else begin
      refuse <= (flush_pending | flush_start | bist_pending | bist_clear_state) & ~clear_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_pending <= 1'b0;
      bist_pending <= 1'b0;
      flush_done <= 1'b0;
    end else begin
      flush_done <= 1'b0;
      if (flush_start) begin
        flush_pending <= 1'b1;
      end
      if (bist_clear_state) begin
        bist_pending <= 1'b1;
      end
      if (clear_valid) begin
        flush_pending <= 1'b0;
        bist_pending <= 1'b0;
        flush_done <= flush_pending;
      end
    end
  end

endmodule
