// Test programs, included in vmu_tb

function automatic vmu_command mirror_load(vmu_command original);
  vmu_command command = make(OP_LOAD, original.mode, original.size, original.base, original.vl, original.stride);
  for (int k = 0; k < 512; k++) command.index[k] = original.index[k];
  return command;
endfunction

task automatic random_traffic(int count, int store_percent, int misalign_percent = 0, bit stay_inside = 1,
                             int flush_percent = 0, int first_page = 0, int pages = -1);
  for (int k = 0; k < count; k++) begin
    if (chance(flush_percent)) flush();
    else issue(random_command(store_percent, misalign_percent, stay_inside, first_page, pages));
  end
endtask

// -------------------------------------------------------------------------
// workload: figures and a sustained mix
task automatic test_workload();
  longint latency;
  longint hit_latency = 0;
  longint miss_latency = 0;
  real bytes_per_cycle;
  real elements_per_cycle;
  realtime peak_from;
  realtime peak_to;
  longint r_beats;
  longint r_first;

  start_up();
  partners_fast();

  // Two hot pages in the line buffer, and one line of every cold page in
  // its own set so that the hot lines stay
  for (int k = 0; k < 16; k++) issue(make(OP_LOAD, MODE_UNIT, 3, window_va(0, 0) + 39'(k * 512), 64));
  for (int page = 2; page < window_pages; page++) load(window_va(page, page * 64));
  quiesce("workload warm-up");

  // Load hit latency on an idle unit
  for (int k = 0; k < 4; k++) begin
    first_beat_cycle = -1;
    watch_beat = 1;
    load(window_va(k % 2, 64 * random_range(0, 63) + 8 * random_range(0, 7)));
    wait_drained("hit latency");
    watch_beat = 0;
    latency = first_beat_cycle - u_seq.accept_cycle;
    if (first_beat_cycle < 0) fail("hit latency: no beat seen");
    if (latency > hit_latency) hit_latency = latency;
    wait_cycles(8);
  end

  // Miss with a TLB hit, command to AR
  for (int k = 0; k < 4; k++) begin
    u_axi.arvalid_cycle = -1;
    load(window_va(2, 64 * (20 + k)));
    wait_drained("miss latency");
    latency = u_axi.arvalid_cycle - u_seq.accept_cycle;
    if (u_axi.arvalid_cycle < 0) fail("miss latency: no AR seen");
    if (latency > miss_latency) miss_latency = latency;
    wait_cycles(8);
  end
  quiesce("latency");

  // Unit-stride hits, 64-byte aligned
  measure_bytes = 0;
  measure_first = -1;
  measure = 1;
  for (int k = 0; k < 32; k++) issue(make(OP_LOAD, MODE_UNIT, 3, window_va(0, 0) + 39'((k % 16) * 512), 64));
  wait_drained("hit bytes");
  measure = 0;
  bytes_per_cycle = real'(measure_bytes) / real'(measure_last - measure_first + 1);

  // Strided hits, one element in every bank each cycle
  measure_bytes = 0;
  measure_first = -1;
  measure = 1;
  for (int k = 0; k < 32; k++) begin
    issue(make(OP_LOAD, MODE_STRIDED, 3, window_va(0, 0) + 39'((k % 8) * 1024), 64, 39'd16));
  end
  wait_drained("hit elements");
  measure = 0;
  elements_per_cycle = real'(measure_bytes) / 8.0 / real'(measure_last - measure_first + 1);

  // Peak: hot unit-stride hits between cold unit-stride misses
  quiesce("throughput");
  u_axi.r_latency_min = 3;
  u_axi.r_latency_max = 5;
  measure_bytes = 0;
  measure_first = -1;
  measure = 1;
  r_beats = u_axi.r_beat_count;
  r_first = cycle;
  for (int k = 0; k < 48; k++) begin
    issue(make(OP_LOAD, MODE_UNIT, 3, window_va(0, 0) + 39'((k % 16) * 512), 64));
    issue(make(OP_LOAD, MODE_UNIT, 3, window_va(2 + (k / 8) % 6, (k % 8) * 512), 64));
  end
  wait_drained("peak");
  measure = 0;
  peak_from = measure_first_ns;
  peak_to = measure_last_ns;
  $display("BENCH peak phase: %0d lane bytes and %0d R beats in %0d cycles", measure_bytes,
           u_axi.r_beat_count - r_beats, measure_last - measure_first + 1);

  $display("FIGURE hit_bytes_per_cycle %0.2f", bytes_per_cycle);
  $display("FIGURE hit_elements_per_cycle %0.2f", elements_per_cycle);
  $display("FIGURE load_hit_latency_cycles %0d", hit_latency);
  $display("FIGURE miss_address_latency_cycles %0d", miss_latency);
  $display("FIGURE peak_from_ns %0.1f", peak_from);
  $display("FIGURE peak_to_ns %0.1f", peak_to);

  // Store stream: the hot lines rewritten in whole slices, counted at W
  quiesce("peak");
  store_bytes = 0;
  store_first = -1;
  store_measure = 1;
  for (int k = 0; k < 32; k++) issue(make(OP_STORE, MODE_UNIT, 3, window_va(0, 0) + 39'((k % 16) * 512), 64));
  quiesce("store stream");
  store_measure = 0;
  $display("BENCH store stream: %0d bytes at W in %0d cycles", store_bytes, store_last - store_first + 1);
  $display("FIGURE store_bytes_per_cycle %0.2f", real'(store_bytes) / real'(store_last - store_first + 1));

  // Sustained mix with random partners
  for (int round = 0; round < 3; round++) begin
    partners_random();
    random_traffic(50, 30);
    wait_drained("workload mix");
  end
  partners_fast();
  quiesce("workload");
  check_counters("workload");
  check_error_register("workload");

endtask

// -------------------------------------------------------------------------
// loads: every mode and size, hits, misses and TLB misses
task automatic test_loads();
  vmu_command command;
  bit [26:0] conflict_vpn [6];

  start_up();
  partners_random();

  // Every mode and size, aligned and not, first missing and then hitting
  for (int size = 0; size < 4; size++) begin
    for (int mode = 0; mode < 3; mode++) begin
      int bytes = 1 << size;
      int vl = random_range(1, 512 / bytes);
      int offset = random_range(0, 4096 - vl * bytes) & ~(bytes - 1);
      bit [38:0] stride = 39'(bytes * random_range(1, 4));
      for (int aligned = 0; aligned < 2; aligned++) begin
        bit [38:0] base = window_va(size, aligned ? (offset & ~63) : offset);
        command = make(OP_LOAD, 2'(mode), 2'(size), base, 10'(vl), stride);
        if (mode == MODE_STRIDED) command.vl = 10'((4096 - (base & 4095)) / (stride * 2) + 1);
        if (command.vl > 512 / bytes) command.vl = 10'(512 / bytes);
        if (command.vl == 0) command.vl = 1;
        if (mode == MODE_INDEXED) begin
          command.base = window_va(size, 0);
          for (int i = 0; i < command.vl; i++) begin
            command.set_index(i, 64'(random_range(0, 4095 - bytes) & ~(bytes - 1)));
          end
        end
        issue(command);
        issue(mirror_load(command));
      end
    end
  end
  wait_drained("loads by mode and size");

  // One vector of every size that fills all 512 bytes
  for (int size = 0; size < 4; size++) begin
    issue(make(OP_LOAD, MODE_UNIT, 2'(size), window_va(4, 64 * random_range(0, 56)), 10'(512 >> size)));
  end
  wait_drained("full vectors");

  // Six pages on one TLB set, more than its four ways
  for (int k = 0; k < 6; k++) begin
    conflict_vpn[k] = window_vpn + 27'(64 * (k + 1));
    map_page(conflict_vpn[k], fresh_ppn());
  end
  for (int round = 0; round < 3; round++) begin
    for (int k = 0; k < 6; k++) begin
      issue(make(OP_LOAD, 2'(random_range(0, 1)), 2'(random_range(0, 3)),
                 {conflict_vpn[k], 12'(64 * random_range(0, 60))}, 10'(random_range(1, 8)), 39'd8));
    end
  end
  wait_drained("TLB conflicts");

  // Random loads over a window larger than the line buffer
  for (int round = 0; round < 4; round++) begin
    partners_random();
    random_traffic(40, 0);
    wait_drained("random loads");
  end
  partners_fast();
  quiesce("loads");
  check_counters("loads");
endtask

// -------------------------------------------------------------------------
// stores: hits and misses, read back, full and partial slices, O3
task automatic test_stores();
  vmu_command command;
  bit [38:0] base;

  start_up();
  partners_random();

  // Every mode and size as misses, then read back
  for (int size = 0; size < 4; size++) begin
    for (int mode = 0; mode < 3; mode++) begin
      do command = random_command(100, 0, 1, 4, 4);
      while (command.mode != mode || command.size != size);
      issue(command);
      issue(mirror_load(command));
    end
  end
  wait_drained("store misses");

  // Store hits: the lines are loaded first
  for (int k = 0; k < 12; k++) begin
    base = window_va(0, 512 * random_range(0, 7));
    issue(make(OP_LOAD, MODE_UNIT, 3, base, 64));
    command = random_command(100, 0, 1, 0, 1);
    issue(command);
    issue(mirror_load(command));
    issue(make(OP_LOAD, MODE_UNIT, 3, base, 64));
  end
  wait_drained("store hits");

  // Full slices, whole lines and single bytes
  for (int k = 0; k < 8; k++) begin
    base = window_va(1, 16 * random_range(0, 255));
    store(base, 3, 2);
    store(window_va(1, 64 * random_range(0, 63)), 2, 16);
    store(base + 39'(random_range(0, 15)), 0, 1);
    load(base, 3, 2);
  end
  wait_drained("slices");

  // O3: byte stores one cycle apart into one slice, then a load of it, with
  // the line cached and then not cached
  partners_fast();
  for (int cached = 1; cached >= 0; cached--) begin
    base = window_va(2 + cached, 16 * random_range(0, 255));
    if (cached) begin
      load(base);
      wait_drained("O3 warm");
    end
    for (int b = 0; b < 16; b++) store(base + 39'(b), 0, 1);
    load(base, 3, 2);
    for (int b = 0; b < 8; b++) store(base + 39'(2 * b), 1, 1);
    load(base, 0, 16);
    for (int b = 0; b < 16; b++) begin
      store(base + 39'(b), 0, 1);
      load(base, 3, 2);
    end
    wait_drained("O3");
  end

  // Indexed stores that hit one address several times: the higher element wins
  for (int k = 0; k < 4; k++) begin
    command = make(OP_STORE, MODE_INDEXED, 2'(k), window_va(5, 64 * random_range(0, 60)), 16);
    for (int i = 0; i < 16; i++) command.set_index(i, 64'((random_range(0, 3)) << k));
    issue(command);
    issue(mirror_load(command));
  end
  wait_drained("indexed duplicates");

  // Stores behind slow write responses fill the merge buffers
  u_axi.b_latency_min = 40;
  u_axi.b_latency_max = 80;
  random_traffic(40, 80, 0, 1, 0, 0, 2);
  wait_drained("slow B");

  // A store behind an undrained store miss to the same slice is looked up
  // and completes while AW is held, in each bank. Four stores fill the write
  // path first, so that the store miss stays in its bank. A load that waits
  // for a store hit to another slice sits between them, so that the later
  // stores are selected from the queue and not straight from the input
  // register.
  partners_fast();
  for (int bank = 0; bank < 4; bank++) begin
    base = window_va(6, 64 * (20 + 2 * bank) + 16 * bank);
    load(base + 39'd64, 3, 2);
    quiesce("before AW held");
    u_axi.aw_ready_percent = 0;
    for (int k = 0; k < 4; k++) store(window_va(6, 64 * (10 + k)), 3, 2);
    wait_drained("write path filled");
    store(base, 3, 1);
    store(base + 39'd64, 3, 1);
    load(base + 39'd64, 3, 2);
    store(base + 39'd8, 3, 1);
    store(base, 2, 1);
    for (int waited = 0; waited < 400 && (u_seq.busy() || outstanding()); waited++) @(posedge clk);
    if (u_seq.busy() || outstanding()) begin
      fail($sformatf("stores behind an undrained store miss to their slice in bank %0d did not complete while AW was held", bank));
    end
    u_axi.aw_ready_percent = 100;
    load(base, 3, 1);
    quiesce("stores behind a held store miss");
  end

  // Load misses to lines whose store misses wait in the write path with AW
  // held, two in the pending-write table and two in the drain queue. Each
  // load must wait for its store's write.
  u_axi.aw_ready_percent = 0;
  for (int k = 0; k < 4; k++) store(window_va(6, 64 * (30 + k)), 3, 2);
  wait_drained("write path held");
  for (int k = 0; k < 4; k++) load(window_va(6, 64 * (30 + k)), 3, 2);
  wait_cycles(100);
  u_axi.aw_ready_percent = 100;
  quiesce("loads behind drained store misses");

  // A fabric that raises each ready only after it has seen the valid
  u_axi.ready_after_valid = 1;
  random_traffic(30, 70, 0, 1, 0, 0, 3);
  quiesce("ready after valid");
  u_axi.ready_after_valid = 0;

  // Random mix
  for (int round = 0; round < 4; round++) begin
    partners_random();
    random_traffic(40, 50);
    wait_drained("random stores");
  end
  partners_fast();
  quiesce("stores");
  check_counters("stores");
endtask

// -------------------------------------------------------------------------
// faults: page faults, O5, misaligned, illegal, SLVERR on R and on B
task automatic test_faults();
  vmu_command command;
  bit [38:0] base;
  bit [33:0] poisoned [2];
  int reads_before;
  bit [26:0] unmapped_vpn;

  start_up();
  partners_random();

  // Pages 0 to 5 normal, 6 read-only, 7 write-only, 8 unmapped, 9 normal
  map_page(window_vpn + 6, fresh_ppn(), 1, 0);
  map_page(window_vpn + 7, fresh_ppn(), 0, 1);
  unmapped_vpn = window_vpn + 8;
  map_page(window_vpn + 9, fresh_ppn());

  // Page faults on loads
  issue(make(OP_LOAD, MODE_UNIT, 3, window_va(6, 4096 - 64), 32));
  issue(make(OP_LOAD, MODE_UNIT, 2, window_va(8, 256), 16));
  issue(make(OP_LOAD, MODE_UNIT, 1, window_va(9, 4096 - 100), 128));
  issue(make(OP_LOAD, MODE_STRIDED, 3, window_va(5, 8), 6, 39'd4096));
  issue(make(OP_LOAD, MODE_UNIT, 0, window_va(7, 0), 16));
  wait_drained("load page faults");

  // Page faults on stores; the elements below the fault still land
  issue(make(OP_STORE, MODE_UNIT, 3, window_va(6, 128), 4));
  issue(make(OP_STORE, MODE_UNIT, 3, window_va(5, 4096 - 40), 16));
  issue(make(OP_STORE, MODE_UNIT, 2, window_va(8, 0), 8));
  issue(make(OP_STORE, MODE_UNIT, 2, window_va(7, 64), 8));
  issue(make(OP_LOAD, MODE_UNIT, 3, window_va(5, 4096 - 64), 8));
  issue(make(OP_LOAD, MODE_UNIT, 3, window_va(6, 128), 4));
  wait_drained("store page faults");

  // O5: the second page hits while the first one's fault is slow to come
  u_mmu.latency_min = 60;
  u_mmu.latency_max = 80;
  for (int k = 0; k < 4; k++) begin
    base = window_va(9, 64 * random_range(0, 62));
    issue(make(OP_LOAD, MODE_UNIT, 3, base, 16));
    wait_drained("O5 warm");
    issue(make(OP_STORE, MODE_UNIT, 3, window_va(8, 4096 - 8 * (k + 1)), 10'(k + 1 + 8)));
    issue(make(OP_STORE, MODE_STRIDED, 3, window_va(7, base & 4095), 3, 39'd4096));
    issue(make(OP_LOAD, MODE_UNIT, 3, base, 16));
    issue(make(OP_LOAD, MODE_UNIT, 3, window_va(9, 0), 8));
    wait_drained("O5");
  end
  partners_random();

  // Misaligned elements in every mode
  for (int size = 1; size < 4; size++) begin
    int bytes = 1 << size;
    for (int op = 0; op < 2; op++) begin
      issue(make(2'(op), MODE_UNIT, 2'(size), window_va(2, 64 + random_range(1, bytes - 1)), 4));
      issue(make(2'(op), MODE_STRIDED, 2'(size), window_va(2, 512), 8, 39'(bytes + 1)));
      command = make(2'(op), MODE_INDEXED, 2'(size), window_va(3, 0), 12);
      for (int i = 0; i < 12; i++) command.set_index(i, 64'(i * 2 * bytes));
      command.set_index(5 + size, 64'(bytes * 3 + 1));
      issue(command);
      issue(mirror_load(command));
    end
  end
  wait_drained("misaligned");

  // Illegal commands, and a flush whose other fields are noise
  issue(make(2'd3, MODE_UNIT, 3, window_va(0, 0), 4));
  issue(make(OP_LOAD, 2'd3, 3, window_va(0, 0), 4));
  issue(make(OP_STORE, 2'd3, 3, window_va(0, 0), 4));
  issue(make(OP_LOAD, MODE_UNIT, 3, window_va(0, 0), 0));
  issue(make(OP_STORE, MODE_UNIT, 2, window_va(0, 0), 0));
  issue(make(OP_LOAD, MODE_UNIT, 3, window_va(0, 0), 65));
  issue(make(OP_STORE, MODE_UNIT, 0, window_va(0, 0), 600));
  issue(make(OP_LOAD, MODE_INDEXED, 2, window_va(0, 0), 129));
  issue(make(OP_FLUSH, 2'd3, 2'd3, 39'h1234, 10'd0, 39'h55));
  issue(make(OP_LOAD, MODE_UNIT, 3, window_va(0, 0), 64));
  wait_drained("illegal");

  // SLVERR on R: the command faults, the line is not installed, and a later
  // read of the same line returns good data
  poisoned[0] = line_of(window_va(4, 64 * 10));
  poisoned[1] = line_of(window_va(4, 64 * 30));
  read_poison[poisoned[0]] = 1;
  read_poison[poisoned[1]] = 1;
  issue(make(OP_LOAD, MODE_UNIT, 3, window_va(4, 64 * 8), 40));
  issue(make(OP_LOAD, MODE_STRIDED, 3, window_va(4, 64 * 27), 6, 39'd64));
  issue(make(OP_LOAD, MODE_UNIT, 0, window_va(4, 64 * 30 + 5), 3));
  issue(make(OP_LOAD, MODE_UNIT, 3, window_va(4, 64 * 10), 1));
  quiesce("SLVERR on R");
  read_poison.delete();
  reads_before = u_axi.line_reads[poisoned[0]];
  issue(make(OP_LOAD, MODE_UNIT, 3, window_va(4, 64 * 10), 8));
  wait_drained("after SLVERR on R");
  if (u_axi.line_reads[poisoned[0]] == reads_before) fail("a line read with SLVERR was installed");

  // A bus error reaches every request queue entry: a poisoned line on a page
  // of its own, loaded whole ten times, one request per bank each time
  begin
    bit [26:0] error_vpn = window_vpn + 27'd20;
    bit [33:0] error_line;
    map_page(error_vpn, fresh_ppn());
    error_line = line_of({error_vpn, 12'h440});
    read_poison[error_line] = 1;
    for (int k = 0; k < 10; k++) begin
      load({error_vpn, 12'h440}, 3, 8);
      wait_drained("SLVERR in every queue entry");
    end
    read_poison.delete(error_line);
  end

  // SLVERR on B: completion unchanged, ERROR and its address kept, RW1C
  partners_fast();
  write_poison[line_of(window_va(1, 64 * 5))] = 1;
  write_poison[line_of(window_va(1, 64 * 9))] = 1;
  check_error_register("before write errors");
  store(window_va(1, 64 * 5), 3, 2);
  quiesce("first write error");
  check_error_register("first write error");
  store(window_va(1, 64 * 9 + 32), 2, 1);
  quiesce("second write error");
  check_error_register("second write error");
  register_write(REG_ERROR, 32'd0);
  check_error_register("ERROR written with 0");
  register_write(REG_ERROR, 32'd1);
  u_axi.write_error = 0;
  check_error_register("WRITE_ERROR cleared");
  register_write(REG_ERROR, 32'd2);
  u_axi.write_overflow = 0;
  check_error_register("OVERFLOW cleared");
  store(window_va(1, 64 * 9 + 32), 3, 2);
  quiesce("write error after clearing");
  check_error_register("write error after clearing");
  register_write(REG_ERROR, 32'd3);
  u_axi.write_error = 0;
  u_axi.write_overflow = 0;
  write_poison.delete();
  check_error_register("ERROR cleared");

  // Random faults of every kind, on a fresh mapping
  flush();
  quiesce("remap for random faults");
  map_page(window_vpn + 3, fresh_ppn(), 1, 0);
  pages.delete(window_vpn + 4);
  read_poison[line_of(window_va(2, 64 * 33))] = 1;
  for (int round = 0; round < 3; round++) begin
    partners_random();
    random_traffic(40, 40, 10, 0, 0, 0, 10);
    wait_drained("random faults");
  end
  partners_fast();
  quiesce("faults");
  check_counters("faults");
endtask

// -------------------------------------------------------------------------
// synonyms: O1 and O4
task automatic test_synonyms();
  bit [26:0] first_vpn;
  bit [26:0] second_vpn;
  bit [26:0] readonly_vpn;
  bit [38:0] distance;
  vmu_command command;

  start_up();
  partners_random();
  first_vpn = window_vpn;
  second_vpn = window_vpn + 200;
  readonly_vpn = window_vpn + 64;
  map_page(second_vpn, pages[first_vpn].ppn);
  map_page(readonly_vpn, pages[first_vpn].ppn, 1, 0);
  distance = {second_vpn - first_vpn, 12'd0};

  // A load through each name
  load({first_vpn, 12'h100}, 3, 8);
  load({second_vpn, 12'h100}, 3, 8);
  load({readonly_vpn, 12'h100}, 3, 8);
  wait_drained("loads through synonyms");

  // A store through one name, a load through the other
  store({first_vpn, 12'h108}, 3, 1);
  load({second_vpn, 12'h100}, 3, 8);
  store({second_vpn, 12'h110}, 2, 3);
  load({first_vpn, 12'h100}, 3, 8);
  load({readonly_vpn, 12'h100}, 3, 8);
  wait_drained("stores through synonyms");

  // O1: line cached under one name, store miss through the other
  load({second_vpn, 12'h400}, 3, 8);
  wait_drained("O1 warm");
  store({first_vpn, 12'h408}, 3, 2);
  load({second_vpn, 12'h400}, 3, 8);
  load({first_vpn, 12'h400}, 3, 8);
  wait_drained("O1 cached");

  // O1: store to a cold line, then a load through the other name
  store({first_vpn, 12'h800}, 0, 64);
  load({second_vpn, 12'h800}, 3, 8);
  store({second_vpn, 12'h840}, 1, 20);
  load({first_vpn, 12'h840}, 3, 8);
  wait_drained("O1 cold");

  // O4: one indexed load through both names to cold lines, both in flight
  for (int size = 2; size < 4; size++) begin
    command = make(OP_LOAD, MODE_INDEXED, 2'(size), {first_vpn, 12'h000}, 16);
    for (int i = 0; i < 16; i++) begin
      bit [63:0] offset = 64'(64 * (40 + 4 * (size - 2) + i / 2) + 16 * (i % 4));
      command.set_index(i, (i % 2) ? offset + 64'(distance) : offset);
    end
    issue(command);
    issue(mirror_load(command));
    command = make(OP_STORE, MODE_INDEXED, 2'(size), {first_vpn, 12'h000}, 16);
    for (int i = 0; i < 16; i++) begin
      bit [63:0] offset = 64'(64 * (40 + 4 * (size - 2) + i / 2) + 16 * (i % 4) + 8 * (size == 2));
      command.set_index(i, (i % 2) ? offset : offset + 64'(distance));
    end
    issue(command);
    issue(mirror_load(command));
  end
  wait_drained("O4");

  // A store through the read-only name faults
  store({readonly_vpn, 12'h100}, 3, 1);
  load({first_vpn, 12'h100}, 3, 8);
  wait_drained("read-only synonym");

  // A store miss through one name to a line resident under the other name
  // in way 1, 2 or 3: the resolve makes it a store hit on that way, and the
  // lines of other pages in the lower ways keep their data. It runs in sets
  // below and above 32.
  partners_fast();
  for (int round = 0; round < 6; round++) begin
    int others = 1 + round % 3;
    bit [11:0] offset = 12'(64 * ((round < 3 ? 20 : 55) + others));
    for (int page = 3; page < 3 + others; page++) load(window_va(page, offset), 3, 8);
    wait_drained("lower ways");
    load({second_vpn, offset}, 3, 8);
    wait_drained("synonym in an upper way");
    store({first_vpn, offset + 12'h8}, 3, 4);
    load({second_vpn, offset}, 3, 8);
    for (int page = 3; page < 3 + others; page++) load(window_va(page, offset), 3, 8);
    quiesce("store resolved on an upper way");
  end

  // A store resolved as a hit on way 3 and a store hit on way 3 in every
  // request queue entry. A round puts five requests into each bank, so nine
  // rounds move each of them through all nine entries, and the request
  // before each store left another way in its entry.
  flush();
  for (int page = 3; page < 6; page++) begin
    load(window_va(page, 64 * 61), 3, 8);
    wait_drained("ways 0 to 2");
  end
  load({second_vpn, 12'(64 * 61)}, 3, 8);
  wait_drained("way 3");
  for (int round = 0; round < 9; round++) begin
    load(window_va(3, 64 * 61), 3, 8);
    store({first_vpn, 12'(64 * 61)}, 3, 8);
    load(window_va(4, 64 * 61), 3, 8);
    store({first_vpn, 12'(64 * 61)}, 2, 16);
    load({second_vpn, 12'(64 * 61)}, 3, 8);
  end
  quiesce("stores on way 3 in every queue entry");

  // O4 with the fabric holding R until both synonym misses are in the miss
  // queue: the second miss of each line follows the first, so each line is
  // read once. The second line answers with an error, which the follower
  // also takes from the line register.
  begin
    bit [33:0] good_line = line_of({first_vpn, 12'hD00});
    bit [33:0] bad_line = line_of({first_vpn, 12'hD40});
    int good_reads = reads_of(good_line);
    int bad_reads = reads_of(bad_line);
    read_poison[bad_line] = 1;
    u_axi.hold_r = 1;
    command = make(OP_LOAD, MODE_INDEXED, 3, {first_vpn, 12'h000}, 4);
    command.set_index(0, 64'hD00);
    command.set_index(1, 64'(distance) + 64'hD10);
    command.set_index(2, 64'hD60);
    command.set_index(3, 64'(distance) + 64'hD70);
    issue(command);
    wait_cycles(60);
    u_axi.hold_r = 0;
    wait_drained("synonym misses");
    if (reads_of(good_line) != good_reads + 1 || reads_of(bad_line) != bad_reads + 1) begin
      fail($sformatf("synonym misses read the good line %0d times and the failing line %0d times, expected once each",
                     reads_of(good_line) - good_reads, reads_of(bad_line) - bad_reads));
    end
    read_poison.delete(bad_line);
  end

  // Synonym followers at chosen miss queue entries, with R held. Every
  // element goes to bank 0, so the misses take the entries in element order,
  // and each later load is offered once the misses before it have decided to
  // read. Three cold lines take entries 0 to 2 and the failing line's read
  // entry 3. A good line is read in entry 4 and followed through the other
  // name in entry 5, and entry 6 follows entry 3. Each line is read once.
  begin
    bit [33:0] lines [5];
    int reads_before [5];
    quiesce("before entry followers");
    for (int k = 0; k < 5; k++) begin
      lines[k] = line_of({first_vpn, 12'(12'h200 + 64 * k)});
      reads_before[k] = reads_of(lines[k]);
    end
    read_poison[lines[3]] = 1;
    u_axi.hold_r = 1;
    command = make(OP_LOAD, MODE_INDEXED, 3, {first_vpn, 12'h000}, 4);
    for (int i = 0; i < 4; i++) command.set_index(i, 64'(12'h200 + 64 * i));
    issue(command);
    wait_cycles(40);
    load({first_vpn, 12'h300}, 3, 1);
    wait_cycles(30);
    command = make(OP_LOAD, MODE_INDEXED, 3, {first_vpn, 12'h000}, 2);
    command.set_index(0, 64'(distance) + 64'h300);
    command.set_index(1, 64'(distance) + 64'h2C0);
    issue(command);
    wait_cycles(40);
    u_axi.hold_r = 0;
    wait_drained("entry followers");
    for (int k = 0; k < 5; k++) begin
      if (reads_of(lines[k]) != reads_before[k] + 1) begin
        fail($sformatf("line %0d of the entry followers was read %0d times, expected once", k,
                       reads_of(lines[k]) - reads_before[k]));
      end
    end
    read_poison.delete(lines[3]);
  end

  // Random traffic on page 0 under all three names
  for (int round = 0; round < 3; round++) begin
    partners_random();
    for (int k = 0; k < 40; k++) begin
      command = random_command(40, 0, 1, 0, 1);
      case (random_range(0, 2))
        0: command.base = {second_vpn, command.base[11:0]};
        1: command.base = {readonly_vpn, command.base[11:0]};
        default: ;
      endcase
      if (command.mode == MODE_STRIDED) command.stride = command.stride & 39'hFFF;
      issue(command);
    end
    wait_drained("random synonyms");
  end
  partners_fast();
  quiesce("synonyms");
  check_counters("synonyms");
endtask

// One round of a refill into set 41 with three of its lines held by store
// hits while AW is held, so that the refill can only take the fourth line's
// way. With delay below 0 the fresh line is loaded a second time after its
// refill and must not be read again. Otherwise the fourth line is loaded delay
// cycles after the fresh one, with no older lookup pending in its banks, so
// that its lookup falls near the hold of its own set. Set 41 has set bit 3
// set.
task automatic protected_ways_round(int open, int store_bank, int delay, int fillers);
  bit [11:0] offset = 12'(64 * 41);
  bit [33:0] fresh_line = line_of(window_va(4, offset));
  int reads_before;

  flush();
  issue(make(OP_LOAD, MODE_STRIDED, 3, window_va(0, offset), 4, 39'd4096));
  wait_drained("protected ways warm");
  reads_before = reads_of(fresh_line);

  // Store misses fill the write path and the merge buffer of the store
  // hits' bank, so that the store hits wait in their request queue
  u_axi.aw_ready_percent = 0;
  for (int k = 0; k < 2; k++) store(window_va(7, 64 * (20 + k)), 3, 8);
  for (int k = 0; k < fillers; k++) store(window_va(7, 64 * (22 + k) + 16 * store_bank), 3, 2);
  for (int page = 0; page < 4; page++) begin
    if (page != open) store(window_va(page, offset + 16 * store_bank), 3, 1);
  end
  wait_cycles(40);

  load(window_va(4, offset), 3, 8);
  if (delay >= 0) begin
    wait_cycles(delay);
    load(window_va(open, offset), 3, 8);
  end else begin
    wait_cycles(60);
    load(window_va(4, offset + 32), 3, 2);
  end
  wait_cycles(60);
  u_axi.aw_ready_percent = 100;
  wait_drained("protected ways");
  if (delay < 0 && reads_of(fresh_line) != reads_before + 1) begin
    fail($sformatf("refill of set 41 with line %0d unprotected read the fabric %0d times, expected once",
                   open, reads_of(fresh_line) - reads_before));
  end
endtask

// -------------------------------------------------------------------------
// order: O2, L1 and the pipeline cases
task automatic test_order();
  longint latency;
  longint same_latency = 0;
  longint other_latency = -1;
  int stream_page = 2;
  longint accepted;
  longint bank_latency [2];
  bit [38:0] line_a;
  bit [38:0] line_b;
  bit [38:0] line_c;
  int reads_before;
  longint writes;
  vmu_command command;

  start_up();
  partners_fast();

  // O2: load A misses, store A misses and drains, load A, then the refill
  for (int k = 0; k < 3; k++) begin
    line_a = window_va(1, 64 * (10 + k) + 16 * k);
    reads_before = reads_of(line_of(line_a));
    u_axi.hold_r = 1;
    load(line_a, 3, 2);
    wait_read_of(line_of(line_a), reads_before);
    writes = u_axi.write_count;
    store(line_a, 3, 1);
    for (int waited = 0; waited < 300 && u_axi.write_count == writes; waited++) @(posedge clk);
    wait_cycles(20);
    load(line_a, 3, 2);
    wait_cycles(10 * k);
    u_axi.hold_r = 0;
    wait_drained("O2");
    load(line_a, 3, 2);
    wait_drained("O2 after");
  end

  // L1: indexed loads to more lines than the miss queue holds
  u_axi.r_latency_min = 60;
  u_axi.r_latency_max = 90;
  for (int size = 2; size < 4; size++) begin
    command = make(OP_LOAD, MODE_INDEXED, 2'(size), window_va(2, 0), 10'(32));
    for (int i = 0; i < 32; i++) command.set_index(i, 64'(4096 * (i % 3) + 64 * (i + 32 * (size - 2)) + 16 * (i % 4)));
    issue(command);
  end
  for (int k = 0; k < 12; k++) load(window_va(5, 64 * (k * 4) + 16), 3, 1);
  wait_drained("L1");
  partners_fast();

  // A load behind an older store to the same bytes of an uncached line,
  // the store waiting behind a load miss in the same bank
  for (int k = 0; k < 3; k++) begin
    line_a = window_va(6, 64 * (k + 1) + 32);
    line_b = window_va(6, 64 * (k + 20) + 32);
    u_axi.hold_r = 1;
    load(line_a, 3, 2);
    store(line_b, 3, 2);
    load(line_b, 3, 2);
    store(line_b + 39'd4, 0, 3);
    load(line_b, 2, 4);
    wait_cycles(60);
    u_axi.hold_r = 0;
    wait_drained("store behind a load miss");
  end

  // Store hits to all four ways of one set behind a load miss to a fifth
  // line of that set
  flush();
  for (int page = 0; page < 4; page++) load(window_va(page, 64 * 17 + 16), 3, 2);
  wait_drained("four ways");
  u_axi.hold_r = 1;
  u_axi.hold_b = 1;
  load(window_va(4, 64 * 17 + 16), 3, 2);
  issue(make(OP_STORE, MODE_STRIDED, 3, window_va(0, 64 * 17 + 16), 4, 39'd4096));
  issue(make(OP_STORE, MODE_STRIDED, 2, window_va(0, 64 * 17 + 20), 4, 39'd4096));
  wait_cycles(80);
  u_axi.hold_r = 0;
  wait_cycles(80);
  u_axi.hold_b = 0;
  for (int page = 0; page < 5; page++) load(window_va(page, 64 * 17 + 16), 3, 2);
  wait_drained("four ways behind a miss");

  // A synonym load while a refill of another line of that set is in flight
  map_page(window_vpn + 300, pages[window_vpn + 1].ppn);
  load(window_va(1, 64 * 40), 3, 8);
  wait_drained("synonym warm");
  u_axi.hold_r = 1;
  load(window_va(3, 64 * 40 + 16), 3, 1);
  wait_cycles(20);
  load({window_vpn + 27'd300, 12'(64 * 40)}, 3, 8);
  store({window_vpn + 27'd300, 12'(64 * 40 + 8)}, 3, 1);
  load(window_va(1, 64 * 40), 3, 8);
  wait_cycles(40);
  u_axi.hold_r = 0;
  wait_drained("synonym beside a refill");

  // A second miss to a line that merges at every distance from the refill
  u_axi.r_latency_min = 0;
  u_axi.r_latency_max = 0;
  for (int distance = 0; distance < 16; distance++) begin
    line_c = window_va(7, 64 * (distance * 3 + 1));
    reads_before = reads_of(line_of(line_c));
    u_axi.hold_r = 1;
    load(line_c, 3, 1);
    wait_read_of(line_of(line_c), reads_before);
    wait_cycles(4);
    load(line_c + 39'(16 * (distance % 4)), 3, 2);
    wait_cycles(distance);
    u_axi.hold_r = 0;
    wait_drained("merge before a refill");
  end

  // A refill into a full set in which no way is protected is installed, so
  // a second load of its line reads nothing from the fabric
  u_axi.r_latency_min = 4;
  u_axi.r_latency_max = 6;
  flush();
  for (int page = 0; page < 4; page++) load(window_va(page, 64 * 50), 3, 8);
  wait_drained("full set");
  load(window_va(4, 64 * 50), 3, 8);
  wait_drained("fifth line");
  reads_before = reads_of(line_of(window_va(4, 64 * 50)));
  load(window_va(4, 64 * 50 + 16), 3, 4);
  wait_drained("fifth line again");
  if (reads_of(line_of(window_va(4, 64 * 50))) != reads_before) fail("a refill into a full set with no protected way was not installed");

  // Store hits held in the merge buffer of bank 3 keep their way while
  // refills of their set replace the other ways. With AW held, the first
  // stores fill the write path and the drain register, and the store hit to
  // set 52 waits in a merge slot between stores to set 53. Seven stores a
  // round move it on by one of the three slots.
  for (int round = 0; round < 3; round++) begin
    flush();
    for (int page = 0; page < 4; page++) load(window_va(page, 64 * 52), 3, 8);
    load(window_va(0, 64 * 53 + 48), 3, 2);
    quiesce("merge slots warm");
    u_axi.aw_ready_percent = 0;
    for (int k = 0; k < 7; k++) begin
      if (k == 5) store(window_va(0, 64 * 52 + 48), 3, 1);
      else store(window_va(0, 64 * 53 + 48 + 8 * (k % 2)), 3, 1);
    end
    wait_drained("merge slots filled");
    for (int page = 4; page < 8; page++) load(window_va(page, 64 * 52), 3, 1);
    wait_drained("refills beside the merge slots");
    u_axi.aw_ready_percent = 100;
    for (int page = 0; page < 8; page++) load(window_va(page, 64 * 52 + 48), 3, 2);
    quiesce("merge slots");
  end

  // Store drains keep the physical tag port while load misses are checked
  // again every cycle because the fabric holds AR. A store hit waits behind
  // four store misses with AW held, then AW is let go while AR stays held.
  flush();
  load(window_va(1, 64 * 55 + 16), 3, 2);
  for (int page = 2; page < 4; page++) load(window_va(page, 0), 3, 1);
  quiesce("drains beside checks warm");
  writes = u_axi.write_count;
  u_axi.aw_ready_percent = 0;
  for (int k = 0; k < 4; k++) store(window_va(5, 64 * (56 + k)), 3, 2);
  store(window_va(1, 64 * 55 + 16), 3, 2);
  wait_drained("drains held");
  u_axi.ar_ready_percent = 0;
  command = make(OP_LOAD, MODE_INDEXED, 3, window_va(2, 0), 10'(8));
  for (int i = 0; i < 8; i++) command.set_index(i, 64'(4096 * (i % 2) + 64 * (i + 1) + 16 * (i % 4)));
  issue(command);
  wait_cycles(100);
  u_axi.aw_ready_percent = 100;
  for (int waited = 0; waited < 300 && u_axi.write_count - writes < 5; waited++) @(posedge clk);
  if (u_axi.write_count - writes < 5) begin
    fail($sformatf("%0d of 5 store writes reached the fabric while AR was held", u_axi.write_count - writes));
  end
  u_axi.ar_ready_percent = 100;
  wait_drained("drains beside checks");
  quiesce("drains beside checks");

  // A refill into a set whose other three lines are protected takes the
  // fourth line's way, for each of the four lines, and a load of the fourth
  // line around the refill's hold reads its own data. In the first nine
  // rounds bank 1 takes 13 requests a round, so its store hits pass through
  // every request queue entry, and it takes more fillers than its merge
  // buffer and the write path hold, so that the store hits wait in the queue.
  // Four more rounds leave way 3 open and put the store hits in each bank in
  // turn.
  u_axi.r_latency_min = 4;
  u_axi.r_latency_max = 4;
  for (int round = 0; round < 9; round++) protected_ways_round(round % 4, 1, -1, 7);
  for (int round = 0; round < 4; round++) protected_ways_round(3, round, -1, 7);
  for (int delay = 0; delay < 32; delay++) protected_ways_round(delay % 4, (delay / 4) % 4, delay, 3);

  // A refill write of bank 0 that waits behind a load hit read and then a
  // merge write-back while the next refill arrives. A load miss in bank 1
  // holds a store hit in bank 0 until R is let go, six load misses in bank 2
  // stream their refills behind it, and a load hit in bank 0 offered during
  // the hold of its own set is looked up as soon as that refill is written.
  // The sweep moves that set along the stream, the length of the first load,
  // the offer time and, with gaps in R, the phase of the stream, so that the
  // store commits in the cycle of the load's lookup. The stream moves to
  // another page every round, because the data macro keeps its contents over
  // a flush: a refill slice written to the wrong place would otherwise leave
  // the same line's data from an earlier round behind.
  u_axi.r_latency_min = 2;
  u_axi.r_latency_max = 2;
  for (int target = 0; target < 4; target++) begin
    for (int slices = 1; slices < 3; slices++) begin
      for (int delay = 0; delay < 12; delay++) begin
        stream_page = 2 + (stream_page - 1) % 6;
        u_axi.r_gap_percent = (delay % 3 == 0) ? 0 : 30;
        flush();
        load(window_va(0, 64 * (20 + target)), 3, 1);
        load(window_va(0, 64 * 12), 3, 1);
        wait_drained("refill queue warm");
        u_axi.hold_r = 1;
        load(window_va(1, 64 * 10 + 16), 3, 10'(2 * slices));
        store(window_va(0, 64 * 12), 3, 1);
        issue(make(OP_LOAD, MODE_STRIDED, 3, window_va(stream_page, 64 * 20 + 32), 6, 39'd64));
        wait_cycles(80);
        u_axi.hold_r = 0;
        wait_cycles(delay);
        load(window_va(0, 64 * (20 + target)), 3, 1);
        wait_drained("refill queue");
        for (int line = 0; line < 6; line++) load(window_va(stream_page, 64 * (20 + line)), 3, 8);
        load(window_va(0, 64 * 12), 3, 1);
        wait_drained("refill queue read back");
      end
    end
  end
  u_axi.r_gap_percent = 0;
  partners_fast();

  // A load hit right behind a store hit in its bank, to another set: a load
  // waits only for stores to its own slice, so its first beat comes as soon
  // as after a store to another bank. Each of the first nine rounds takes
  // four entries of bank 1's queue, so the store sits in every entry once.
  for (int k = 0; k < 18; k++) begin
    line_b = window_va(4, 64 * (20 + k) + 16);
    line_c = window_va(0, 64 * (40 + k) + (k < 9 ? 16 : 32));
    load(line_b, 3, 1);
    load(line_c, 3, 1);
    wait_drained("load behind a store warm");
    store(line_b, 3, 1);
    first_beat_cycle = -1;
    watch_beat = 1;
    load(line_c, 3, 1);
    wait_drained("load behind a store");
    watch_beat = 0;
    latency = first_beat_cycle - u_seq.accept_cycle;
    $display("BENCH load behind a store %0d (%s bank): first beat %0d cycles after the command", k,
             k < 9 ? "same" : "other", latency);
    if (first_beat_cycle < 0) fail("load behind a store: no beat seen");
    if (k < 9 && latency > same_latency) same_latency = latency;
    if (k >= 9 && (other_latency < 0 || latency < other_latency)) other_latency = latency;
  end
  if (same_latency > other_latency)
    fail($sformatf("a load behind a store to another set of its bank took %0d cycles, %0d behind one to another bank",
                   same_latency, other_latency));

  // A load behind a store hit to its own slice and a store miss to another
  // set, with the store miss waiting for a slow translation. The load looks
  // up once the store hit has merged and comes right behind the store miss,
  // so it must come as soon as with the store miss in another bank. Each of
  // the first nine rounds takes four entries of bank 1's queue, so the store
  // miss sits in every entry once.
  same_latency = 0;
  other_latency = -1;
  u_mmu.latency_min = 40;
  u_mmu.latency_max = 40;
  u_axi.b_latency_min = 4;
  u_axi.b_latency_max = 4;
  for (int k = 0; k < 18; k++) begin
    line_a = window_va(0, 64 * 30 + 16);
    line_b = window_va(3, 64 * 33 + (k < 9 ? 16 : 32));
    flush();
    load(line_a, 3, 1);
    wait_drained("load behind a store miss warm");
    store(line_a, 3, 1);
    store(line_b, 3, 1);
    first_beat_cycle = -1;
    watch_beat = 1;
    load(line_a, 3, 1);
    wait_drained("load behind a store miss");
    watch_beat = 0;
    latency = first_beat_cycle - u_seq.accept_cycle;
    $display("BENCH load behind a store miss %0d (%s bank): first beat %0d cycles after the command", k,
             k < 9 ? "same" : "other", latency);
    if (first_beat_cycle < 0) fail("load behind a store miss: no beat seen");
    if (k < 9 && latency > same_latency) same_latency = latency;
    if (k >= 9 && (other_latency < 0 || latency < other_latency)) other_latency = latency;
  end
  if (same_latency > other_latency)
    fail($sformatf("a load behind a store miss to another set of its bank took %0d cycles, %0d behind one in another bank",
                   same_latency, other_latency));
  partners_fast();

  // A load through a synonym of a resident line is retagged after its
  // translation and looked up again, while the refill of a line of another
  // set follows at sixteen distances. The banks are identical, so the same
  // rounds in bank 1 and in bank 2 take the same number of cycles.
  map_page(window_vpn + 320, pages[window_vpn + 5].ppn);
  u_axi.r_latency_min = 2;
  u_axi.r_latency_max = 2;
  for (int distance = 0; distance < 16; distance++) begin
    for (int bank = 1; bank < 3; bank++) begin
      flush();
      load(window_va(5, 64 * 44 + 16 * bank), 3, 1);
      load(window_va(6, 64 * 46 + 16 * bank), 3, 1);
      wait_drained("retag beside a refill warm");
      first_beat_cycle = -1;
      watch_beat = 1;
      load({window_vpn + 27'd320, 12'(64 * 44 + 16 * bank)}, 3, 1);
      wait_accepted();
      accepted = u_seq.accept_cycle;
      wait_cycles(distance);
      load(window_va(6, 64 * 50 + 16 * bank), 3, 1);
      wait_drained("retag beside a refill");
      watch_beat = 0;
      if (first_beat_cycle < 0) fail("retag beside a refill: no beat seen");
      bank_latency[bank - 1] = first_beat_cycle - accepted;
    end
    $display("BENCH retag beside a refill at %0d: first beat %0d cycles after the command in bank 1, %0d in bank 2",
             distance, bank_latency[0], bank_latency[1]);
    if (bank_latency[0] != bank_latency[1])
      fail($sformatf("a retagged load with a refill %0d cycles behind took %0d cycles in bank 1 and %0d in bank 2",
                     distance, bank_latency[0], bank_latency[1]));
  end
  partners_fast();

  // A load in bank 1 waits for a store hit to its slice, which commits once
  // a load miss has its refill. A store miss in bank 2 follows the load, and
  // the MMU's latency moves its store resolve along the load's lookup. A
  // store resolve writes nothing in the banks, so the load's beat comes at
  // the same cycle at every latency.
  u_axi.r_latency_min = 10;
  u_axi.r_latency_max = 10;
  for (int delay = 0; delay < 12; delay++) begin
    u_mmu.latency_min = delay;
    u_mmu.latency_max = delay;
    flush();
    load(window_va(0, 64 * 30 + 16), 3, 1);
    load(window_va(2, 64 * 20), 3, 1);
    wait_drained("load beside a store resolve warm");
    measure_last = -1;
    measure = 1;
    load(window_va(2, 64 * 12), 3, 1);
    store(window_va(0, 64 * 30 + 16), 3, 1);
    load(window_va(0, 64 * 30 + 16), 3, 1);
    wait_accepted();
    accepted = u_seq.accept_cycle;
    store(window_va(3, 64 * 40 + 32), 3, 1);
    wait_drained("load beside a store resolve");
    measure = 0;
    $display("BENCH load beside a store resolve, MMU latency %0d: beat %0d cycles after the command",
             delay, measure_last - accepted);
    if (delay == 0) latency = measure_last - accepted;
    if (measure_last - accepted != latency)
      fail($sformatf("a load beside a store resolve with an MMU latency of %0d took %0d cycles, %0d with 0",
                     delay, measure_last - accepted, latency));
  end
  partners_fast();

  // Everything at once, with gaps in the read data
  for (int round = 0; round < 3; round++) begin
    partners_random();
    u_axi.r_gap_percent = 50;
    random_traffic(40, 40, 0, 1, 0, 0, 8);
    wait_drained("random order");
  end
  partners_fast();
  quiesce("order");
  check_counters("order");
endtask

// -------------------------------------------------------------------------
// flush
task automatic test_flush();
  int requests_before [8];
  vmu_command command;

  start_up();
  partners_random();

  // A flush waits for every write response
  flush_checks = 1;
  random_traffic(30, 60, 0, 1, 0, 0, 4);
  flush();
  wait_drained("flush after stores");
  u_axi.hold_b = 1;
  for (int k = 0; k < 6; k++) store(window_va(k % 4, 64 * random_range(0, 63)), 3, 2);
  flush();
  wait_cycles(300);
  if (expected_done.size() == 0 || expected_done[expected_done.size() - 1].op != OP_FLUSH) begin
    fail("flush completed while write responses were held");
  end
  u_axi.hold_b = 0;
  wait_drained("flush with held B");

  // Lines and TLB are cleared: new memory under the same mapping
  for (int page = 0; page < 4; page++) issue(make(OP_LOAD, MODE_UNIT, 3, window_va(page, 0), 64));
  quiesce("before flush");
  flush();
  quiesce("flush");
  for (int page = 0; page < 4; page++) begin
    for (int line = 0; line < 8; line++) rewrite_line(line_of(window_va(page, 64 * line)));
    requests_before[page] = u_mmu.vpn_requests.exists(window_vpn + 27'(page)) ? u_mmu.vpn_requests[window_vpn + 27'(page)] : 0;
  end
  for (int page = 0; page < 4; page++) issue(make(OP_LOAD, MODE_UNIT, 3, window_va(page, 0), 64));
  wait_drained("after flush");
  for (int page = 0; page < 4; page++) begin
    if (u_mmu.vpn_requests[window_vpn + 27'(page)] == requests_before[page]) begin
      fail($sformatf("no MMU request for page %0d after a flush", page));
    end
  end

  // A flush clears every set in every bank: a whole line of page 4 in each
  // of the 64 sets, then new memory under all of them
  for (int part = 0; part < 8; part++) issue(make(OP_LOAD, MODE_UNIT, 3, window_va(4, 512 * part), 64));
  quiesce("every set before flush");
  flush();
  quiesce("every set flush");
  for (int line = 0; line < 64; line++) rewrite_line(line_of(window_va(4, 64 * line)));
  for (int part = 0; part < 8; part++) issue(make(OP_LOAD, MODE_UNIT, 3, window_va(4, 512 * part), 64));
  wait_drained("every set after flush");

  // And a new mapping
  flush();
  quiesce("second flush");
  for (int page = 0; page < 4; page++) map_page(window_vpn + 27'(page), fresh_ppn());
  for (int page = 0; page < 4; page++) issue(make(OP_LOAD, MODE_UNIT, 3, window_va(page, 0), 64));
  wait_drained("after remap");
  flush_checks = 0;

  // Flushes inside random traffic
  for (int round = 0; round < 3; round++) begin
    partners_random();
    random_traffic(50, 40, 0, 1, 8);
    wait_drained("random flushes");
  end
  partners_fast();
  quiesce("flush");
  check_counters("flush");
endtask

// -------------------------------------------------------------------------
// regs: every register, counters, RW1C and undefined addresses
task automatic test_regs();
  bit [31:0] data;
  longint requests = 0;
  longint misses = 0;
  vmu_command command;

  start_up();
  partners_fast();

  // Identity and reset values
  register_expect(REG_ID, '1, ID_VALUE, "ID");
  for (int low = 1; low < 4; low++) register_expect(8'(low), '1, ID_VALUE, "ID with address bits 1:0 set");
  register_expect(REG_CONTROL, 32'h3, 32'h1, "CONTROL after reset");
  register_expect(REG_STATUS, 32'h3, 32'h1, "STATUS idle");
  register_expect(REG_ERROR, 32'h3, 32'h0, "ERROR after reset");
  register_expect(REG_COMMANDS, '1, 0, "COMMANDS after reset");
  register_expect(REG_REQUESTS, '1, 0, "REQUESTS after reset");
  register_expect(REG_MISSES, '1, 0, "MISSES after reset");
  register_expect(REG_TLB_MISSES, '1, 0, "TLB_MISSES after reset");

  // Read-only registers ignore writes
  register_write(REG_ID, 32'h0);
  register_write(REG_STATUS, 32'hFFFF_FFFF);
  register_write(REG_COMMANDS, 32'h1234);
  register_write(REG_REQUESTS, 32'h1234);
  register_write(REG_MISSES, 32'h1234);
  register_write(REG_TLB_MISSES, 32'h1234);
  register_write(REG_ERROR_ADDR_LO, 32'h1234);
  register_write(REG_ERROR_ADDR_HI, 32'h12);
  register_expect(REG_ID, '1, ID_VALUE, "ID after a write");
  register_expect(REG_STATUS, 32'h3, 32'h1, "STATUS after a write");
  register_expect(REG_ERROR_ADDR_LO, '1, 0, "ERROR_ADDR_LO after a write");
  register_expect(REG_ERROR_ADDR_HI, 32'hFF, 0, "ERROR_ADDR_HI after a write");
  check_counters("after writes to counters");
  register_expect(REG_REQUESTS, '1, 0, "REQUESTS after a write");
  register_expect(REG_MISSES, '1, 0, "MISSES after a write");

  // Counters on directed commands: one TLB miss and one line miss, then
  // misses that hit the TLB, then hits counted in slices or elements
  load(window_va(0, 0));
  requests += 1;
  misses += 1;
  for (int line = 1; line < 5; line++) begin
    load(window_va(0, 64 * line + 8));
    wait_drained("counted misses");
    requests += 1;
    misses += 1;
  end
  issue(make(OP_LOAD, MODE_UNIT, 3, window_va(0, 64), 8));
  requests += 4;
  issue(make(OP_LOAD, MODE_UNIT, 3, window_va(0, 128), 8));
  requests += 4;
  issue(make(OP_LOAD, MODE_STRIDED, 3, window_va(0, 192), 4, 39'd16));
  requests += 4;
  command = make(OP_LOAD, MODE_INDEXED, 2, window_va(0, 256), 4);
  for (int i = 0; i < 4; i++) command.set_index(i, 64'(16 * (3 - i) + 4));
  issue(command);
  requests += 4;
  quiesce("directed counters");
  check_counters("directed counters");
  register_expect(REG_REQUESTS, '1, 32'(requests), "REQUESTS after directed loads");
  register_expect(REG_MISSES, '1, 32'(misses), "MISSES after directed loads");

  // COUNT_ENABLE off freezes every counter
  set_count_enable(0);
  register_expect(REG_CONTROL, 32'h3, 32'h0, "CONTROL with counting off");
  random_traffic(10, 30);
  load(window_va(3, 0));
  quiesce("counting off");
  check_counters("counting off");
  register_expect(REG_REQUESTS, '1, 32'(requests), "REQUESTS with counting off");
  register_expect(REG_MISSES, '1, 32'(misses), "MISSES with counting off");
  set_count_enable(1);
  random_traffic(10, 30);
  quiesce("counting on");
  check_counters("counting on");

  // COUNT_CLEAR clears all four and reads 0
  clear_counters();
  register_expect(REG_CONTROL, 32'h3, 32'h1, "CONTROL after COUNT_CLEAR");
  check_counters("after COUNT_CLEAR");
  register_expect(REG_REQUESTS, '1, 0, "REQUESTS after COUNT_CLEAR");
  register_expect(REG_MISSES, '1, 0, "MISSES after COUNT_CLEAR");

  // STATUS.IDLE is 0 with a miss waiting for the MMU, and with a write
  // waiting for B after its command completed
  map_page(window_vpn + 40, fresh_ppn());
  u_mmu.hold = 1;
  load(window_va(40, 64 * 3));
  wait_cycles(30);
  register_expect(REG_STATUS, 32'h3, 32'h0, "STATUS with a translation outstanding");
  u_mmu.hold = 0;
  wait_drained("MMU held");
  u_axi.hold_b = 1;
  store(window_va(5, 64 * 3), 3, 1);
  for (int waited = 0; waited < 400 && u_axi.responses.size() == 0; waited++) @(posedge clk);
  wait_cycles(20);
  register_expect(REG_STATUS, 32'h3, 32'h0, "STATUS with a write waiting for B");
  u_axi.hold_b = 0;
  quiesce("B released");

  // ERROR is RW1C, and ERROR_ADDR keeps the first error
  write_poison[line_of(window_va(6, 0))] = 1;
  store(window_va(6, 0), 3, 2);
  store(window_va(6, 32), 3, 2);
  quiesce("write errors");
  check_error_register("write errors");
  register_write(REG_ERROR, 32'h0);
  check_error_register("ERROR written with 0");
  register_write(REG_ERROR, 32'h2);
  u_axi.write_overflow = 0;
  check_error_register("OVERFLOW cleared alone");
  register_write(REG_ERROR, 32'h1);
  u_axi.write_error = 0;
  check_error_register("WRITE_ERROR cleared");
  write_poison.delete();

  // Undefined addresses read 0 and ignore writes
  for (int address = 8'h18; address < 256; address += 4) begin
    if (address >= 8'h20 && address < 8'h30) continue;
    register_write(8'(address), random32());
    register_expect(8'(address), '1, 0, $sformatf("undefined address %h", address));
  end
  register_expect(REG_ID, '1, ID_VALUE, "ID after undefined writes");
  register_expect(REG_CONTROL, 32'h3, 32'h1, "CONTROL after undefined writes");
  register_expect(REG_ERROR, 32'h3, 32'h0, "ERROR after undefined writes");
  check_counters("after undefined writes");

  quiesce("regs");
endtask

// -------------------------------------------------------------------------
// bist: TAP instructions, the run and its figure, L3, and resets in a run
bit ready_watch = 0;
always @(posedge clk) if (ready_watch && cmd_ready) fail("cmd_ready high during a BIST run");

task automatic bist_run_checked(string what, bit [24:0] expected_pass, output longint cycles);
  bit [27:0] status;
  longint start;

  bist_write_start(0);
  u_tap.mark = 1;
  bist_write_start(1);
  start = cycle;
  fork
    begin
      u_tap.instruction(u_tap.MBIST_STATUS);
      repeat (118) u_tap.move(0);
    end
    begin
      wait_cycles(40);
      ready_watch = 1;
      wait_cycles(1000);
      ready_watch = 0;
      register_expect(REG_STATUS, 32'h3, 32'h2, {what, ": STATUS during BIST"});
    end
  join
  bist_wait_done(status);
  cycles = cycle - u_tap.mark_cycle;
  if (status[24:0] != expected_pass || status[27:25] != 3'b001) begin
    fail($sformatf("%s: MBIST_STATUS %h, expected pass %h with only done set", what, status, expected_pass));
  end
endtask

task automatic refused_start(string phase);
  bit [27:0] status;
  bist_write_start(0);
  bist_write_start(1);
  u_tap.instruction(u_tap.MBIST_STATUS);
  bist_status(status);
  if (!status[26] || status[27]) fail($sformatf("BIST start %s: status %h, expected refused and not running", phase, status));
endtask

task automatic test_bist();
  bit [63:0] data;
  bit [3:0] captured;
  bit [27:0] status;
  longint cycles;
  longint fault_run_cycles;
  int requests_before [2];

  start_up();
  partners_fast();

  // IDCODE after reset, IR capture, BYPASS on every other code
  u_tap.reset_by_tms();
  tap_dr(32, 0, data);
  if (data[31:0] != IDCODE_VALUE) fail($sformatf("IDCODE after reset reads %h", data[31:0]));
  u_tap.scan_ir(4'b0001, captured);
  if (captured != 4'b0001) fail($sformatf("IR captured %b", captured));
  tap_dr(32, 0, data);
  if (data[31:0] != IDCODE_VALUE) fail($sformatf("IDCODE reads %h", data[31:0]));
  for (int code = 0; code < 16; code++) begin
    bit [63:0] pattern = {32'd0, random32()};
    if (code == 1 || code == 4 || code == 5) continue;
    u_tap.instruction(4'(code));
    tap_dr(9, pattern, data);
    if (data[8:0] != {pattern[7:0], 1'b0}) fail($sformatf("code %b is not BYPASS: %b", code, data[8:0]));
  end

  // Scans through Pause and Exit2. The IR scan leaves Capture-IR straight to
  // Exit1-IR, pauses before and after its four bits and loads IDCODE. The DR
  // scan pauses before its first bit and after bit 15.
  begin
    bit [63:0] tdo_bits;
    bit [31:0] idcode;
    u_tap.walk(16, tms_path("1101001000010110"), {48'd0, 4'b0001, 8'd0}, tdo_bits);
    if (tdo_bits[11:8] != 4'b0001) fail($sformatf("IR captured %b in a scan with pauses", tdo_bits[11:8]));
    u_tap.walk(44, tms_path({"1010010", "0000000000000001", "010", "0000000000000001", "10"}), 0, tdo_bits);
    idcode = {tdo_bits[41:26], tdo_bits[22:7]};
    if (idcode != IDCODE_VALUE) fail($sformatf("IDCODE read with pauses reads %h", idcode));
  end

  // Lines and TLB entries that the run must clear
  for (int page = 0; page < 2; page++) issue(make(OP_LOAD, MODE_UNIT, 3, window_va(page, 0), 64));
  quiesce("before BIST");

  // The run, measured from the start instruction to the status showing done
  bist_run_checked("BIST", '1, cycles);
  $display("FIGURE bist_cycles %0d", cycles);
  register_expect(REG_STATUS, 32'h3, 32'h1, "STATUS after BIST");

  // A 1 written over the stored 1 is no rising edge, so no run starts
  bist_write_start(1);
  u_tap.instruction(u_tap.MBIST_STATUS);
  bist_status(status);
  if (status[27:25] != 3'b001) fail($sformatf("MBIST_START written with 1 twice: status %h, expected done alone", status));

  // Afterwards no line and no translation is left
  for (int page = 0; page < 2; page++) begin
    map_page(window_vpn + 27'(page), fresh_ppn());
    requests_before[page] = u_mmu.vpn_requests[window_vpn + 27'(page)];
    issue(make(OP_LOAD, MODE_UNIT, 3, window_va(page, 0), 64));
  end
  wait_drained("after BIST");
  for (int page = 0; page < 2; page++) begin
    if (u_mmu.vpn_requests[window_vpn + 27'(page)] == requests_before[page]) fail("a TLB entry survived BIST");
  end

  // L3: a start is refused in every phase of a stream
  u_mmu.hold = 1;
  load(window_va(3, 64));
  wait_cycles(30);
  refused_start("with a miss waiting for the MMU");
  u_mmu.hold = 0;
  wait_drained("refused, MMU");

  u_axi.hold_r = 1;
  load(window_va(3, 128));
  wait_cycles(30);
  refused_start("with a refill outstanding");
  u_axi.hold_r = 0;
  wait_drained("refused, refill");

  u_axi.hold_b = 1;
  store(window_va(3, 192), 3, 4);
  wait_cycles(30);
  refused_start("with a write waiting for B");
  u_axi.hold_b = 0;
  wait_drained("refused, B");

  lanes_store_percent(0);
  issue(make(OP_STORE, MODE_UNIT, 3, window_va(0, 0), 64));
  wait_cycles(30);
  refused_start("with store data outstanding");
  lanes_store_percent(100);
  wait_drained("refused, store data");

  lanes_hold_loads(1);
  issue(make(OP_LOAD, MODE_UNIT, 3, window_va(0, 0), 64));
  wait_cycles(30);
  refused_start("with load beats waiting for the lanes");
  lanes_hold_loads(0);
  quiesce("refused starts");

  // An injected stuck bit in the TLB macro fails macro 24 alone
  vmu_ram_fault_pkg::tlb_stuck_bit = 7;
  bist_run_checked("BIST with a TLB fault", 25'h0FF_FFFF, fault_run_cycles);
  vmu_ram_fault_pkg::tlb_stuck_bit = -1;

  // trst_n during a run: the run goes on and its status is read afterwards
  bist_write_start(0);
  bist_write_start(1);
  u_tap.idle(20);
  pulse_trst_n();
  u_tap.move(0);
  u_tap.instruction(u_tap.MBIST_STATUS);
  bist_wait_done(status);
  if (status[24:0] != '1 || status[27:25] != 3'b001) fail($sformatf("status after trst_n in a run: %h", status));

  // trst_n cleared the start bit, so writing 1 is a rising edge. A command
  // offered now waits for the run.
  bist_write_start(1);
  wait_cycles(20);
  load(window_va(1, 64 * 9));
  u_tap.instruction(u_tap.MBIST_STATUS);
  bist_status(status);
  if (!status[27]) fail($sformatf("no BIST run after trst_n and a new start (status %h)", status));
  if (!u_seq.busy()) fail("a command was accepted during a BIST run");
  bist_wait_done(status);
  if (status[24:0] != '1) fail($sformatf("second run status %h", status));
  wait_drained("command after BIST");

  // A command offered so that its handshake falls in the clk cycle in which
  // the start request leaves its two-flop synchroniser. Either the start is
  // refused, or the run waits for the command. The command completes, and no
  // run is left going with a failing macro.
  bist_write_start(0);
  bist_write_start(1);
  @(posedge clk);
  #(period_ns / 4.0);
  load(window_va(1, 64 * 11));
  wait_drained("command in the start cycle");
  u_tap.instruction(u_tap.MBIST_STATUS);
  begin
    int polls = 0;
    do begin
      bist_status(status);
      polls++;
    end while (status[27] && polls < 12);
  end
  if (status[27] || !status[25] || status[24:0] != '1) begin
    fail($sformatf("status after a start beside a command: %h, expected done with every pass bit", status));
  end

  // rst_n stops a run and clears its status; cmd_ready comes back at once
  bist_write_start(0);
  bist_write_start(1);
  wait_cycles(300);
  u_seq.offer_during_reset = 1;
  fork
    pulse_rst_n(16);
    begin
      wait (!rst_n);
      load(window_va(0, 64 * 3));
    end
  join
  begin
    longint released = cycle;
    wait_accepted();
    if (u_seq.accept_cycle - released > 4) fail($sformatf("command after rst_n accepted %0d cycles late", u_seq.accept_cycle - released));
  end
  u_seq.offer_during_reset = 0;
  wait_drained("after rst_n in BIST");
  u_tap.instruction(u_tap.MBIST_STATUS);
  bist_status(status);
  if (status != 0) fail($sformatf("status after rst_n in a run: %h, expected cleared", status));
  bist_write_start(0);

  quiesce("bist");
  check_counters("bist");
endtask

// -------------------------------------------------------------------------
// bist_start_edge: the run starts a fixed number of clk cycles after the
// falling edge of tck in Update-DR, whatever the period of tck
localparam int START_CYCLES_MAX = 8;
localparam int START_TIMEOUT = 200;

// Counts clk cycles from the falling edge of tck in Update-DR to the fall of
// cmd_ready, or gives -1 after the time-out
task automatic bist_start_delay(bit stop_tck, output int delay);
  int waited = 0;

  do @(negedge tck); while (tap_state != TAP_UPDATE_DR);
  if (stop_tck) u_tap.stop();
  if (!cmd_ready) fail("cmd_ready is low before the start bit is updated");

  while (cmd_ready && waited < START_TIMEOUT) begin
    @(posedge clk);
    #(period_ns / 4.0);
    waited++;
  end
  delay = cmd_ready ? -1 : waited;
  if (stop_tck) u_tap.restart();
endtask

task automatic test_bist_start_edge();
  realtime periods [3] = '{20.0, 60.0, 20.0};
  string names [3] = '{"tck at 20 ns", "tck at 60 ns", "tck stopped low"};
  int delays [3];
  int fastest = START_TIMEOUT;
  int slowest = 0;
  bit [63:0] ignored;
  bit [27:0] status;

  start_up();
  u_tap.reset_by_tms();

  for (int trial = 0; trial < 3; trial++) begin
    u_tap.set_period(periods[trial]);
    u_tap.instruction(u_tap.MBIST_START);
    tap_dr(1, 0, ignored);
    fork
      tap_dr(1, 1, ignored);
      bist_start_delay(trial == 2, delays[trial]);
    join

    if (delays[trial] < 0) begin
      fail($sformatf("%s: no BIST run within %0d clk cycles of the falling edge of tck in Update-DR", names[trial],
                     START_TIMEOUT));
    end else begin
      $display("BENCH %s: cmd_ready fell %0d clk cycles after the falling edge of tck in Update-DR", names[trial],
               delays[trial]);
      fastest = delays[trial] < fastest ? delays[trial] : fastest;
      slowest = delays[trial] > slowest ? delays[trial] : slowest;
    end

    // Let the run end, so the next trial starts from an idle unit
    u_tap.instruction(u_tap.MBIST_STATUS);
    bist_wait_done(status);
    if (status != 28'h3FF_FFFF) fail($sformatf("%s: MBIST_STATUS %h after the run, expected 3ffffff", names[trial], status));
  end
  u_tap.set_period(20.0);

  if (slowest > START_CYCLES_MAX) begin
    fail($sformatf("BIST run started %0d clk cycles after Update-DR, more than %0d", slowest, START_CYCLES_MAX));
  end
  if (slowest - fastest > 2) begin
    fail($sformatf("BIST start delay follows tck: %0d, %0d and %0d clk cycles", delays[0], delays[1], delays[2]));
  end

  for (int page = 0; page < 2; page++) issue(make(OP_LOAD, MODE_UNIT, 3, window_va(page, 0), 64));
  quiesce("bist_start_edge");
  check_counters("bist_start_edge");
endtask

// -------------------------------------------------------------------------
// bist_status_reset: rst_n falls around the capture of a finished
// MBIST_STATUS, and the capture holds either the whole status or none of it
localparam bit [27:0] STATUS_PASSED = 28'h3FF_FFFF;

// A March C- run from Run-Test/Idle to its end, with MBIST_STATUS left in the IR
task automatic bist_run_to_end(string where);
  bit [63:0] ignored;
  int waited = 0;

  u_tap.instruction(u_tap.MBIST_START);
  tap_dr(1, 1, ignored);
  // The start bit returns to 0 during the run, so the next 1 is a rising edge
  tap_dr(1, 0, ignored);
  u_tap.instruction(u_tap.MBIST_STATUS);

  if (cmd_ready) fail($sformatf("%s: cmd_ready high after the start, so no BIST run", where));
  while (!cmd_ready && waited < 5000) begin
    @(posedge clk);
    waited++;
  end
  if (!cmd_ready) fail($sformatf("%s: the BIST run held cmd_ready low for 5000 cycles", where));

  // The status seen at the TAP lags the controller by a few tck cycles, so we
  // wait ten before the next capture
  u_tap.idle(10);
endtask

// Shifts MBIST_STATUS out while rst_n falls offset ns from the rising edge of
// tck that leaves Capture-DR. rst_n is held for 20 cycles.
task automatic status_under_reset(realtime offset, output bit [27:0] captured);
  bit [63:0] data;
  realtime fall_ns;

  // After ten tck cycles in Run-Test/Idle, the scan leaves Capture-DR on the
  // thirteenth rising edge after this one
  @(posedge tck);
  fork
    begin
      u_tap.idle(10);
      tap_dr(28, 0, data);
    end
    begin
      #(26.0 * u_tap.half_period + offset);
      fall_ns = $realtime;
      assert_rst_n();
      #(period_ns * 20);
      @(negedge clk);
      rst_n = 1;

      repeat (4) @(posedge clk);
      #(period_ns / 4.0);
      if (!cmd_ready) fail($sformatf("rst_n at %0.1f ns: cmd_ready low 4 cycles after the reset", offset));
    end
  join
  captured = data[27:0];

  if (fall_ns - capture_dr_left_ns - offset > 0.001 || fall_ns - capture_dr_left_ns - offset < -0.001) begin
    fail($sformatf("rst_n fell %0.3f ns from the edge leaving Capture-DR, %0.3f ns planned",
                   fall_ns - capture_dr_left_ns, offset));
  end
endtask

task automatic test_bist_status_reset();
  int offsets = 116;
  int kept = 0;
  int cleared = 0;
  bit [27:0] status;
  bit [27:0] captured;

  start_up();
  u_tap.reset_by_tms();

  bist_run_to_end("first run");
  bist_wait_done(status);
  if (status != STATUS_PASSED) fail($sformatf("MBIST_STATUS %h after the first run, expected 3ffffff", status));

  // Every bad offset is reported, not only the first twenty
  error_limit = offsets + 20;

  // Each offset gets a run of its own. The end of the run is taken from
  // cmd_ready, since a status read at every offset would add a fifth to the
  // sweep's time. Offsets go in 1 ns steps from three tck periods before the
  // capture to one after, and in 4 ns steps from 200 ns before, where the
  // status that the TAP fetched turns from the finished run to cleared.
  for (int step = 0; step < offsets; step++) begin
    realtime offset = step < 35 ? -200.0 + 4.0 * step : -60.0 + 1.0 * (step - 35);
    string where = $sformatf("rst_n at %0.1f ns", offset);

    bist_run_to_end(where);
    status_under_reset(offset, captured);
    if (captured == STATUS_PASSED) kept++;
    else if (captured == 0) cleared++;
    else fail($sformatf("%s from the edge leaving Capture-DR: MBIST_STATUS captured %h", where, captured));
  end
  $display("BENCH %0d captures before the clear, %0d after it, %0d neither", kept, cleared, offsets - kept - cleared);

  // The last reset came after its capture, and the status must now read cleared
  bist_status(status);
  if (status != 0) fail($sformatf("MBIST_STATUS %h after the last reset, expected 0", status));

  for (int page = 0; page < 2; page++) issue(make(OP_LOAD, MODE_UNIT, 3, window_va(page, 0), 64));
  quiesce("bist_status_reset");
  check_counters("bist_status_reset");
endtask

// -------------------------------------------------------------------------
// reset: each reset alone and together, L4, L5
bit loop_stop = 0;

task automatic register_loop(bit [7:0] address, bit [31:0] value);
  bit [31:0] data;
  bit acked;
  while (!loop_stop) begin
    u_reg.access(0, address, 0, data, acked);
    if (!acked) fail($sformatf("register read of %h lost across rst_n", address));
    else if (data != value) fail($sformatf("register read of %h gave %h across rst_n", address, data));
  end
endtask

task automatic check_after_rst_n(string where);
  register_expect(REG_CONTROL, 32'h3, 32'h1, {where, ": CONTROL"});
  register_expect(REG_ERROR, 32'h3, 32'h0, {where, ": ERROR"});
  check_counters(where);

  // Line buffer and TLB emptied: new memory under every line, and a request
  // to the MMU for every page since the reset
  for (int page = 0; page < 4; page++) begin
    for (int line = 0; line < 64; line += 4) rewrite_line(line_of(window_va(page, 64 * line)));
    for (int line = 0; line < 64; line += 4) load(window_va(page, 64 * line), 3, 8);
  end
  wait_drained(where);
  for (int page = 0; page < 4; page++) begin
    bit [26:0] vpn = window_vpn + 27'(page);
    int reset_count = requests_at_reset.exists(vpn) ? requests_at_reset[vpn] : 0;
    if (u_mmu.vpn_requests[vpn] == reset_count) fail({where, ": a TLB entry survived rst_n"});
  end
endtask

task automatic test_reset();
  bit [31:0] data;
  bit acked;
  bit [63:0] tap_data;
  bit [3:0] captured;
  longint released;
  longint access_cycles;

  // Random start: every reset low from the start with noise on every input,
  // then each reset released at its minimum length. The inputs go quiet
  // before each release.
  setup_world();
  partners_fast();
  rst_n = 0;
  reg_rst_n = 0;
  trst_n = 0;
  checks_on = 1;
  agents_scramble(1);
  fork
    begin
      #(period_ns * 15.37);
      clk_agents_scramble(0);
      #(period_ns * 1);
      rst_n = 1;
    end
    begin
      #(reg_period_ns * 3);
      u_reg.scramble = 0;
      u_reg.reg_req = 0;
      #(reg_period_ns * 1);
      reg_rst_n = 1;
    end
    begin
      #(10.0);
      u_tap.scramble = 0;
      #(10.0);
      trst_n = 1;
    end
  join
  @(posedge clk);
  agents_enable(1);
  counters_reset();
  u_tap.reset_by_tms();
  tap_dr(32, 0, tap_data);
  if (tap_data[31:0] != IDCODE_VALUE) fail($sformatf("IDCODE after a random start reads %h", tap_data[31:0]));
  register_expect(REG_ID, '1, ID_VALUE, "ID after a random start");
  random_traffic(30, 40);
  quiesce("random start");
  check_counters("random start");

  // rst_n alone in mid-traffic, with register reads and a TAP scan running
  for (int round = 0; round < 3; round++) begin
    partners_random();
    random_traffic(40, 40);
    loop_stop = 0;
    fork
      register_loop(REG_ID, ID_VALUE);
      begin
        tap_dr(32, 0, tap_data);
        if (tap_data[31:0] != IDCODE_VALUE) fail($sformatf("IDCODE across rst_n reads %h", tap_data[31:0]));
      end
      begin
        wait_cycles(random_range(20, 400));
        u_seq.offer_during_reset = 1;
        fork
          pulse_rst_n(16);
          begin
            wait (!rst_n);
            store(window_va(5, 64 * random_range(0, 63)), 3, 8);
          end
        join
        released = cycle;
        wait_accepted();
        if (u_seq.accept_cycle - released > 4) fail($sformatf("command after rst_n accepted %0d cycles late", u_seq.accept_cycle - released));
        u_seq.offer_during_reset = 0;
        wait_cycles(100);
        loop_stop = 1;
      end
    join
    partners_fast();
    wait_drained("after rst_n");
    quiesce("after rst_n");
    check_after_rst_n("rst_n in mid-traffic");
    quiesce("rst_n round");
  end

  // reg_rst_n alone in mid-traffic: the access is abandoned, registers keep
  // their contents and the clk domain carries on
  set_count_enable(0);
  for (int round = 0; round < 3; round++) begin
    partners_random();
    random_traffic(30, 40);
    fork
      begin
        u_reg.access(0, REG_COMMANDS, 0, data, acked);
      end
      begin
        @(posedge reg_req);
        wait_cycles(random_range(0, 30));
        reg_reset_then_read("reg_rst_n in mid-traffic");
      end
    join
    wait_drained("reg_rst_n");
  end
  partners_fast();
  quiesce("reg_rst_n");
  register_expect(REG_CONTROL, 32'h1, 32'h0, "CONTROL kept across reg_rst_n");
  check_counters("counters kept across reg_rst_n");
  set_count_enable(1);

  // trst_n alone in the middle of an IR scan, tck running
  u_tap.instruction(u_tap.BYPASS);
  u_tap.move(1);
  u_tap.move(1);
  u_tap.move(0);
  u_tap.move(0);
  u_tap.move(0);
  pulse_trst_n();
  u_tap.move(0);
  tap_dr(32, 0, tap_data);
  if (tap_data[31:0] != IDCODE_VALUE) fail($sformatf("IDCODE after trst_n reads %h", tap_data[31:0]));

  // L5: trst_n with tck stopped in Shift-DR
  u_tap.instruction(u_tap.BYPASS);
  u_tap.move(1);
  u_tap.move(0);
  u_tap.move(0);
  u_tap.running = 0;
  #(50.0);
  pulse_trst_n();
  #(30.0);
  u_tap.running = 1;
  u_tap.move(0);
  tap_dr(32, 0, tap_data);
  if (tap_data[31:0] != IDCODE_VALUE) fail($sformatf("IDCODE after trst_n with tck stopped reads %h", tap_data[31:0]));

  // rst_n in every clk cycle of a register access
  released = cycle;
  register_read(REG_ID, data);
  access_cycles = cycle - released;
  for (int offset = 0; offset < access_cycles + 6; offset++) begin
    fork
      begin
        u_reg.access(0, REG_ID, 0, data, acked);
        if (!acked || data != ID_VALUE) fail($sformatf("access with rst_n at cycle %0d: ack %0d data %h", offset, acked, data));
      end
      begin
        @(posedge reg_req);
        wait_cycles(offset);
        pulse_rst_n(16);
      end
    join
    wait_cycles(4);
  end

  // reg_rst_n in every clk cycle of a register access, then an access in
  // the first cycle after it
  for (int offset = 0; offset < access_cycles + 6; offset++) begin
    fork
      u_reg.access(0, REG_COMMANDS, 0, data, acked);
      begin
        @(posedge reg_req);
        wait_cycles(offset);
        #(period_ns * real'(random_range(0, 99)) / 100.0);
        reg_reset_then_read($sformatf("reg_rst_n at cycle %0d of an access", offset));
      end
    join
  end
  quiesce("reset sweeps");

  // Every reset together at its minimum length in mid-traffic, then an
  // access on each port in the first cycle after
  partners_random();
  random_traffic(40, 40);
  wait_cycles(150);
  u_seq.offer_during_reset = 1;
  fork
    pulse_rst_n(16);
    begin
      wait (!rst_n);
      load(window_va(5, 64 * random_range(0, 63)), 3, 8);
    end
    begin
      reg_reset_then_read("all resets");
    end
    begin
      @(negedge tck);
      trst_n = 0;
      #(20.0);
      trst_n = 1;
      u_tap.move(0);
      tap_dr(32, 0, tap_data);
      if (tap_data[31:0] != IDCODE_VALUE) fail($sformatf("IDCODE after all resets reads %h", tap_data[31:0]));
    end
  join
  u_seq.offer_during_reset = 0;
  partners_fast();
  wait_drained("all resets");
  quiesce("all resets");
  check_after_rst_n("all resets");

  // Test mode without scan: the register domain runs on clk and the reset
  // synchronisers pass their inputs straight through. test_mode changes only
  // while rst_n and reg_rst_n are low, more than 10 ns before they rise.
  for (int mode = 1; mode >= 0; mode--) begin
    enter_rst_n();
    reg_rst_n = 0;
    #(period_ns * 4);
    test_mode = 1'(mode);
    host_on_clk = 1'(mode);
    #(period_ns * 16);
    @(posedge clk);
    rst_n <= 1;
    reg_rst_n <= 1;
    released = cycle;
    load(window_va(2, 64 * random_range(0, 63)), 3, 8);
    wait_accepted();
    if (u_seq.accept_cycle - released > 4) fail($sformatf("command after rst_n accepted %0d cycles late (test_mode %0d)", u_seq.accept_cycle - released, mode));
    wait_drained("first command after test_mode changed");
    register_expect(REG_ID, '1, ID_VALUE, $sformatf("ID with test_mode %0d", mode));
    set_count_enable(0);
    register_expect(REG_CONTROL, 32'h3, 32'h0, $sformatf("CONTROL with test_mode %0d", mode));
    set_count_enable(1);
    random_traffic(10, 40);
    quiesce($sformatf("test_mode %0d", mode));
    check_counters($sformatf("test_mode %0d", mode));
  end

  random_traffic(30, 40);
  quiesce("reset");
  check_counters("reset");
endtask

// -------------------------------------------------------------------------
// random: everything at once
task automatic test_random();
  int slow = (seed % 2 == 0) ? 20 : 0;

  start_up();
  pages.delete(window_vpn + 7);
  map_page(window_vpn + 6, fresh_ppn(), 1, 0);
  read_poison[line_of(window_va(5, 64 * random_range(0, 63)))] = 1;
  write_poison[line_of(window_va(4, 64 * random_range(0, 63)))] = 1;
  for (int round = 0; round < 6; round++) begin
    partners_random(slow);
    random_traffic(50, 40, 3, chance(50), 3);
    wait_drained("random");
  end
  partners_fast();
  quiesce("random");
  check_counters("random");
  check_error_register("random");
endtask
