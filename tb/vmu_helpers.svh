// Bench helpers, included in vmu_tb

// Partner behaviour
task automatic partners_fast();
  u_lane0.ready_percent = 100;
  u_lane1.ready_percent = 100;
  u_lane2.ready_percent = 100;
  u_lane3.ready_percent = 100;
  u_lane0.valid_percent = 100;
  u_lane1.valid_percent = 100;
  u_lane2.valid_percent = 100;
  u_lane3.valid_percent = 100;
  u_seq.gap_percent = 0;
  u_axi.ar_ready_percent = 100;
  u_axi.aw_ready_percent = 100;
  u_axi.w_ready_percent = 100;
  u_axi.r_gap_percent = 0;
  u_axi.r_latency_min = 4;
  u_axi.r_latency_max = 6;
  u_axi.b_latency_min = 4;
  u_axi.b_latency_max = 6;
  u_mmu.ready_percent = 100;
  u_mmu.latency_min = 4;
  u_mmu.latency_max = 4;
endtask

task automatic partners_random(int slow = 0);
  u_lane0.ready_percent = random_range(40 - slow, 100);
  u_lane1.ready_percent = random_range(40 - slow, 100);
  u_lane2.ready_percent = random_range(40 - slow, 100);
  u_lane3.ready_percent = random_range(40 - slow, 100);
  u_lane0.valid_percent = random_range(40 - slow, 100);
  u_lane1.valid_percent = random_range(40 - slow, 100);
  u_lane2.valid_percent = random_range(40 - slow, 100);
  u_lane3.valid_percent = random_range(40 - slow, 100);
  u_seq.gap_percent = random_range(0, 50);
  u_axi.ar_ready_percent = random_range(30, 100);
  u_axi.aw_ready_percent = random_range(30, 100);
  u_axi.w_ready_percent = random_range(30, 100);
  u_axi.r_gap_percent = random_range(0, 40);
  u_axi.r_latency_min = random_range(1, 10);
  u_axi.r_latency_max = u_axi.r_latency_min + random_range(0, 30 + slow);
  u_axi.b_latency_min = random_range(1, 10);
  u_axi.b_latency_max = u_axi.b_latency_min + random_range(0, 30 + slow);
  u_mmu.ready_percent = random_range(30, 100);
  u_mmu.latency_min = random_range(0, 10);
  u_mmu.latency_max = u_mmu.latency_min + random_range(0, 20 + slow);
endtask

task automatic agents_enable(bit on);
  u_seq.enable = on;
  u_lane0.enable = on;
  u_lane1.enable = on;
  u_lane2.enable = on;
  u_lane3.enable = on;
  u_axi.enable = on;
  u_mmu.enable = on;
  u_reg.enable = on;
endtask

task automatic clk_agents_scramble(bit on);
  u_seq.scramble = on;
  u_lane0.scramble = on;
  u_lane1.scramble = on;
  u_lane2.scramble = on;
  u_lane3.scramble = on;
  u_axi.scramble = on;
  u_mmu.scramble = on;
endtask

task automatic agents_scramble(bit on);
  clk_agents_scramble(on);
  u_reg.scramble = on;
  u_tap.scramble = on;
endtask

task automatic lanes_hold_loads(bit on);
  u_lane0.held = on;
  u_lane1.held = on;
  u_lane2.held = on;
  u_lane3.held = on;
endtask

task automatic lanes_store_percent(int percent);
  u_lane0.valid_percent = percent;
  u_lane1.valid_percent = percent;
  u_lane2.valid_percent = percent;
  u_lane3.valid_percent = percent;
endtask

// Ordinary start: every reset at once from quiet inputs
task automatic start_up();
  setup_world();
  partners_fast();
  // The resets fall just after power-up, so that every flop with an asynchronous reset sees the edge.
  #(0.05);
  rst_n = 0;
  reg_rst_n = 0;
  trst_n = 0;
  checks_on = 1;
  #(25.0);
  @(posedge clk);
  rst_n <= 1;
  @(posedge reg_clk);
  reg_rst_n <= 1;
  trst_n = 1;
  agents_enable(1);
  counters_reset();
  repeat (8) @(posedge clk);
