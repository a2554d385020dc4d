Verification
============

The top-level testbench (``tb/vmu_tb.sv``) drives every port of ``vmu`` from
agents that play the sequencer, the four lanes, the memory fabric, the MMU, the
register host and the TAP host. A transaction-level reference model
(``tb/vmu_ref.sv``) computes what each accepted command must produce, and the
agents check the unit against it as the transfers happen. The bench was written
from the Interface chapter alone. It does not look inside ``dut``, so the same
runs serve the RTL, the synthesised netlist and the final netlist.

Structure
---------

=========================  ==========================================================
file                       content
=========================  ==========================================================
``tb/vmu_tb.sv``           top: clocks, resets, ``dut``, agents, global checks, run selection
``tb/vmu_helpers.svh``     partner settings, waits, register and TAP helpers, reset pulses
``tb/vmu_tests.svh``       the test programs, one task per run
``tb/vmu_ref.sv``          package ``vmu_ref_pkg``: page table, memory copies, reference model, scoreboard queues
``tb/vmu_seq_agent.sv``    command source and completion checker
``tb/vmu_lane_agent.sv``   one lane: load beat sink with random ready, store and index source with random valid
``tb/vmu_axi_memory.sv``   AXI4 slave memory with one ID, random latencies, error injection, a mode that raises each ready only after its valid, and fabric rules
``tb/vmu_mmu_model.sv``    MMU answering from the page table, one request outstanding
``tb/vmu_reg_host.sv``     register host on ``reg_clk``
``tb/vmu_tap_host.sv``     IEEE 1149.1 host on ``tck``
``tests/xcheck/``          four-state reset check in Icarus
``tests/formal/``          mutant proofs in SymbiYosys, and the rules that they assume checked in the bench runs
=========================  ==========================================================

The bench is built by Verilator with ``--binary --timing`` together with the RTL
and the macro models in ``models/ram/``, and each run is chosen by plusargs
(``+test=NAME +seed=N``). The clock period comes from ``+period_ns``. ``reg_clk``
runs at 4 ns and ``tck`` at 20 ns in every run, except while a test stops ``tck``
on purpose. ``+trace`` prints every transfer at the ports and every store element
that the model writes, which is the quickest way into a failure.

Every run ends with ``BENCH PASS`` or ``BENCH FAIL``. A mismatch prints an
``ERROR`` line with the cycle and the command number, and the run stops after 20
of them. A run also fails when nothing moves at any port for 20,000 cycles, or
when it passes its time limit (400 us of simulated time unless
``+time_limit_ns`` says otherwise).

Simulator processes that wait on a clock edge can see the values after that
edge in Verilator, so every sample of a ``dut`` output is taken in an
``always`` block, and tasks only post work to those blocks. Helper functions
live in classes because Verilator compiles them out of line there, which keeps
the build of the bench to about two minutes.

Reference model
---------------

The model keeps two copies of physical memory: the expected memory, updated in
command order when a command is accepted, and the fabric, which only the AXI
model writes. A line that nobody wrote reads as a hash of its address, so both
copies start equal without being filled. The page table maps virtual pages to a
PPN with R and W, and a page not in the table faults.

For each accepted command the model works out, in this order:

1. Illegal commands (the rules of the Commands section) expect status 3 at index
   0 and no lane beats in either direction. A flush expects status 0.
2. Each element address, then the lowest element that faults. A misaligned
   element expects status 3. A load from a page without R, or a store to a page
   without W, expects status 1, as does any page the MMU does not map. A load
   element whose line the fabric answers with an error expects status 2. A
   misaligned element that also meets a page fault or a bus error may report
   either, because the Interface chapter does not rank them.
3. Store data and index beats for every lane that takes part, offered from the
   cycle after acceptance. Indexed stores alternate index beat j and data beat j
   on each lane. These beats are offered even when the command faults.
4. For a load, the expected beats of every lane below the faulting element, with
   the bytes at or above the faulting element and past the vector masked. Data
   comes from the expected memory as it was before the command.
