// Directed cases of the bank unit tests, included into vmu_bank_tb

// Cycle table: a load hit on an empty queue answers in cycle 8 for a request
// at the pins in cycle 2, and a miss is on miss_ in cycle 5.
task automatic case_latency();
  start("latency");
  install(6'd3, 0, 27'h1000, 1'b1);
  load(27'h1000, 6'd3, 5);
  load(27'h1001, 6'd3, 0);
  wait_responses(1, 40);
  wait_misses(1, 40);
  check(resp_cycle[0] - accept_cycle[0] == 6, $sformatf("load hit took %0d cycles at the pins", resp_cycle[0] - accept_cycle[0]));
  check_load(0, rotated(pattern(27'h1000, 6'd3), 5));
  check(miss_log_cycle[0] - accept_cycle[1] == 3, $sformatf("miss left %0d cycles after the request", miss_log_cycle[0] - accept_cycle[1]));
  broadcast_at(now + 4, FILL_BUS_ERROR, miss_log_entry[0], 6'd3, 0, 1'b0, '0, 1'b0, '0, '0);
  wait_responses(2, 40);
  check(resp_status[1] == STATUS_BUS_ERROR, "bus error status");
  finish_test();
endtask

// Case 1: a load behind an unmerged store to its slice waits, for a store hit
// until the merge and for a store miss until the drain.
task automatic case_load_behind_store();
  logic [127:0] wdata;
  logic [127:0] line;
  start("load behind store");
  install(6'd5, 0, 27'h100, 1'b1);
  install(6'd7, 0, 27'h300, 1'b1);
  wdata = {16{8'hAB}};
  line = merged(pattern(27'h100, 6'd5), 16'h0010, wdata);

  // Store hit then loads of the same slice
  store(27'h100, 6'd5, 16'h0010, wdata);
  load(27'h100, 6'd5, 0);
  load(27'h100, 6'd5, 9);
  wait_responses(3, 60);
  check(resp_status[0] == STATUS_DONE, "store hit status");
  check_load(1, line);
  check_load(2, rotated(line, 9));
  tick(10);
  check(drain_data.size() == 1, "store hit drained once");
  if (drain_data.size() == 1) begin
    check(drain_hit[0] && drain_set[0] == 6'd5 && drain_way[0] == 2'd0 && drain_mask[0] == 16'h0010, "store hit drain fields");
    check(drain_data[0][39:32] == 8'hAB, "store hit drain data");
  end

  // Store miss, then a load of another line in the same set
  wr_ready = 1'b0;
  store(27'h777, 6'd7, 16'h0001, {16{8'h5C}});
  load(27'h300, 6'd7, 2);
  wait_misses(1, 40);
  check(miss_log_store[0], "store miss flagged on miss_store");
  broadcast_at(now + 5, FILL_RESOLVE, miss_log_entry[0], 6'd7, 0, 1'b0, '0, 1'b0, 28'hABCDE12, '0);
  wait_responses(4, 40);
  tick(25);
  check(resp_data.size() == 4, "load answered before the store miss drained");
  wr_ready = 1'b1;
  wait_responses(5, 40);
  check(drain_data.size() == 2, "store miss drained");
  if (drain_data.size() == 2 && resp_data.size() == 5) begin
    check(!drain_hit[1] && drain_ppn[1] == 28'hABCDE12 && drain_set[1] == 6'd7, "store miss drain fields");
    check(resp_cycle[4] > drain_cycle[1], "load answered before the drain");
  end
  check_load(4, rotated(pattern(27'h300, 6'd7), 2));
  finish_test();
endtask

// Case 2: two byte stores to one slice one cycle apart, then a load
task automatic case_store_forwarding();
  logic [127:0] line;
  start("store forwarding");
  install(6'd20, 1, 27'h400, 1'b1);
  store(27'h400, 6'd20, 16'h0004, {16{8'h11}});
  store(27'h400, 6'd20, 16'h0200, {16{8'h22}});
  load(27'h400, 6'd20, 0);
  wait_responses(3, 60);
  line = merged(pattern(27'h400, 6'd20), 16'h0004, {16{8'h11}});
  line = merged(line, 16'h0200, {16{8'h22}});
  check(accept_cycle[1] == accept_cycle[0] + 1, "stores not one cycle apart");
  check_load(2, line);
  check(forward_merges > 0, "second merge did not forward the first");
  tick(10);

  // Both bytes are in the macro afterwards
  load(27'h400, 6'd20, 3);
  wait_responses(4, 40);
  check_load(3, rotated(line, 3));
  finish_test();