endtask

// Commands
function automatic void issue(vmu_command command);
  u_seq.push(command);
endfunction

function automatic void load(bit [38:0] base, bit [1:0] size = 3, bit [9:0] vl = 1);
  issue(make(OP_LOAD, MODE_UNIT, size, base, vl));
endfunction

function automatic void store(bit [38:0] base, bit [1:0] size = 3, bit [9:0] vl = 1);
  issue(make(OP_STORE, MODE_UNIT, size, base, vl));
endfunction

function automatic void flush();
  issue(make(OP_FLUSH, MODE_UNIT, 0, 0, 0));
endfunction

// Waiting
task automatic wait_cycles(int cycles);
  repeat (cycles) @(posedge clk);
endtask

task automatic wait_drained(string where, int limit = 100000);
  int waited = 0;
  while ((u_seq.busy() || outstanding()) && waited < limit) begin
    @(posedge clk);
    waited++;
  end
  if (waited >= limit) fail($sformatf("%s: commands did not drain (%0d completions outstanding)", where,
                                      expected_done.size()));
  @(posedge clk);
endtask

task automatic wait_accepted(int limit = 20000);
  int waited = 0;
  while (u_seq.busy() && waited < limit) begin
    @(posedge clk);
    waited++;
  end
  @(posedge clk);
endtask

// Fabric reads of one line
task automatic wait_read_of(bit [33:0] line, int reads_before, int limit = 2000);
  int waited = 0;
  while ((!u_axi.line_reads.exists(line) || u_axi.line_reads[line] == reads_before) && waited < limit) begin
    @(posedge clk);
    waited++;
  end
endtask

function automatic int reads_of(bit [33:0] line);
  return u_axi.line_reads.exists(line) ? u_axi.line_reads[line] : 0;
endfunction

// Registers
task automatic register_read(bit [7:0] address, output bit [31:0] data);
  u_reg.read(address, data);
endtask

task automatic register_write(bit [7:0] address, bit [31:0] data);
  u_reg.write(address, data);
endtask

task automatic register_expect(bit [7:0] address, bit [31:0] mask, bit [31:0] value, string what);
  bit [31:0] data;
  u_reg.read(address, data);
  if ((data & mask) != (value & mask)) begin
    fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, value, mask));
  end
endtask