5. For a store, the bytes of every element below the faulting one are written to
   the expected memory in element order, so the higher element wins.

The bench changes the page table or the fabric behind the unit's back only when
the unit can hold nothing of them: after a flush, a BIST run or ``rst_n``, or for
pages and lines that were never touched. Lines that answer reads with an error
are marked before any access and are never installed, so a bus error does not
depend on timing. A write whose B response carries an error still lands in the
fabric, so the line buffer and memory agree afterwards.

After ``rst_n`` the stores that were in flight may or may not have reached the
fabric. The bench then requires that every byte that differs from the expected
memory was targeted by a store accepted since the last comparison, and takes the
fabric as the expected memory from there on.

Checks
------

The agents check these rules in every run.

================================  ============================================================
check                             rule
================================  ============================================================
load beats                        every beat of every lane in order, compared under its mask
completions                       one per command, in order, status within the allowed set, index
memory                            fabric equal to the expected memory whenever the unit is idle
valid stability                   lane load valids, ``axi_arvalid``, ``axi_awvalid``, ``axi_wvalid`` and ``mmu_req_valid`` hold with their data until the transfer
read requests                     ``arid`` 0, ``arlen`` 1, ``arsize`` 5, INCR, ``arcache`` 4'b0011, ``arprot`` 0, line aligned, at most eight outstanding
write requests                    ``awid`` 0, ``awlen`` 0, ``awsize`` 5, INCR, cache and prot as for reads, 32-byte aligned, ``wlast``, ``wstrb`` inside one 16-byte slice
read after write                  no AR raised for a line after a write to it was accepted on AW and before its B
MMU port                          at most one request outstanding
register port                     ``reg_ack`` one ``reg_clk`` cycle, only for an access in flight
idle                              ``STATUS.IDLE`` at 1 only when no write waits for B at the fabric
resets                            every valid and ready output of a domain low while its reset is low, at every edge and 10 ps after the reset falls
flush                             no write waiting for B when a flush completes (in the runs that enable it)
counters                          ``COMMANDS`` and ``TLB_MISSES`` against the bench's own counts at the end of every run
================================  ============================================================