endtask

// Case 3: a store hit protects its way from its lookup until its drain
task automatic case_protection();
  int hold;
  int seen;
  for (int offset = 1; offset <= 8; offset++) begin
    start($sformatf("protection offset %0d", offset));
    install(6'd30, 2, 27'h500, 1'b1);
    wr_ready = 1'b0;
    store(27'h500, 6'd30, 16'h8000, {16{8'h77}});
    while (accept_cycle.size() == 0)
      tick(1);
    hold = accept_cycle[0] + offset;
    broadcast_at(hold + FILL_LEAD, FILL_FAULT, 7, 6'd30, 0, 1'b0, '0, 1'b0, '0, '0);
    tick(hold + PROT_LATENCY - now + 2);
    seen = 0;
    for (int k = 0; k < prot_cycle.size(); k++) begin
      if (prot_cycle[k] == hold + PROT_LATENCY) begin
        seen = 1;
        check(prot_log[k] == 4'b0100, $sformatf("prot_ways %b after a hold %0d cycles behind the store", prot_log[k], offset));
      end
    end
    check(seen == 1, "prot_ways not sampled");
    tick(20);

    // Still protected while its drain waits, then released
    hold = now + 2;
    broadcast_at(hold + FILL_LEAD, FILL_FAULT, 7, 6'd30, 0, 1'b0, '0, 1'b0, '0, '0);
    tick(8);
    for (int k = 0; k < prot_cycle.size(); k++) begin
      if (prot_cycle[k] == hold + PROT_LATENCY)
        check(prot_log[k] == 4'b0100, "store hit not protected while undrained");
    end
    wr_ready = 1'b1;
    tick(6);
    check(drain_data.size() == 1, "store hit did not drain");
    hold = now + 2;
    broadcast_at(hold + FILL_LEAD, FILL_FAULT, 7, 6'd30, 0, 1'b0, '0, 1'b0, '0, '0);
    tick(8);
    for (int k = 0; k < prot_cycle.size(); k++) begin
      if (prot_cycle[k] == hold + PROT_LATENCY)
        check(prot_log[k] == 4'b0000, "way still protected after the drain");
    end
    finish_test();
  end
endtask

// Case 4: refused misses are looked up again and resent, and lookups behind
// them go on without a stall.
task automatic case_refused_miss();
  int resent;
  int seen [int];
  start("refused miss");
  install(6'd40, 0, 27'h2000, 1'b1);
  refuse_before = now + 60;
  for (int k = 0; k < 6; k++)
    load(27'h2100 + k, 6'(41 + k), k);
  load(27'h2000, 6'd40, 1);
  load(27'h2000, 6'd40, 2);
  tick(20);

  // Every miss left within a few cycles of its request
  for (int k = 0; k < miss_log_qidx.size(); k++)
    seen[miss_log_qidx[k]] = 1;
  check(seen.size() == 6, $sformatf("only %0d of 6 misses sent in the first 20 cycles", seen.size()));
  check(look_cycle.size() >= 8, "hits behind the refused misses were not looked up");
  tick(40);
  resent = 0;
  for (int k = 0; k < miss_log_qidx.size(); k++) begin
    if (!miss_log_taken[k])
      resent++;
  end
  check(resent > 12, $sformatf("refused misses resent only %0d times", resent));
  check(resp_data.size() == 0, "response ahead of a refused miss");

  // Accept, then serve each line without installing it
  wait_misses(miss_log_line.size() + 6, 80);
  tick(4);
  for (int k = 0; k < 6; k++) begin
    logic [32:0] line;
    line = {27'h2100 + k, 6'(41 + k)};
    check(load_entry.exists(line), "miss not accepted");
    if (load_entry.exists(line))
      broadcast_at(now + 4 + 2 * k, FILL_REFILL, load_entry[line], 6'(41 + k), 0, 1'b0, '0, 1'b0, '0, pattern(27'h2100 + k, 6'(41 + k)));
  end
  wait_responses(8, 80);
  for (int k = 0; k < 6; k++)
    check_load(k, rotated(pattern(27'h2100 + k, 6'(41 + k)), k));
  check_load(6, rotated(pattern(27'h2000, 6'd40), 1));
  check_load(7, rotated(pattern(27'h2000, 6'd40), 2));
  finish_test();
endtask

// Case 5: refill with and without install
task automatic case_refill_install();
  int misses;
  start("refill install");
  load(27'h600, 6'd50, 4);
  load(27'h600, 6'd50, 11);
  load(27'h601, 6'd51, 6);
  wait_misses(3, 40);
  tick(4);
  broadcast_at(now + 4, FILL_REFILL, load_entry[{27'h600, 6'd50}], 6'd50, 1, 1'b1, 27'h600, 1'b1, '0, pattern(27'h600, 6'd50));
  broadcast_at(now + 6, FILL_REFILL, load_entry[{27'h601, 6'd51}], 6'd51, 0, 1'b0, 27'h601, 1'b1, '0, pattern(27'h601, 6'd51));
  wait_responses(3, 40);
  check_load(0, rotated(pattern(27'h600, 6'd50), 4));
  check_load(1, rotated(pattern(27'h600, 6'd50), 11));
  check_load(2, rotated(pattern(27'h601, 6'd51), 6));

  // Only the installed line hits afterwards
  misses = miss_log_line.size();
  load(27'h600, 6'd50, 0);
  wait_responses(4, 40);
  check(miss_log_line.size() == misses, "installed line missed");
  check_load(3, pattern(27'h600, 6'd50));
  load(27'h601, 6'd51, 0);
  wait_misses(misses + 1, 40);
  tick(4);
  broadcast_at(now + 4, FILL_REFILL, miss_log_entry[misses], 6'd51, 0, 1'b0, '0, 1'b0, '0, pattern(27'h601, 6'd51));
  wait_responses(5, 40);
  check_load(4, pattern(27'h601, 6'd51));
  finish_test();
endtask

// Case 6: a retag makes the waiting loads read the data macro again
task automatic case_retag();
  int misses;
  start("retag");
  install(6'd60, 3, 27'h700, 1'b1);
  load(27'h701, 6'd60, 3);
  load(27'h701, 6'd60, 7);
  wait_misses(2, 40);
  tick(4);
  misses = miss_log_line.size();
  broadcast_at(now + 4, FILL_RETAG, load_entry[{27'h701, 6'd60}], 6'd60, 3, 1'b0, 27'h701, 1'b1, '0, '0);
  wait_responses(2, 40);
  check(miss_log_line.size() == misses, "waiting load missed again after the retag");
  check_load(0, rotated(pattern(27'h700, 6'd60), 3));
  check_load(1, rotated(pattern(27'h700, 6'd60), 7));
  load(27'h700, 6'd60, 0);
  wait_misses(misses + 1, 40);
  tick(4);
  broadcast_at(now + 4, FILL_FAULT, miss_log_entry[misses], 6'd60, 0, 1'b0, '0, 1'b0, '0, '0);
  wait_responses(3, 40);
  check(resp_status[2] == STATUS_PAGE_FAULT, "fault status");
  finish_test();
endtask

// Case 7: fill_hold on one set stops its lookups until the broadcast is
// written, and other sets go on.
task automatic case_hold();
  int hold;
  int other;
  start("set hold");
  install(6'd13, 0, 27'h800, 1'b1);
  install(6'd14, 0, 27'h801, 1'b1);
  hold = now + 3;
  broadcast_at(hold + FILL_LEAD, FILL_REFILL, 7, 6'd13, 1, 1'b1, 27'h802, 1'b1, '0, pattern(27'h802, 6'd13));
  for (int k = 0; k < 6; k++) begin
    load(27'h800, 6'd13, k);
    load(27'h801, 6'd14, k);
  end
  load(27'h802, 6'd13, 0);
  wait_responses(13, 80);
  other = 0;
  for (int k = 0; k < look_cycle.size(); k++) begin
    if (look_cycle[k] > hold && look_cycle[k] <= hold + FILL_LEAD + 1) begin
      check(look_set_log[k] != 13, $sformatf("lookup of the held set in cycle %0d", look_cycle[k]));
      if (look_set_log[k] == 14)
        other++;
    end
  end
  check(other > 0, "no lookup of another set during the hold");
  for (int k = 0; k < 6; k++) begin
    check_load(2 * k, rotated(pattern(27'h800, 6'd13), k));
    check_load(2 * k + 1, rotated(pattern(27'h801, 6'd14), k));
  end
  check_load(12, pattern(27'h802, 6'd13));
  finish_test();
endtask

// Case 8: a clear broadcast empties every valid bit in one cycle
task automatic case_clear();
  int clear_at;
  int misses;
  start("clear");
  install(6'd1, 0, 27'hA00, 1'b1);
  install(6'd2, 3, 27'hA01, 1'b1);
  install(6'd63, 1, 27'hA02, 1'b1);
  clear_at = now + 5;
  broadcast_at(clear_at, FILL_CLEAR, 0, 6'd0, 0, 1'b0, '0, 1'b0, '0, '0);
  while (now <= clear_at + 1) begin
    @(negedge clk);
    if (now == clear_at + 1)
      check(dut.u_tag.line_valid[1] == 4'b0001 && dut.u_tag.line_valid[63] == 4'b0010, "valid bits gone before the clear");
  end
  @(negedge clk);
  for (int s = 0; s < SETS; s++)
    check(dut.u_tag.line_valid[s] == 4'b0000, $sformatf("set %0d valid after the clear", s));
  misses = miss_log_line.size();
  load(27'hA01, 6'd2, 0);
  wait_misses(misses + 1, 40);
  tick(4);
  broadcast_at(now + 4, FILL_REFILL, miss_log_entry[misses], 6'd2, 0, 1'b0, '0, 1'b0, '0, pattern(27'hA01, 6'd2));
  wait_responses(1, 40);
  check_load(0, pattern(27'hA01, 6'd2));
  finish_test();
endtask

// Case 9: store commit, drop, resolve, fault and a hit without W
task automatic case_store_commit();
  logic [127:0] line;
  start("store commit");
  install(6'd33, 0, 27'h900, 1'b1);
  install(6'd36, 2, 27'h903, 1'b0);
  drop_at[1] = 1'b1;
  store(27'h900, 6'd33, 16'h0002, {16{8'h31}});
  store(27'h900, 6'd33, 16'h0004, {16{8'h32}});
  store(27'h901, 6'd34, 16'hF000, {16{8'h33}});
  store(27'h902, 6'd35, 16'h0F00, {16{8'h34}});
  store(27'h903, 6'd36, 16'h00F0, {16{8'h35}});
  wait_misses(3, 40);
  check(miss_log_store.size() == 3 && miss_log_store[0] && miss_log_store[1] && miss_log_store[2], "store misses not flagged");
  check(miss_log_line.size() == 3 && miss_log_line[2] == {27'h903, 6'd36}, "hit without W not sent as a store miss");
  tick(4);
  broadcast_at(now + 4, FILL_RESOLVE, miss_log_entry[0], 6'd34, 0, 1'b0, '0, 1'b0, 28'h1234567, '0);
  broadcast_at(now + 5, FILL_FAULT, miss_log_entry[1], 6'd35, 0, 1'b0, '0, 1'b0, '0, '0);
  broadcast_at(now + 6, FILL_RESOLVE, miss_log_entry[2], 6'd36, 0, 1'b0, '0, 1'b0, 28'h7654321, '0);
  wait_responses(5, 60);
  check(resp_status[0] == STATUS_DONE && resp_status[1] == STATUS_DONE && resp_status[2] == STATUS_DONE, "store status");
  check(resp_status[3] == STATUS_PAGE_FAULT, "faulted store status");
  check(resp_status[4] == STATUS_DONE, "store without W status");
  tick(10);
  check(drain_data.size() == 3, $sformatf("%0d drains, expected 3", drain_data.size()));
  if (drain_data.size() == 3) begin
    check(drain_hit[0] && drain_set[0] == 6'd33 && drain_mask[0] == 16'h0002 && drain_data[0][15:8] == 8'h31, "committed store hit drain");
    check(!drain_hit[1] && drain_set[1] == 6'd34 && drain_ppn[1] == 28'h1234567 && drain_mask[1] == 16'hF000, "store miss drain");
    check(!drain_hit[2] && drain_set[2] == 6'd36 && drain_ppn[2] == 28'h7654321, "store without W drain");
  end

  // Only the committed store reached the line
  line = merged(pattern(27'h900, 6'd33), 16'h0002, {16{8'h31}});
  load(27'h900, 6'd33, 0);
  wait_responses(6, 40);
  check_load(5, line);
  finish_test();
endtask

// Full-slice store skips the read, and a hit stream answers once per cycle
task automatic case_stream();
  logic [127:0] line;
  start("stream");
  install(6'd9, 0, 27'hB00, 1'b1);
  install(6'd10, 1, 27'hB01, 1'b1);
  for (int k = 0; k < 12; k++)
    load(27'hB00, 6'd9, k);
  wait_responses(12, 60);
  check(resp_cycle[11] - resp_cycle[0] == 11, $sformatf("12 hits took %0d cycles", resp_cycle[11] - resp_cycle[0] + 1));
  for (int k = 0; k < 12; k++)
    check_load(k, rotated(pattern(27'hB00, 6'd9), k));
  store(27'hB01, 6'd10, 16'hFFFF, {8{16'hBEEF}});
  load(27'hB01, 6'd10, 0);
  wait_responses(14, 60);
  check_load(13, {8{16'hBEEF}});
  check(full_merges == 1, $sformatf("%0d full-slice merges", full_merges));
  check(full_merge_reads == 0, "full-slice store read the data macro");
  finish_test();
endtask

// prot_miss for every hold of a set with one store miss: high from the cycle
// before the miss leaves on miss_ (its tag compare) until its drain
task automatic check_prot_miss(input logic [SET_BITS-1:0] set, input int miss_at, input int drain_at, output int covered);
  int hold;
  int sample;
  bit expected;
  covered = 0;
  for (int k = 0; k < hold_cycle.size(); k++) begin
    hold = hold_cycle[k];
    sample = -1;
    for (int p = 0; p < prot_cycle.size(); p++) begin
      if (prot_cycle[p] == hold + PROT_LATENCY)
        sample = p;
    end
    check(sample >= 0, $sformatf("no prot_miss sample for the hold in cycle %0d", hold));
    if (sample >= 0) begin
      expected = hold_set_log[k] == int'(set) && hold + 1 >= miss_at - 1 && hold + 1 <= drain_at;
      if (expected)
        covered++;
      check(prot_miss_log[sample] == expected,
            $sformatf("prot_miss %0d for a hold of set %0d in cycle %0d, miss in %0d, drain in %0d",
                      prot_miss_log[sample], hold_set_log[k], hold, miss_at, drain_at));
    end
  end
endtask

// The start of the prot_miss window, with the hold one cycle either side of
// the store's lookup
task automatic case_prot_miss_start();
  int covered;
  int hold;
  int fault_at;
  for (int offset = -1; offset <= 2; offset++) begin
    start($sformatf("store miss protection offset %0d", offset));
    hold = now + 4;
    broadcast_at(hold + FILL_LEAD, FILL_FAULT, 7, 6'd24, 0, 1'b0, '0, 1'b0, '0, '0);
    tick(hold - offset - now);
    store(27'h1234, 6'd24, 16'h0F00, {16{8'h3C}});
    wait_misses(1, 40);
    check(accept_cycle[0] == hold - offset, "store not taken in the cycle it was offered");
    tick(6);
    check_prot_miss(6'd24, miss_log_cycle[0], now + 1000, covered);
    check(covered == (offset >= 1 ? 1 : 0), $sformatf("%0d holds in the window", covered));

    // A faulted store miss never drains and stops counting once the fault is
    // written, although its response is still held
    tick(4);
    ld_ready = 1'b0;
    fault_at = now + 4;
    broadcast_at(fault_at, FILL_FAULT, miss_log_entry[0], 6'd24, 0, 1'b0, '0, 1'b0, '0, '0);
    broadcast_at(fault_at + FILL_LEAD, FILL_FAULT, 7, 6'd24, 0, 1'b0, '0, 1'b0, '0, '0);
    broadcast_at(fault_at + 1 + FILL_LEAD, FILL_FAULT, 7, 6'd24, 0, 1'b0, '0, 1'b0, '0, '0);
    tick(fault_at + FILL_LEAD + 4 - now);
    check(resp_data.size() == 0, "response taken with ld_ready low");
    ld_ready = 1'b1;
    wait_responses(1, 40);
    check(resp_status[0] == STATUS_PAGE_FAULT, "store fault status");
    check_prot_miss(6'd24, miss_log_cycle[0], fault_at + 1, covered);
    check(covered == (offset >= 1 ? 3 : 2), $sformatf("%0d holds in the window up to the fault", covered));
    finish_test();
  end
endtask

// A store miss is refused and replayed, resolved, committed and held in the
// merge buffer, then drains. Holds of its set every six cycles see prot_miss
// throughout, and holds of another set never do.
task automatic case_prot_miss_window();
  int first;
  int resolve_at;
  int refused;
  int covered;
  int released;
  start("store miss protection window");
  wr_ready = 1'b0;
  refuse_before = now + 45;
  first = now + 3;
  for (int k = 0; k < 18; k++)
    broadcast_at(first + 6 * k + FILL_LEAD, FILL_FAULT, 7, k % 4 == 3 ? 6'd25 : 6'd24, 0, 1'b0, '0, 1'b0, '0, '0);
  tick(first + 1 - now);
  store(27'h1234, 6'd24, 16'h0F00, {16{8'h3C}});

  // Resolve once a miss is taken
  while (!(miss_log_taken.size() > 0 && miss_log_taken[miss_log_taken.size() - 1]) && now < first + 80)
    tick(1);
  refused = 0;
  for (int k = 0; k < miss_log_taken.size(); k++) begin
    if (!miss_log_taken[k])
      refused++;
  end
  check(refused >= 2, $sformatf("store miss refused %0d times", refused));
  tick(4);
  resolve_at = now + 4;
  while (schedule.exists(resolve_at))
    resolve_at++;
  broadcast_at(resolve_at, FILL_RESOLVE, miss_log_entry[miss_log_entry.size() - 1], 6'd24, 0, 1'b0, '0, 1'b0, 28'h0C0FFEE, '0);
  wait_responses(1, 40);
  tick(24);
  check(drain_data.size() == 0, "drained with wr_ready low");
  wr_ready = 1'b1;
  while (drain_data.size() == 0 && now < first + 200)
    tick(1);
  check(drain_data.size() == 1, "store miss did not drain");
  while (now < first + 6 * 18 + FILL_LEAD + 4)
    tick(1);
  if (drain_data.size() == 1) begin
    check(!drain_hit[0] && drain_ppn[0] == 28'h0C0FFEE && drain_set[0] == 6'd24, "store miss drain fields");
    check_prot_miss(6'd24, miss_log_cycle[0], drain_cycle[0], covered);
    check(covered >= 10, $sformatf("only %0d holds in the window", covered));
    released = 0;
    for (int k = 0; k < hold_cycle.size(); k++) begin
      if (hold_set_log[k] == 24 && hold_cycle[k] + 1 > drain_cycle[0])
        released++;
    end
    check(released >= 2, $sformatf("only %0d holds after the drain", released));
  end
  finish_test();
endtask

// A store through a synonym misses and is resolved with install as a store
// hit on the resident way. It is protected from then on, merges into that way
// and drains with wr_hit. A load of the same slice behind it sees its bytes.
task automatic case_resolve_install();
  logic [127:0] wdata;
  logic [127:0] line;
  int           hold;
  int           sample;
  start("resolve with install");
  install(6'd26, 1, 27'h1500, 1'b1);
  wdata = {16{8'hC3}};
  line = merged(pattern(27'h1500, 6'd26), 16'h00F0, wdata);
  wr_ready = 1'b0;
  store(27'h1600, 6'd26, 16'h00F0, wdata);
  load(27'h1500, 6'd26, 6);
  wait_misses(1, 40);
  check(miss_log_store[0] && miss_log_line[0] == {27'h1600, 6'd26}, "synonym store not sent as a store miss");
  tick(4);
  check(resp_data.size() == 0, "load passed the unresolved store");

  // Open store miss before the resolve
  hold = now + 2;
  broadcast_at(hold + FILL_LEAD, FILL_FAULT, 7, 6'd26, 0, 1'b0, '0, 1'b0, '0, '0);
  broadcast_at(hold + FILL_LEAD + 2, FILL_RESOLVE, miss_log_entry[0], 6'd26, 1, 1'b1, '0, 1'b0, '0, '0);
  tick(hold + PROT_LATENCY - now + 1);
  sample = prot_cycle.size() - 1 - (now - 1 - (hold + PROT_LATENCY));
  check(prot_cycle[sample] == hold + PROT_LATENCY, "prot sample index");
  check(prot_miss_log[sample] && prot_log[sample] == 4'b0000, $sformatf("before the resolve: prot_miss %0d prot_ways %b", prot_miss_log[sample], prot_log[sample]));

  // Store hit on way 1 after the resolve, committed and merged
  wait_responses(2, 40);
  check(resp_status[0] == STATUS_DONE, "store status");
  check_load(1, rotated(line, 6));
  tick(6);
  check(drain_data.size() == 0, "drained with wr_ready low");
  hold = now + 2;
  broadcast_at(hold + FILL_LEAD, FILL_FAULT, 7, 6'd26, 0, 1'b0, '0, 1'b0, '0, '0);
  tick(hold + PROT_LATENCY - now + 1);
  sample = prot_cycle.size() - 1 - (now - 1 - (hold + PROT_LATENCY));
  check(!prot_miss_log[sample] && prot_log[sample] == 4'b0010, $sformatf("after the resolve: prot_miss %0d prot_ways %b", prot_miss_log[sample], prot_log[sample]));

  // Drain as a store hit, then the way is free
  wr_ready = 1'b1;
  tick(6);
  check(drain_data.size() == 1, "store did not drain");
  if (drain_data.size() == 1) begin
    check(drain_hit[0] && drain_set[0] == 6'd26 && drain_way[0] == 2'd1 && drain_mask[0] == 16'h00F0, "drain fields of the resolved store");
    check(drain_data[0][63:32] == wdata[63:32], "drain data of the resolved store");
  end
  hold = now + 2;
  broadcast_at(hold + FILL_LEAD, FILL_FAULT, 7, 6'd26, 0, 1'b0, '0, 1'b0, '0, '0);
  tick(hold + PROT_LATENCY - now + 1);
  sample = prot_cycle.size() - 1 - (now - 1 - (hold + PROT_LATENCY));
  check(!prot_miss_log[sample] && prot_log[sample] == 4'b0000, "way still protected after the drain");

  // The bytes are in way 1 of the data macro
  load(27'h1500, 6'd26, 0);
  wait_responses(3, 40);
  check_load(2, line);
  finish_test();
endtask

// A store hit fires from the look-ahead copy with a load of its slice right
// behind it, either queued or still in the input register. A held set in
// front backs the queue up, and the load follows the store by 0 to 5 cycles.
task automatic case_lookahead_store();
  logic [127:0] line;
  int           hold;
  for (int gap = 0; gap <= 5; gap++) begin
    start($sformatf("look-ahead store gap %0d", gap));
    install(6'd27, 0, 27'h1700, 1'b1);
    install(6'd28, 2, 27'h1800, 1'b1);
    line = merged(pattern(27'h1700, 6'd27), 16'h0100, {16{8'h5A}});
    hold = now + 3;
    broadcast_at(hold + FILL_LEAD, FILL_FAULT, 7, 6'd28, 0, 1'b0, '0, 1'b0, '0, '0);
    tick(hold - now);
    load(27'h1800, 6'd28, 0);
    store(27'h1700, 6'd27, 16'h0100, {16{8'h5A}});
    tick(1 + gap);
    load(27'h1700, 6'd27, 3);
    load(27'h1700, 6'd27, 0);
    wait_responses(4, 60);
    check(look_cycle.size() > 0 && look_cycle[0] > hold + FILL_LEAD, "held load looked up during the hold");
    check_load(0, pattern(27'h1800, 6'd28));
    check(resp_status[1] == STATUS_DONE, "store status");
    check_load(2, rotated(line, 3));
    check_load(3, line);
    finish_test();
  end
endtask

// Store hits merge and drain while refills with install arrive every second
// cycle, and the loads waiting on those refills get their data.
task automatic case_refill_stream();
  logic [127:0] line;
  start("refill stream");
  install(6'd50, 0, 27'hD00, 1'b1);
  for (int k = 0; k < 6; k++)
    load(27'hD10 + k, 6'(52 + k), k);
  store(27'hD00, 6'd50, 16'h0101, {16{8'h44}});
  store(27'hD00, 6'd50, 16'h1010, {16{8'h55}});
  load(27'hD00, 6'd50, 0);
  wait_misses(6, 40);
  tick(4);
  for (int k = 0; k < 6; k++)
    broadcast_at(now + 4 + 2 * k, FILL_REFILL, load_entry[{27'hD10 + k, 6'(52 + k)}], 6'(52 + k), 1, 1'b1, 27'hD10 + k, 1'b1, '0,
                 pattern(27'hD10 + k, 6'(52 + k)));
  wait_responses(9, 80);
  for (int k = 0; k < 6; k++)
    check_load(k, rotated(pattern(27'hD10 + k, 6'(52 + k)), k));
  line = merged(pattern(27'hD00, 6'd50), 16'h0101, {16{8'h44}});
  line = merged(line, 16'h1010, {16{8'h55}});
  check_load(8, line);
  tick(10);
  check(drain_data.size() == 2, "store hits did not drain");
  for (int k = 0; k < 6; k++)
    load(27'hD10 + k, 6'(52 + k), 0);
  wait_responses(15, 80);
  for (int k = 0; k < 6; k++)
    check_load(9 + k, pattern(27'hD10 + k, 6'(52 + k)));
  finish_test();
endtask

// Responses stall and resume under ld_ready, the queue fills without loss and
// req_ready falls while it is full.
task automatic case_backpressure();
  logic [15:0] lfsr;
  int          ready_low;
  int          count;
  start("backpressure");
  install(6'd21, 0, 27'hE00, 1'b1);
  install(6'd22, 1, 27'hE01, 1'b1);
  count = 3 * QUEUE_DEPTH;
  for (int k = 0; k < count; k++)
    load(k % 3 == 0 ? 27'hE01 : 27'hE00, k % 3 == 0 ? 6'd22 : 6'd21, k % 16);
  lfsr = 16'hACE1;
  ready_low = 0;
  ld_ready = 1'b0;
  tick(2 * QUEUE_DEPTH);
  while (resp_data.size() < count && ready_low < 4000) begin
    @(negedge clk);
    lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    ld_ready = lfsr[0] | lfsr[3];
    if (!req_ready)
      ready_low++;
  end
  ld_ready = 1'b1;
  check(ready_low > 0, "req_ready never fell with the queue full");
  wait_responses(count, 40);
  for (int k = 0; k < count; k++)
    check_load(k, rotated(pattern(k % 3 == 0 ? 27'hE01 : 27'hE00, k % 3 == 0 ? 6'd22 : 6'd21), k % 16));
  finish_test();
endtask

// Reset in mid-traffic: every valid and ready output is low during reset, and
// a request offered in the first cycle after it is taken and looked up.
task automatic case_reset();
  int low_errors;
  start("reset");
  install(6'd23, 0, 27'hF00, 1'b1);
  wr_ready = 1'b0;
  for (int k = 0; k < 6; k++)
    load(27'hF10 + k, 6'd23, 0);
  store(27'hF00, 6'd23, 16'h0001, {16{8'h66}});
  tick(6);
  rst_n = 1'b0;
  request_fifo.delete();
  low_errors = 0;
  repeat (16) begin
    @(negedge clk);
    if (req_ready || ld_valid || miss_valid || wr_valid || prot_ways != '0)
      low_errors++;
  end
  check(low_errors <= 1, $sformatf("outputs high during reset in %0d cycles", low_errors));
  ack_due.delete();
  ack_qidx.delete();
  ack_taken.delete();
  ack_entry.delete();
  schedule.delete();
  miss_log_line.delete();
  miss_log_entry.delete();
  resp_data.delete();
  accept_cycle.delete();
  wr_ready = 1'b1;
  rst_n = 1'b1;
  load(27'hF00, 6'd23, 0);
  tick(4);
  check(accept_cycle.size() == 1 && accept_cycle[0] <= now - 2, "request after reset not taken within 2 cycles");
  wait_misses(1, 20);
  check(miss_log_line.size() == 1 && miss_log_line[0] == {27'hF00, 6'd23}, "line still valid after reset");
  tick(4);
  broadcast_at(now + 4, FILL_REFILL, miss_log_entry[0], 6'd23, 0, 1'b0, '0, 1'b0, '0, pattern(27'hF00, 6'd23));
  wait_responses(1, 40);
  check_load(0, pattern(27'hF00, 6'd23));
  check(drain_data.size() == 0, "store drained across reset");
  finish_test();
endtask

// BIST access through the west-edge registers: a write, a read compared with
// the right and the wrong value, and a clear of the fail flags
task automatic bist_cycle(input bit ce, input bit we, input bit data, input bit check, input bit expect_one, input bit clear);
  @(negedge clk);
  bist_ce = ce;
  bist_we = we;
  bist_data = data;
  bist_check = check;
  bist_expect = expect_one;
  bist_clear = clear;
endtask

task automatic case_bist();
  start("bist access");
  @(negedge clk);
  bist_sel = 1'b1;
  bist_addr = 8'd5;
  bist_cycle(1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0);
  bist_cycle(1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0);
  bist_cycle(1'b0, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0);
  bist_cycle(1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0);
  tick(3);
  check(bist_fail == 5'b00000, $sformatf("bist_fail %b after a matching read", bist_fail));
  bist_cycle(1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0);
  bist_cycle(1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0);
  bist_cycle(1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0);
  tick(3);
  check(bist_fail == 5'b11111, $sformatf("bist_fail %b after a mismatching read", bist_fail));
  bist_cycle(1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1);
  bist_cycle(1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0);
  tick(3);
  check(bist_fail == 5'b00000, "bist_fail not cleared");
  check(look_cycle.size() == 0, "lookup during BIST");
  bist_sel = 1'b0;
  finish_test();
endtask

task automatic run_cases();
  case_latency();
  case_load_behind_store();
  case_store_forwarding();
  case_protection();
  case_refused_miss();
  case_refill_install();
  case_retag();
  case_hold();
  case_clear();
  case_store_commit();
  case_stream();
  case_prot_miss_start();
  case_prot_miss_window();
  case_resolve_install();
  case_lookahead_store();
  case_refill_stream();
  case_backpressure();
  case_reset();
  case_bist();
endtask