task automatic set_count_enable(bit on);
  register_write(REG_CONTROL, {31'd0, on});
  if (!on && count_enable) begin
    commands_frozen = completed_commands - commands_offset;
    mmu_frozen = mmu_requests - mmu_offset;
  end
  if (on && !count_enable) begin
    commands_offset = completed_commands - commands_frozen;
    mmu_offset = mmu_requests - mmu_frozen;
  end
  count_enable = on;
endtask

task automatic clear_counters();
  register_write(REG_CONTROL, {30'd0, 1'b1, count_enable});
  commands_offset = completed_commands;
  mmu_offset = mmu_requests;
  commands_frozen = 0;
  mmu_frozen = 0;
endtask

task automatic check_counters(string where);
  register_expect(REG_COMMANDS, '1, 32'(expected_commands()), {where, ": COMMANDS"});
  register_expect(REG_TLB_MISSES, '1, 32'(expected_tlb_misses()), {where, ": TLB_MISSES"});
endtask

task automatic check_error_register(string where);
  bit [31:0] error;
  register_read(REG_ERROR, error);
  if (error[1:0] != {u_axi.write_overflow, u_axi.write_error}) begin
    fail($sformatf("%s: ERROR reads %b, expected OVERFLOW %0d WRITE_ERROR %0d", where, error[1:0],
                   u_axi.write_overflow, u_axi.write_error));
  end
  if (u_axi.write_error) begin
    register_expect(REG_ERROR_ADDR_LO, '1, u_axi.error_address[31:0], {where, ": ERROR_ADDR_LO"});
    register_expect(REG_ERROR_ADDR_HI, 32'hFF, {24'd0, u_axi.error_address[39:32]}, {where, ": ERROR_ADDR_HI"});
  end
endtask

// Every command done, STATUS.IDLE seen, then the fabric must hold the
// expected memory
task automatic quiesce(string where, bit compare = 1);
  bit [31:0] status;
  int polls = 0;
  wait_drained(where);
  do begin
    register_read(REG_STATUS, status);
    polls++;
  end while (!status[0] && polls < 200);
  if (!status[0]) begin
    fail($sformatf("%s: STATUS.IDLE stays 0 with no command outstanding", where));
  end else if (u_axi.outstanding_writes() != 0 || u_axi.write_data.size() != 0) begin
    fail($sformatf("%s: STATUS.IDLE is 1 while %0d writes wait for B", where, u_axi.outstanding_writes()));
  end
  while (u_axi.busy()) @(posedge clk);
  if (compare) compare_memory(where);
endtask

// Resets
int requests_at_reset [bit [26:0]];

// rst_n falls at a random point of a clk cycle
task automatic enter_rst_n();
  @(posedge clk);
  #(period_ns * (0.1 + 0.8 * real'(random_range(0, 100)) / 100.0));
  assert_rst_n();
endtask

// rst_n falls now, and the bench forgets what the clk domain had in flight
function automatic void assert_rst_n();
  rst_n = 0;
  u_seq.drop();
  abandon_clk_domain();
  resync_after_reset();
  requests_at_reset = u_mmu.vpn_requests;
  counters_reset();
  u_axi.write_error = 0;
  u_axi.write_overflow = 0;
endfunction

task automatic pulse_rst_n(int cycles = 16);
  enter_rst_n();
  #(period_ns * cycles);
  rst_n = 1;
endtask

task automatic pulse_reg_rst_n(int cycles = 4);
  #(reg_period_ns * real'(random_range(0, 100)) / 100.0);
  reg_rst_n = 0;
  #(reg_period_ns * cycles);
  reg_rst_n = 1;
endtask

// reg_rst_n at its minimum length, with a read of ID offered in the first
// cycle after it
task automatic reg_reset_then_read(string where);
  bit [31:0] data;
  bit acked;
  reg_rst_n = 0;
  fork
    begin
      repeat (2) @(posedge reg_clk);
      u_reg.access(0, REG_ID, 0, data, acked, 1);
    end
    begin
      #(reg_period_ns * 4);
      @(posedge reg_clk);
      reg_rst_n <= 1;
    end
  join
  if (!acked || data != ID_VALUE) fail($sformatf("%s: first access after reg_rst_n: ack %0d data %h", where, acked, data));
endtask

task automatic pulse_trst_n();
  trst_n = 0;
  #(20.0);
  trst_n = 1;
endtask

// TAP and BIST
task automatic tap_dr(int length, bit [63:0] data_in, output bit [63:0] data_out);
  u_tap.scan_dr(length, data_in, data_out);
endtask

task automatic bist_status(output bit [27:0] status);
  bit [63:0] data;
  u_tap.scan_dr(28, 0, data);
  status = data[27:0];
endtask

task automatic bist_write_start(bit value);
  bit [63:0] ignored;
  u_tap.instruction(u_tap.MBIST_START);
  u_tap.scan_dr(1, {63'd0, value}, ignored);
endtask

// Polls MBIST_STATUS (already in the IR) until done, and returns the status
task automatic bist_wait_done(output bit [27:0] status, input int polls = 12);
  int count = 0;
  do begin
    bist_status(status);
    count++;
  end while (!status[25] && count < polls);
  if (!status[25]) fail($sformatf("BIST never reported done (status %h)", status));
endtask

// TMS bits of a path through the TAP state diagram, first edge first
function automatic bit [63:0] tms_path(string path);
  bit [63:0] bits = 0;
  for (int k = 0; k < path.len(); k++) bits[k] = path[k] == "1";
  return bits;
endfunction