The AXI model returns the line as it was when the AR was accepted. This is the
harshest legal fabric, because a read that passes an older write then shows
stale data. It also checks its own R stream for interleaving.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 10 40 40 10

   * - run
     - drives
     - checks beyond the common ones
     - review case
   * - workload
     - Hot pages loaded, then latency probes, unit-stride and strided hit phases, a peak phase of hits between cold misses, a store stream, and a sustained random mix.
     - The figures below.
     - B3, B4
   * - loads
     - Every mode and size, aligned and not, misses then hits, vectors of 512 bytes, six pages on one TLB set, random loads.
     - Data of every beat across TLB refills.
     - L2
   * - stores
     - Every mode and size as misses and read back, store hits, full and partial slices, byte stores one cycle apart into one slice and then a load (line cached and not), indexed stores hitting one address, slow B responses, stores behind an undrained store miss to their slice with AW held, a fabric that raises AWREADY, WREADY and ARREADY only after the valid, a random mix.
     - Read back through later loads and against the fabric. The stores behind the held store miss complete while AW is still held.
     - O3
   * - faults
     - Page faults on loads and stores, a store that starts on an unmapped page or crosses a faulting page into cached lines with a slow MMU, misaligned elements in every mode, illegal commands, SLVERR and DECERR on R and on B, a line answering with an error loaded ten times through all four banks (every request queue entry), random faults.
     - Statuses and indexes, no store at or above the fault lands, a line read with an error is not installed (a later load reads the fabric again and gets good data), ERROR, ERROR_ADDR and RW1C.
     - O5, L4
   * - synonyms
     - Three virtual pages on one physical page, one of them read-only: loads through each, stores through one name and loads through another, a store miss to a line cached under another name, the same with that line in way 1, 2 or 3 behind lines of other pages, indexed loads and stores through two names to cold lines, two synonym misses to each of two cold lines with R held, one line answering with an error, nine rounds of a store resolved as a hit on way 3 and a store hit on way 3 with loads of ways 0 and 1 between them (five requests a bank a round, so every request queue entry takes each store).
     - Data through every name, a page fault through the read-only name, the lines of other pages in the set unchanged, one fabric read for each line of the synonym misses and a bus error for both elements of the failing line.
     - O1, O4
   * - order
     - Load A misses, store A drains, load A (O2), indexed loads to more lines than the miss queue holds, a load behind a store behind a load miss, store hits to four ways behind a miss to a fifth line, a synonym load beside a refill, a second miss at 16 distances from the refill, a fifth line loaded into a full set and loaded again, store hits held in each slot of the merge buffer by a held AW while four refills of their set run, a store hit drained with AR held while eight load misses wait for it, a refill into a full set whose other three lines are held by store hits with AW held (nine rounds that move the store hits through every request queue entry of bank 1, four with way 3 open and the store hits in each bank, then a load of the open line offered at 32 delays from the refill's miss), a store hit in bank 0 held by a load miss with R held while six load misses stream their refills and a load hit in bank 0 is offered at 12 delays into the hold of one of them, with and without gaps in R (96 rounds, the six misses on another page each round), a load hit right behind a store hit to another set of its bank and to another bank (nine rounds each, so that the store takes every request queue entry of bank 1), a load behind a store hit to its slice and a store miss to another set that waits 40 cycles for the MMU (nine rounds with the store miss in bank 1, so that it takes every request queue entry, and nine in bank 2), a load through a synonym, retagged while the refill of another set follows at 16 distances, in bank 1 and in bank 2, a load in bank 1 held by a store hit to its slice while a later store miss in bank 2 is resolved at 12 MMU latencies, random traffic with gaps in R.
     - Data and memory. A load behind a store to another set of its bank comes no later than one behind a store to another bank, with the store a hit or a miss waiting for translation. A retagged load takes the same number of cycles in bank 1 and in bank 2. The held load's beat comes at the same cycle whatever the MMU's latency for the later store miss. The fifth line of a full set with no protected way is installed (no second read), as is a refill with exactly one unprotected way, whichever way that is. All five writes reach the fabric within 300 cycles of AW being let go while AR is still held.
     - O2, L1
   * - flush
     - Flushes after stores, with B held, followed by new memory (under lines of eight sets, then under a whole line in each of the 64 sets) and by a new mapping, and inside random traffic.
     - No flush completion while B is held, new data and an MMU request for every page after a flush.
     - L3
   * - regs
     - Every register, address bits 1:0, writes to read-only registers, directed counter cases, counting off, STATUS while busy, write errors, every undefined address.
     - Values, COUNT_ENABLE, COUNT_CLEAR, IDLE with a translation or a write outstanding, RW1C, undefined addresses read 0.
     - 
   * - bist
     - IDCODE and IR scans through Pause-DR and Pause-IR, a command handshake in the cycle the start request reaches the controller, IR capture, BYPASS on every other code, a measured run, MBIST_START written with 1 over a stored 1, starts refused in five phases of a stream, a run with a stuck bit in the TLB macro, ``trst_n`` and ``rst_n`` during a run.
     - Pass bits, done, refused, running, no run from a second 1 without a 0 between, STATUS.BIST_ACTIVE, ``cmd_ready`` low during a run, no line or TLB entry after a run, macro 24 alone failing, status kept over ``trst_n`` and cleared by ``rst_n``.
     - L3, L5
   * - reset
     - A test-mode section (``test_mode`` changed only while ``rst_n`` and ``reg_rst_n`` are low, register accesses and commands with the register host on ``clk``), random inputs while every reset is low, each reset alone in mid-traffic, ``trst_n`` in Shift-IR and with ``tck`` stopped, ``rst_n`` and ``reg_rst_n`` in every clk cycle of a register access, all three together.
     - No transfer during a reset, ID reads in flight over ``rst_n`` complete with the right value (served before or after the reset), accesses over ``reg_rst_n`` are abandoned, an access on each port in the first cycle after each reset, state cleared by ``rst_n`` and kept over ``reg_rst_n``, a command offered during ``rst_n`` accepted at most 4 cycles after the cycle in which the bench releases it.
     - L4, L5
   * - random
     - Loads, stores and flushes of every kind with faults, misaligned elements, poisoned lines and random partners. An even seed makes the partners slower.
     - Everything above.
     - 

The five phases in which a BIST start must be refused are a miss waiting for the
MMU, a refill outstanding, a write waiting for B, store data not yet offered by
the lanes, and load beats held by the lanes. The injected BIST fault sets
``vmu_ram_fault_pkg::tlb_stuck_bit``, which the macro models in ``models/ram/``
read.

Figures
-------

=================================  ====================================================================
figure                             measured as
=================================  ====================================================================
``hit_bytes_per_cycle``            32 unit-stride loads of 512 bytes, 64-byte aligned, on lines already in the line buffer, all lanes ready: lane bytes divided by the cycles from the first to the last beat
``hit_elements_per_cycle``         32 strided loads of 64 elements of 8 bytes with a 16-byte stride (one element in each bank), on resident lines: elements delivered divided by the same window
``load_hit_latency_cycles``        the worst of four single-element load hits on an idle unit, from the cycle of the command handshake to the cycle of the first lane beat
``miss_address_latency_cycles``    the worst of four single-element loads to cold lines of translated pages on an idle unit, from the handshake cycle to the first cycle of ``axi_arvalid``
``bist_cycles``                    clk cycles from the first ``tck`` edge of the IR scan that loads MBIST_START to the end of the MBIST_STATUS read that shows done. The host waits 2,560 clk cycles (10N for the 256-word macros) before it starts polling
``peak_from_ns``, ``peak_to_ns``   first and last lane beat of the peak phase in the workload run: 48 unit-stride hit loads of 512 bytes alternating with 48 loads of 512 bytes to cold lines, with a fabric latency of 3 to 5 cycles
``store_bytes_per_cycle``          32 unit-stride stores of 512 bytes over the lines of the hit phases, after the peak phase, all partners ready: bytes strobed at W divided by the cycles from the first to the last W transfer
=================================  ====================================================================

Cycles are counted at rising edges of ``clk``, and a handshake seen at edge n
followed by a beat at edge n+10 is a latency of 10.

Four-state check
----------------

``tests/xcheck/run.sh`` builds the RTL with the macro models and the kit's
sequential cell models in Icarus (``iverilog -g2012``) and resets the unit with
every input at a known value and ``tck`` stopped. From 20 cycles after the
resets end it checks, at every falling edge of ``clk``, that no valid, ready or
acknowledge output, no ``cmd_done_*`` output and not ``tdo`` is X or Z, then
starts ``tck``, and then runs one load through a TLB miss and a line miss with
minimal partners. While ``axi_arvalid`` or ``mmu_req_valid`` is high their
address fields must be known as well. The script exits non-zero unless the
simulation prints ``XCHECK PASS``. ``+unknown_cmd_valid`` (also ``_reg_req``,
``_tms``, ``_mmu_req_ready``) leaves that input at X to show the check failing.
``CELL_MODELS`` overrides the list of kit cell models.

Resets at power-up
------------------

Every run starts with the resets released and lowers them 50 ps in, before the
first clock edge. The flops with an asynchronous reset (the reset synchronisers
and the units' reset copies) then see an edge, so from a random or all-ones
start no unit runs a clock edge on its power-up state. Gate-level runs from
such starts are how the sign-off tool checks the netlists, and with ``rst_n``
low from time 0 they failed on RTL assertions at the first edge.

Netlist checks
--------------

The sign-off tool runs every bench run on the synthesized and the final netlist
of each level, and measures coverage (90% of lines and branches, run in CI).
The project adds three checks on the final netlists, under ``tests/netlist/``
(``make netlist-scan``, ``make netlist-xcheck``, ``make netlist-bist``, and
``make netlist-cases`` for the bad inputs in ``tests/cases/netlist/``):

* Scan shift. The chains are traced in the netlists themselves (scan_in to
  scan_out through SI and QN, buffers, inverters and lockup latches), every scan
  flop must lie on exactly one chain, and Icarus shifts a marker through every
  chain of the bank alone and of the top with its four banks, which must come
  out after exactly the traced length with the traced polarity.
* Four-state reset. The top with its banks, every flop starting at X, reset at
  the minimum lengths with ``tck`` stopped: no control output (valid, ready,
  acknowledge, last, ``cmd_done_*``, ``tdo``) and no flop behind one may be X
  from 4 cycles after reset, and one load through a TLB miss and a line miss
  completes. Data outputs fed by flops without reset stay X and are listed.
* Memory BIST from the TAP. Each pass bit of the controller is traced in the
  netlist through one wrapper's fail flag to one macro, which must follow the
  macro numbers of the Interface chapter, and the netlist must hold 25 macros.
  Icarus then drives only the TAP pins, ``clk``, ``reg_clk`` and the resets of
  the top with its banks. It reads IDCODE and measures the length of every data
  register with ``clk`` stopped, then runs March C- three times: clean, where
  every pass bit must be 1 within 5,000 ``clk`` cycles from the start
  instruction to the status read, then with a stuck read bit in the TLB (through
  ``vmu_ram_fault_pkg``) and in ``u_bank2``'s way 1 tag macro (forced on the
  model's read data), each of which must be reported at its own macro alone.
  The bad inputs are a bank that never compares, 24 macros expected, a missing
  netlist and a time-out.

Scan structure
~~~~~~~~~~~~~~

In func, bist and tap mode ``scan_en`` is held at 0, so no SI pin captures, yet
the setup of the SI pins is still timed there. The hops from a lockup latch into
an SI pin are the ones that fail at SS in tap mode: ``scan_lockup_4_8`` into
``u_bist.bist_active`` by 320.7 ps in r33, and ``scan_lockup_3_6`` into
``u_front.u_return.fifo[8][28]`` by 316.6 ps in r32. Those paths can be cut in
the modes that hold ``scan_en`` at 0 only while the final netlist has the
structure below, and ``scripts/checks/scan_structure.tcl`` checks it at each
level with the reader of ``tests/netlist/``. It runs in ``make own-checks``
(status file ``scan-structure``).

* Every latch is a ``DLLx1`` named ``scan_lockup_*``. The RTL has no latch, so
  every latch in a final netlist must be a lockup latch that
  ``flow/scripts/scan_stitch.tcl`` placed.
* The output of every lockup latch reaches, through buffers (``BUF*``, ``HB*``)
  alone, at least one scan input and nothing else. A scan input is the SI pin of
  a scan flop (``SDF*``), the ``scan_in`` pin of a bank at the top, or a
  ``scan_out`` port. Any other load, such as a D pin, a gate or a clock pin,
  fails with its instance and pin, and so does a second driver on the way.
* Every SE pin of a scan flop and of a clock gate (``ICG*``), and at the top the
  ``scan_en`` pin of each bank, is driven from the ``scan_en`` port through
  buffers alone. An inverter or other gate, a tie cell, a constant, another port
  or an undriven net fails.

The clock gates are part of the rule because synthesis ties their SE low and
``flow/scripts/scan_swap.tcl`` then connects every one of them to ``scan_en``,
so that gated flops shift (specification, section Test). Flops without scan have
no SE pin and are not looked at. The check fails on a missing or unreadable
netlist and on any statement or pin connection that the reader cannot parse.
It does not look at the lockup latches' D side or clocks, nor at the order of
the chains, which the scan shift check traces.

The bank's final netlist (r13) and r33's top netlist pass, in about 11 seconds
for both:

==============================================  ==========  ==========
item                                            bank (r13)  top (r33)
==============================================  ==========  ==========
lockup latches (``DLLx1``)                      8           16
SI pins that they reach                         0           8
bank ``scan_in`` pins that they reach           0           0
``scan_out`` ports that they reach              8           8
buffers between the latches and those inputs    8           58
SE pins of scan flops                           4,190       10,040
SE pins of clock gates                          53          82
bank ``scan_en`` pins                           0           4
buffers in the ``scan_en`` tree                 162         251
==============================================  ==========  ==========

At the top no lockup latch feeds a bank, because every chain passes through the
banks before the top's own flops. The bad inputs that were seen to fail are in
``tests/cases/checks/README.md``.

Checks seen failing
-------------------

Every check was seen to fail once on a bad input. Most failed first on real
faults of the RTL or the bench while the bench was brought up (data, completions,
memory, STATUS, register acknowledge, watchdog). The others were made to fail
with a wrapper around ``vmu`` that corrupted one port at a time, in a local
build that is not kept in the repository:

=================================  ===========================================
corruption                         check that failed
=================================  ===========================================
``arlen`` off by one               read request fields
``arid`` 1                         read request fields
``wstrb`` across both slices       write request strobes
``araddr`` changed while held      valid stability
``ld_valid`` dropped while held    valid stability
one load data bit inverted         load beats
``tdo`` inverted                   IDCODE
``reg_ack`` two cycles long        register port
``cmd_ready`` high in reset        resets
fault index off by one             completions
second MMU request                 MMU port
B errors hidden from the unit      ERROR register
extra completion pulse             completions
``cmd_ready`` late after reset     first access after ``rst_n``
=================================  ===========================================

The four-state check fails with ``+unknown_cmd_valid`` because ``cmd_ready``
becomes X.

Mutants
-------

The sign-off tool draws mutants of the RTL and runs the bench on each (``make
mutants``, in CI). On the frozen RTL the top's draw catches 29 of 30 and 19 of 20
in control logic (on ``d6d0db6``), and the bank's 30 of 30 and 18 of 20 (run
r41). The top's survivor 18, the BIST controller's synchronised status request
inverted, leaves the handshake running as a free oscillator, so the TAP's copy
of the status is only fresher and the pins show no difference. The BIST unit
bench (``tests/periph/bist_tb.sv``) checks the handshake cycle by cycle and fails
on it (tried on a scratch copy of the RTL). In r42's whole sign-off run on
``1420554`` (the same RTL and bench) the top's draw caught 28 of 30, with one
more proved equivalent by the check: its own proof of mutant 29, the reset of
``u_bank1``'s data wrapper fail flag held inactive, wrote an empty log under its
20 s CPU limit, so that run counted 29 as a survivor. The clean-clone CI run on
``f56bbab`` proved 29 equivalent with the same check. Directed cases in run
``order`` were added for five survivors of earlier draws (run record "r19: the
top routed, streamed and run through sign-off", section Mutant survivors). The
three below cannot be reached from the ports, and ``make formal`` proves each of
them equivalent to the RTL under one rule of the unit's surroundings:

.. list-table::
   :header-rows: 1
   :widths: 6 8 56 30

   * - no.
     - level
     - mutant
     - rule that the proof assumes
   * - 100
     - top
     - ``rtl/front/vmu_cmd_queue.sv:154``: ``rst_n`` stuck at 1 in ``if (!rst_n)`` for ``done_valid_q``, which then takes ``complete`` in reset
     - the front's reset lasts at least two ``clk`` edges
   * - 94
     - bank
     - ``rtl/bank/vmu_bank_queue.sv:528``: ``entry_store[1]`` stuck at 0 in ``entry_data[i] <= fill_data``, so entry 1 takes the refill data even as a store
     - no refill broadcast names a miss queue entry that a store waits on
   * - 102
     - bank
     - ``rtl/bank/vmu_bank_queue.sv:531``: ``entry_store[5]`` stuck at 1 in ``entry_store[i] && fill_install`` for ``entry_way``, so entry 5 takes ``fill_way`` even as a load
     - no store resolve names a miss queue entry that a load waits on

Mutant 100 shows only after a reset of one edge. The first reset edge clears
``count``, so from the second edge on ``complete`` is 0 and the mutant's
``done_valid_q`` clears as well. In the cycle between the two edges it may
still be 1, which ``cmd_done_valid`` masks with ``rst_n`` but ``ev_command``
does not. The register file takes ``ev_command`` into a register that the same
reset clears, so its proof covers the command queue together with
``vmu_regs_file``. Both units take their reset from copies of the synchronised
core reset that are alike (``u_front_reset``, ``u_regs_reset``), so the miter
drives one ``rst_n`` into both.

Mutants 94 and 102 change an entry only when a broadcast of the wrong kind names
the miss queue entry that it waits on. A store miss is answered by a store
resolve or a fault, and a load miss by a refill, retag, fault or bus error
(Ordering, replay and errors, sections Misses and replay and Stores). Mutant
102 needs its rule as well, because ``commit_way`` shows the way of a load's
answer in every cycle, valid or not.

Proofs
~~~~~~

``tests/formal/run.sh`` writes each mutant into a copy of its module by a text
replacement, renames the copy with ``_mutant`` and fails if the text is not
found exactly once. A miter (``cmd_queue_miter.sv``, ``bank_queue_miter.sv``)
drives the original and the mutated module from the same inputs and asserts
that every output is equal in every cycle. It also asserts that every register
of the two copies is equal (``done_valid_q`` apart in the cycle after a first
reset edge), so that induction closes, and both copies start from one
arbitrary state, reset or not. In the bank the queue indexes must also start
below ``DEPTH``, which they stay from reset on, because an array read past the
end is undefined and would differ between the copies. The RTL's own assertions
are removed rather than assumed, so each proof rests on its rule alone. The
rules are ``assume`` statements in the miters, each with its reason.

Each proof is k-induction with SymbiYosys (``smtbmc`` on z3) over two steps,
which holds at any depth. Every miter is also run without its rule, asserting
the outputs alone, and must then fail, which shows that the mutant is applied
and reaches an output. For mutant
100 a cover run shows that the two ``done_valid_q`` do differ under the rule.
``make formal`` runs in CI and fails on any task that ends otherwise, including
an undecided or timed-out proof (300 s per task):

======================================  ========================  ======  ========
task                                    expected and seen         steps   time (s)
======================================  ========================  ======  ========
``cmd_queue_done_valid_q``              pass, induction           2       1
``cmd_queue_done_valid_q_open``         fail, a one-edge reset    1       1
``cmd_queue_done_valid_q_differs``      cover reached             1       1
``bank_queue_entry_data``               pass, induction           2       9
``bank_queue_entry_data_open``          fail                      1       7
``bank_queue_entry_way``                pass, induction           2       9
``bank_queue_entry_way_open``           fail                      1       6
``reset_length_functional``             pass, PDR                         1
``reset_length_test_mode``              fail, a one-edge reset    8       1
======================================  ========================  ======  ========

Steps are ``clk`` cycles, except in the ``reset_length`` tasks, whose
multiclock model takes two or more steps for each ``clk`` cycle. The whole target
takes about 40 seconds on one thread. Yices took about a minute for each step of
the bank miter, z3 a few seconds.

Where the rules are checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reset rule holds by construction in functional mode. ``reset_length.sby``
proves it for the reset synchroniser and the front's reset copy with
``test_mode`` at 0, for any waveform on ``rst_n`` including pulses between
edges (``multiclock on``, so each flip-flop with an asynchronous reset is
modelled as such, and PDR proves it unbounded). In test mode the synchroniser
passes ``rst_n`` through, and the rule holds only when ``rst_n`` is low at one
``clk`` edge at least. The ``test_mode`` task shows the counterexample, a pulse
between two edges. The specified minimum of 16 cycles (Interface, section
Resets) is far above it.

The two broadcast rules are properties of the miss queue and the broadcast
scheduler, which no proof covers. The message and pipeline models stop on
either case ("store waits on a refill", "load waits on a store resolve"), so
they hold in the protocol. ``make formal-rules`` checks them on the RTL: it
builds the top-level bench with ``tests/formal/rules_bind.sv`` bound into every
``vmu_bank_queue`` and into ``vmu_cmd_queue`` and runs all twelve runs. The
checks apply in every cycle, reset included, as the proofs assume. It runs
outside CI in about two minutes, and passes:

==============  ===================================  ==================================
instance        broadcasts that found a waiting      broadcasts that found a waiting
                store                                load
==============  ===================================  ==================================
``u_bank0``     3,568                                5,429
``u_bank1``     3,618                                5,584
``u_bank2``     3,873                                5,468
``u_bank3``     3,823                                4,774
==============  ===================================  ==================================

The command queue saw 48 resets end, the shortest 19 edges long (16 cycles of
``rst_n`` and the three edges of the synchroniser and the copy). The bank rules
were seen to fail on two altered copies of the RTL that are not kept: with the
broadcast scheduler sending a refill in place of each store resolve, 11 of the
12 runs stop on "refill for a waiting store" (run ``loads`` has no stores), and
with a retag sent as a store resolve, 11 of 12 stop on "store resolve for a
waiting load". The reset check was not seen failing, because no bench run gives
a reset shorter than the minimum.

What the bench does not check
-----------------------------

* Scan: ``scan_en`` is held at 0 and ``scan_out`` is not looked at. ``test_mode``
  is 1 only in the reset run's test-mode section, which changes it while the
  resets are low and runs the register host on ``clk``. Shifting is checked on
  the netlists by a separate script (below).
* Timing inside the unit beyond the figures and a few directed cases: it checks
  one fabric read for two synonym misses, a refill into a full set that is
  installed, a refill that takes the one way of its set left unprotected, and
  store commands and writes that go on while the fabric holds AW
  or AR. Otherwise it does not check how many fabric reads a miss costs, which
  way a refill replaces, or when a write is issued, only that memory and data
  come out right. Outside the few rounds of run order that compare two
  timings, a lookup that waits longer than the rules require (for example a
  replay held back by a broadcast of another set, or a load held back by an
  older store to another slice) only costs cycles and is not seen.
* The bank's answer to broadcasts that the top never sends. A store miss gets
  only a store resolve or a fault on its miss queue entry, and a load only a
  refill, retag, fault or bus error, so the bank's handling of a refill for a
  store or of a store resolve for a load cannot be reached from the ports. The
  two mutants that only such broadcasts would show are proved equivalent under
  that rule (section Mutants).
* ``REQUESTS`` and ``MISSES`` only on directed commands, and ``REQUESTS`` on the
  reading that unit-stride requests count slices while strided and indexed
  requests count elements. The counters are not run to wrap.
* A register write that ``reg_rst_n`` abandons may or may not have taken
  effect, so only reads are abandoned on purpose. Reads of ``ID`` are used across
  ``rst_n`` because their value does not depend on whether the access was
  served before or after the reset.
* The ``ERROR_ADDR`` value is taken as the ``awaddr`` of the first failing
  write. The directed cases use slices at offset 0 and 32 of a line, where
  ``awaddr`` and the slice address agree, while random runs use any slice.
* ``refused`` is not checked after a later successful start, and the pass bits
  of a refused start are not looked at.
* The AR check counts a write from its AW handshake and a read from the cycle
  its ``axi_arvalid`` rose, because a younger write may pass a read that the
  fabric stalls. A read raised while an older store still sits in the unit, or
  before an AW whose W came first, is left to the data checks.
* Illegal stores are taken to consume no store beats, because the Interface
  chapter gives them "no access".
