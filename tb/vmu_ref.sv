`timescale 1ns / 1ps

// Reference model of the unit at transaction level, and the scoreboard state
// that the bench agents share
package vmu_ref_pkg;

  localparam bit [1:0] OP_LOAD = 2'd0;
  localparam bit [1:0] OP_STORE = 2'd1;
  localparam bit [1:0] OP_FLUSH = 2'd2;

  localparam bit [1:0] MODE_UNIT = 2'd0;
  localparam bit [1:0] MODE_STRIDED = 2'd1;
  localparam bit [1:0] MODE_INDEXED = 2'd2;

  localparam bit [1:0] STATUS_DONE = 2'd0;
  localparam bit [1:0] STATUS_PAGE_FAULT = 2'd1;
  localparam bit [1:0] STATUS_BUS_ERROR = 2'd2;
  localparam bit [1:0] STATUS_MISALIGNED = 2'd3;

  typedef struct packed {
    bit fault;
    bit [27:0] ppn;
    bit r;
    bit w;
  } page_t;

  typedef struct packed {
    bit [127:0] data;
    bit [15:0] mask;
    int command;
    bit [38:0] address;
  } beat_t;

  // statuses holds one bit for each status that the rules allow
  typedef struct packed {
    int command;
    bit [1:0] op;
    bit [3:0] statuses;
    bit [8:0] index;
  } completion_t;

  // Random numbers, out of line like the model below
  class vmu_random;
    static bit [63:0] state = 64'h853C_49E6_748F_EA9B;

    static function bit [63:0] mix64(bit [63:0] value);
      value = value ^ (value >> 30);
      value = value * 64'hBF58_476D_1CE4_E5B9;
      value = value ^ (value >> 27);
      value = value * 64'h94D0_49BB_1331_11EB;
      value = value ^ (value >> 31);
      return value;
    endfunction

    static function void seed_random(int unsigned seed);
      state = mix64({32'h5EED_0000, seed}) | 64'd1;
    endfunction

    static function bit [31:0] random32();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return 32'((state * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    static function bit [63:0] random64();
      return {random32(), random32()};
    endfunction

    static function int unsigned random_range(int unsigned low, int unsigned high);
      if (high <= low) return low;
      return low + (random32() % (high - low + 1));
    endfunction

    static function bit chance(int unsigned percent);
      return (random32() % 100) < percent;
    endfunction

  endclass

  function automatic bit [63:0] mix64(bit [63:0] value);
    return vmu_random::mix64(value);
  endfunction

  function automatic void seed_random(int unsigned seed);
    vmu_random::seed_random(seed);
  endfunction

  function automatic bit [31:0] random32();
    return vmu_random::random32();
  endfunction

  function automatic bit [63:0] random64();
    return vmu_random::random64();
  endfunction

  function automatic int unsigned random_range(int unsigned low, int unsigned high);
    return vmu_random::random_range(low, high);
  endfunction

  function automatic bit chance(int unsigned percent);
    return vmu_random::chance(percent);
  endfunction

  // Sparse byte memory in 64-byte lines, keyed on PA[39:6]. An untouched line
  // reads as a hash of its address, so two copies agree without being filled.
  class sparse_memory;
    bit [511:0] lines [bit [33:0]];

    function bit [511:0] initial_line(bit [33:0] line);
      bit [511:0] value;
      for (int k = 0; k < 8; k++) begin
        value[64 * k +: 64] = mix64({27'h4D5_5A1, line, k[2:0]});
      end
      return value;
    endfunction

    function bit [511:0] read_line(bit [33:0] line);
      if (lines.exists(line)) return lines[line];
      return initial_line(line);
    endfunction

    function void write_line(bit [33:0] line, bit [511:0] value);
      lines[line] = value;
    endfunction

    function byte unsigned read_byte(bit [39:0] address);
      bit [511:0] value = read_line(address[39:6]);
      return value[8 * address[5:0] +: 8];
    endfunction

    function void write_byte(bit [39:0] address, byte unsigned value);
      bit [511:0] line_value = read_line(address[39:6]);
      line_value[8 * address[5:0] +: 8] = value;
      lines[address[39:6]] = line_value;
    endfunction
  endclass

  class vmu_command;
    int id;
    bit [1:0] op;
    bit [1:0] mode;
    bit [1:0] size;
    bit [38:0] base;
    bit [38:0] stride;
    bit [9:0] vl;
    byte unsigned data [512];
    byte unsigned index [512];

    function new();
      for (int k = 0; k < 512; k++) begin
        data[k] = 8'(random32());
        index[k] = 8'(random32());
      end
    endfunction

    function int unsigned bytes();
      return int'(vl) << size;
    endfunction

    function bit illegal();
      if (op == 2'd3) return 1;
      if (op == OP_FLUSH) return 0;
      if (mode == 2'd3) return 1;
      if (vl == 0) return 1;
      return bytes() > 512;
    endfunction

    function bit [63:0] index_value(int element);
      bit [63:0] value = 0;
      for (int b = 0; b < (1 << size); b++) begin
        value[8 * b +: 8] = index[(element << size) + b];
      end
      return value;
    endfunction

    function void set_index(int element, bit [63:0] value);
      for (int b = 0; b < (1 << size); b++) begin
        index[(element << size) + b] = value[8 * b +: 8];
      end
    endfunction

    function bit [38:0] element_address(int element);
      case (mode)
        MODE_UNIT: return base + 39'(element << size);
        MODE_STRIDED: return base + 39'(element) * stride;
        default: begin
          bit [63:0] offset = index_value(element);
          return base + offset[38:0];
        end
      endcase
    endfunction

    function string describe();
      return $sformatf("#%0d op %0d mode %0d size %0d base %h stride %h vl %0d",
                       id, op, mode, size, base, stride, vl);
    endfunction
  endclass

  // World: page table, memory copies and poisoned lines
  sparse_memory memory;
  sparse_memory fabric;
  page_t pages [bit [26:0]];
  bit read_poison [bit [33:0]];
  bit write_poison [bit [33:0]];
  bit [63:0] dirty [bit [33:0]];

  // Scoreboard queues
  beat_t expected_beats [4][$];
  bit [127:0] store_beats [4][$];
  completion_t expected_done [$];

  // Bookkeeping
  int errors = 0;
  int error_limit = 20;
  int next_id = 0;
  int accepted_commands = 0;
  int completed_commands = 0;
  int mmu_requests = 0;
  longint cycle = 0;
  bit finishing = 0;
  bit flush_checks = 0;
  bit trace_stores = 0;
  int fabric_writes_waiting = 0;

  function automatic void model_init();
    memory = new();
    fabric = new();
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR %t cycle %0d: %s", $realtime, cycle, message);
    if (errors >= error_limit && !finishing) begin
      finishing = 1;
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endfunction

  // World: a window of consecutive virtual pages on scattered physical pages
  bit [26:0] window_vpn;
  int window_pages = 8;
  bit [27:0] next_ppn;

  // Functions live in a class so that the simulator keeps them out of line
  class vmu_model;

    static function page_t lookup(bit [26:0] vpn);
      page_t none;
      none = '0;
      none.fault = 1;
      if (pages.exists(vpn)) return pages[vpn];
      return none;
    endfunction

    static function bit [39:0] translate(bit [38:0] va);
      page_t page = lookup(va[38:12]);
      return {page.ppn, va[11:0]};
    endfunction

    static function bit page_denies(bit [1:0] op, bit [26:0] vpn);
      page_t page = lookup(vpn);
      if (page.fault) return 1;
      return (op == OP_LOAD) ? !page.r : !page.w;
    endfunction

    // Faults that the specification allows for one element. A misaligned
    // element that also meets a page fault or a bus error may report either.
    static function bit [3:0] element_statuses(bit [1:0] op, bit [38:0] va, int unsigned bytes);
      bit [3:0] statuses = 0;
      bit [38:0] last = va + 39'(bytes - 1);
      bit denied = page_denies(op, va[38:12]) || page_denies(op, last[38:12]);
      bit poisoned = 0;

      if (op == OP_LOAD && !denied) begin
        bit [39:0] first_pa = translate(va);
        bit [39:0] last_pa = translate(last);
        poisoned = read_poison.exists(first_pa[39:6]) || read_poison.exists(last_pa[39:6]);
      end

      if ((va & 39'(bytes - 1)) != 0) begin
        statuses[STATUS_MISALIGNED] = 1;
        statuses[STATUS_PAGE_FAULT] = denied;
        statuses[STATUS_BUS_ERROR] = poisoned;
      end else if (denied) begin
        statuses[STATUS_PAGE_FAULT] = 1;
      end else if (poisoned) begin
        statuses[STATUS_BUS_ERROR] = 1;
      end
      return statuses;
    endfunction

    static function bit [127:0] slice_of(byte unsigned vector [512], int start);
      bit [127:0] value;
      for (int b = 0; b < 16; b++) begin
        value[8 * b +: 8] = vector[(start + b) % 512];
      end
      return value;
    endfunction

    // Expectations for one accepted command, in acceptance order
    static function void accept(vmu_command command);
      completion_t done;
      int unsigned length = command.bytes();
      int unsigned size_bytes = 1 << command.size;
      int fault_element = -1;
      int unsigned limit;
      byte unsigned vector [512];

      accepted_commands++;
      done.command = command.id;
      done.op = command.op;
      done.statuses = 4'b0001;
      done.index = 0;

      if (command.illegal()) begin
        done.statuses = 4'b1000;
        expected_done.push_back(done);
        return;
      end

      if (command.op == OP_FLUSH) begin
        expected_done.push_back(done);
        return;
      end

      // Lowest faulting element
      for (int i = 0; i < command.vl; i++) begin
        bit [3:0] statuses = element_statuses(command.op, command.element_address(i), size_bytes);
        if (statuses != 0) begin
          fault_element = i;
          done.statuses = statuses;
          done.index = 9'(i);
          break;
        end
      end
      limit = (fault_element < 0) ? length : fault_element * size_bytes;

      // Index beats, and data beats of a store, on every lane that takes part
      for (int start = 0; start < length; start += 16) begin
        int lane = (start / 16) % 4;
        if (command.mode == MODE_INDEXED) store_beats[lane].push_back(slice_of(command.index, start));
        if (command.op == OP_STORE) store_beats[lane].push_back(slice_of(command.data, start));
      end

      if (command.op == OP_LOAD) begin
        for (int k = 0; k < 512; k++) vector[k] = 0;
        for (int i = 0; i < int'(limit / size_bytes); i++) begin
          bit [39:0] pa = translate(command.element_address(i));
          for (int b = 0; b < size_bytes; b++) begin
            vector[i * size_bytes + b] = memory.read_byte(pa + 40'(b));
          end
        end
        for (int start = 0; start < limit; start += 16) begin
          beat_t beat;
          beat.data = slice_of(vector, start);
          beat.command = command.id;
          beat.address = command.element_address(start / size_bytes);
          for (int b = 0; b < 16; b++) beat.mask[b] = (start + b) < limit;
          expected_beats[(start / 16) % 4].push_back(beat);
        end
      end else begin
        // Elements in order, so that the higher element wins
        for (int i = 0; i < int'(limit / size_bytes); i++) begin
          bit [39:0] pa = translate(command.element_address(i));
          if (trace_stores) begin
            bit [63:0] value = 0;
            for (int b = 0; b < size_bytes; b++) value[8 * b +: 8] = command.data[i * size_bytes + b];
            $display("command #%0d element %0d VA %h PA %h data %h", command.id, i, command.element_address(i), pa, value);
          end
          for (int b = 0; b < size_bytes; b++) begin
            bit [39:0] address = pa + 40'(b);
            memory.write_byte(address, command.data[i * size_bytes + b]);
            if (!dirty.exists(address[39:6])) dirty[address[39:6]] = 0;
            dirty[address[39:6]][address[5:0]] = 1;
          end
        end
      end

      expected_done.push_back(done);
    endfunction

    static function void check_completion(bit [1:0] status, bit [8:0] index);
      completion_t done;
      completed_commands++;
      if (expected_done.size() == 0) begin
        fail($sformatf("completion (status %0d index %0d) with no command outstanding", status, index));
        return;
      end
      done = expected_done.pop_front();
      if (!done.statuses[status]) begin
        fail($sformatf("command #%0d completed with status %0d, expected one of %b", done.command, status, done.statuses));
      end else if (done.op == OP_FLUSH && flush_checks && fabric_writes_waiting != 0) begin
        fail($sformatf("flush #%0d completed with %0d writes waiting for B", done.command, fabric_writes_waiting));
      end else if (status == STATUS_DONE && index != 0) begin
        fail($sformatf("command #%0d completed with status 0 and index %0d", done.command, index));
      end else if (status != STATUS_DONE && index != done.index) begin
        fail($sformatf("command #%0d completed with status %0d at index %0d, expected index %0d",
                       done.command, status, index, done.index));
      end
    endfunction

    static function void check_beat(int lane, bit [127:0] data);
      beat_t beat;
      bit [127:0] care;
      if (expected_beats[lane].size() == 0) begin
        fail($sformatf("lane %0d load beat %h with none expected", lane, data));
        return;
      end
      beat = expected_beats[lane].pop_front();
      for (int b = 0; b < 16; b++) care[8 * b +: 8] = {8{beat.mask[b]}};
      if (((data ^ beat.data) & care) != 0) begin
        fail($sformatf("lane %0d command #%0d beat %h, expected %h under mask %h (first element at VA %h)",
                       lane, beat.command, data, beat.data, beat.mask, beat.address));
      end
    endfunction

    // Fabric against the expected memory, once the unit is idle
    static function void compare_memory(string where);
      bit [33:0] keys [$];
      int mismatches = 0;
      foreach (memory.lines[line]) keys.push_back(line);
      foreach (fabric.lines[line]) if (!memory.lines.exists(line)) keys.push_back(line);
      foreach (keys[k]) begin
        bit [511:0] expected = memory.read_line(keys[k]);
        bit [511:0] actual = fabric.read_line(keys[k]);
        if (expected != actual && mismatches < 4) begin
          for (int b = 0; b < 64; b++) begin
            if (expected[8 * b +: 8] != actual[8 * b +: 8]) begin
              fail($sformatf("%s: memory at PA %h holds %h, expected %h", where,
                             {keys[k], 6'(b)}, actual[8 * b +: 8], expected[8 * b +: 8]));
              break;
            end
          end
        end
        if (expected != actual) mismatches++;
      end
      if (mismatches >= 4) fail($sformatf("%s: %0d lines differ in all", where, mismatches));
      dirty.delete();
    endfunction

    // After rst_n the stores in flight may or may not have landed. Bytes that
    // no accepted store targeted must be untouched, and the fabric then becomes
    // the expected memory.
    static function void resync_after_reset();
      bit [33:0] keys [$];
      foreach (memory.lines[line]) keys.push_back(line);
      foreach (fabric.lines[line]) if (!memory.lines.exists(line)) keys.push_back(line);
      foreach (keys[k]) begin
        bit [511:0] expected = memory.read_line(keys[k]);
        bit [511:0] actual = fabric.read_line(keys[k]);
        for (int b = 0; b < 64; b++) begin
          if (expected[8 * b +: 8] != actual[8 * b +: 8]) begin
            if (!dirty.exists(keys[k]) || !dirty[keys[k]][b]) begin
              fail($sformatf("reset: PA %h changed to %h, which no store wrote", {keys[k], 6'(b)}, actual[8 * b +: 8]));
            end
          end
        end
        memory.write_line(keys[k], actual);
      end
      dirty.delete();
    endfunction

    static function void abandon_clk_domain();
      for (int lane = 0; lane < 4; lane++) begin
        expected_beats[lane].delete();
        store_beats[lane].delete();
      end
      expected_done.delete();
    endfunction

    // Backdoor change of a line in both copies, only while the unit holds none
    static function void rewrite_line(bit [33:0] line);
      bit [511:0] value;
      for (int k = 0; k < 16; k++) value[32 * k +: 32] = random32();
      memory.write_line(line, value);
      fabric.write_line(line, value);
    endfunction

    static function bit outstanding();
      if (expected_done.size() != 0) return 1;
      for (int lane = 0; lane < 4; lane++) begin
        if (expected_beats[lane].size() != 0 || store_beats[lane].size() != 0) return 1;
      end
      return 0;
    endfunction

    static function bit [27:0] fresh_ppn();
      next_ppn = next_ppn + 28'(random_range(1, 9));
      return next_ppn;
    endfunction

    static function void map_page(bit [26:0] vpn, bit [27:0] ppn, bit readable = 1, bit writable = 1);
      page_t page;
      page.fault = 0;
      page.ppn = ppn;
      page.r = readable;
      page.w = writable;
      pages[vpn] = page;
    endfunction

    static function bit [38:0] window_va(int page, int offset);
      return {window_vpn + 27'(page), 12'(offset)};
    endfunction

    static function void setup_world();
      window_vpn = {15'(random32()) | 15'h0100, 12'(random32())};
      next_ppn = {8'(random32()) | 8'h10, 20'(random32())};
      for (int page = 0; page < window_pages; page++) map_page(window_vpn + 27'(page), fresh_ppn());
    endfunction

    static function bit [33:0] line_of(bit [38:0] va);
      bit [39:0] pa = translate(va);
      return pa[39:6];
    endfunction

    static function vmu_command make(bit [1:0] op, bit [1:0] mode, bit [1:0] size, bit [38:0] base,
                                        bit [9:0] vl, bit [38:0] stride = 0);
      vmu_command command = new();
      command.op = op;
      command.mode = mode;
      command.size = size;
      command.base = base;
      command.vl = vl;
      command.stride = stride;
      return command;
    endfunction

    // Random command inside the window. Elements stay inside the window unless
    // faults are wanted.
    static function vmu_command random_command(int store_percent, int misalign_percent = 0,
                                                  bit stay_inside = 1, int first_page = 0,
                                                  int pages = -1);
      vmu_command command = new();
      int unsigned bytes;
      longint span;
      longint low;
      int unsigned tries = 0;

      if (pages < 0) pages = window_pages - first_page;
      span = longint'(pages) * 4096;
      low = longint'(first_page) * 4096;
      command.op = chance(store_percent) ? OP_STORE : OP_LOAD;
      command.mode = 2'(random_range(0, 2));
      command.size = 2'(random_range(0, 3));
      bytes = 1 << command.size;

      forever begin
        int unsigned most = 512 >> command.size;
        longint offset;
        bit in_window = 1;
        case (random_range(0, 9))
          0, 1, 2, 3: command.vl = 10'(random_range(1, 4));
          4, 5, 6: command.vl = 10'(random_range(1, most / 4));
          default: command.vl = 10'(random_range(1, most));
        endcase
        if (tries > 6) command.vl = 1;

        case (command.mode)
          MODE_UNIT: begin
            offset = random_range(0, int'(span) - int'(command.vl) * bytes) & ~longint'(bytes - 1);
            if (chance(30)) offset = offset & ~longint'(63);
            command.base = window_va(0, 0) + 39'(low + offset);
          end
          MODE_STRIDED: begin
            int k;
            case (random_range(0, 5))
              0: k = random_range(0, 8) - 4;
              1: k = random_range(1, 16);
              2: k = 64 / bytes;
              3: k = 16 / bytes;
              4: k = 4096 / bytes;
              default: k = random_range(1, 200);
            endcase
            command.stride = 39'(longint'(k) * bytes);
            offset = random_range(0, int'(span) - bytes) & ~longint'(bytes - 1);
            command.base = window_va(0, 0) + 39'(low + offset);
          end
          default: begin
            int limit = chance(50) ? 1024 : int'(span) - bytes;
            offset = random_range(0, 4095) & ~longint'(bytes - 1);
            if (offset + limit > span - bytes) offset = 0;
            command.base = window_va(0, 0) + 39'(low + offset);
            for (int i = 0; i < command.vl; i++) begin
              bit [63:0] index = 64'(random_range(0, limit)) & ~64'(bytes - 1);
              if (command.size == 0) index = index & 64'hFF;
              if (command.size == 1) index = index & 64'hFFFF;
              command.set_index(i, index);
            end
          end
        endcase

        if (chance(misalign_percent) && bytes > 1) begin
          case (command.mode)
            MODE_UNIT: command.base = command.base + 39'(random_range(1, bytes - 1));
            MODE_STRIDED: command.stride = command.stride + 39'(random_range(1, bytes - 1));
            default: begin
              int i = random_range(0, command.vl - 1);
              command.set_index(i, command.index_value(i) | 64'(random_range(1, bytes - 1)));
            end
          endcase
        end

        if (!stay_inside) break;
        for (int i = 0; i < command.vl && in_window; i++) begin
          bit [38:0] va = command.element_address(i);
          longint relative = longint'(va) - longint'(window_va(0, 0));
          if (relative < low || relative + bytes > low + span) in_window = 0;
        end
        if (in_window) break;
        tries++;
      end
      return command;
    endfunction

  endclass

  function automatic page_t lookup(bit [26:0] vpn);
    return vmu_model::lookup(vpn);
  endfunction

  function automatic bit [39:0] translate(bit [38:0] va);
    return vmu_model::translate(va);
  endfunction

  function automatic void accept(vmu_command command);
    vmu_model::accept(command);
  endfunction

  function automatic void check_completion(bit [1:0] status, bit [8:0] index);
    vmu_model::check_completion(status, index);
  endfunction

  function automatic void check_beat(int lane, bit [127:0] data);
    vmu_model::check_beat(lane, data);
  endfunction

  function automatic void compare_memory(string where);
    vmu_model::compare_memory(where);
  endfunction

  function automatic void resync_after_reset();
    vmu_model::resync_after_reset();
  endfunction

  function automatic void abandon_clk_domain();
    vmu_model::abandon_clk_domain();
  endfunction

  function automatic void rewrite_line(bit [33:0] line);
    vmu_model::rewrite_line(line);
  endfunction

  function automatic bit outstanding();
    return vmu_model::outstanding();
  endfunction

  function automatic bit [27:0] fresh_ppn();
    return vmu_model::fresh_ppn();
  endfunction

  function automatic void map_page(bit [26:0] vpn, bit [27:0] ppn, bit readable = 1, bit writable = 1);
    vmu_model::map_page(vpn, ppn, readable, writable);
  endfunction

  function automatic bit [38:0] window_va(int page, int offset);
    return vmu_model::window_va(page, offset);
  endfunction

  function automatic void setup_world();
    vmu_model::setup_world();
  endfunction

  function automatic bit [33:0] line_of(bit [38:0] va);
    return vmu_model::line_of(va);
  endfunction

  function automatic vmu_command make(bit [1:0] op, bit [1:0] mode, bit [1:0] size, bit [38:0] base,
                                      bit [9:0] vl, bit [38:0] stride = 0);
    return vmu_model::make(op, mode, size, base, vl, stride);
  endfunction

  function automatic vmu_command random_command(int store_percent, int misalign_percent = 0,
                                                bit stay_inside = 1, int first_page = 0,
                                                int pages = -1);
    return vmu_model::random_command(store_percent, misalign_percent, stay_inside, first_page, pages);
  endfunction

endpackage
