Integration notes
=================

``vmu`` is a hard block in ASAP7. It contains the four hardened ``vmu_bank``
partitions and 25 fakeram macros, runs on the core clock at 1.066 GHz, and is
timed in four modes (``func``, ``shift``, ``bist`` and ``tap``) at SS, TT and FF.
Its outline is 397.44 x 198.72 um, a 2:1 rectangle. The ports and registers are
specified in the Interface chapter, and the block's organisation, floorplan and
budgets in the Specification chapter.

The figures in this chapter come from run r36 (``e775468``), the best routed
top, with the bank of run r13, taken with the targets named in each section on
commit ``deff77c``, except where a section names an earlier run. The design is
not signed off (README, Status), and no release has been made, so these are
the figures of a working database, not of a release. Anything that rests on the
fakeram macros is an estimate, because the kit's macro views are abstract and
have one typical condition.

Views
-----

``make views`` writes the hand-off views of both levels into ``build/views/vmu``
and ``build/views/vmu_bank``. It reads the final databases that ``make signoff``
leaves in the ECO variant's results (``6_final.odb``, ``.gds`` and ``.v``), and
``VIEWS_TOP_SOURCE`` and ``VIEWS_BANK_SOURCE`` point it at other result folders.
Each corner and each mode gets an OpenROAD session of its own, because with
several corners loaded the fast timing model picks up the slow clock-to-output.
The target fails if any view is missing or empty. On r36 it took about 10
minutes on 2 threads. Nothing it writes is committed.

=========================================  =============================================  ===============================================
file (top; the bank's are named alike)     content                                        how it is made
=========================================  =============================================  ===============================================
``vmu.gds``                                layout, with the banks' own GDS merged in      the flow's GDS of the final database, copied
``vmu.lef``                                abstract: pins, supply pins, obstructions      ``write_abstract_lef -bloat_occupied_layers``
``vmu_slow.lib``, ``vmu_typical.lib``,     timing model at SS (0.63 V, 100 C), TT (0.7    ``write_timing_model`` with the corner's cells
``vmu_fast.lib``                           V, 25 C) and FF (0.77 V, 0 C)                  and SPEF, see below
``vmu.v``                                  netlist with the scan chains stitched, banks   the flow's final netlist, without physical-only
                                           as ``vmu_bank`` instances                      cells, copied
``vmu_slow.spef``, ``vmu_typical.spef``,   parasitics of the level's own nets             ``extract_parasitics`` with the kit's rules
``vmu_fast.spef``                                                                         (``rcx_patterns.rules``), one session a corner
``vmu_func.sdc``, ``vmu_shift.sdc``,       constraints of each sign-off mode (the bank    the mode file read on the final database with
``vmu_bist.sdc``, ``vmu_tap.sdc``          has ``func``, ``shift`` and ``bist``)          the SS parasitics, and ``write_sdc``
=========================================  =============================================  ===============================================

``make test-description`` writes the scan and BIST description of each level
(``vmu_test.txt``, ``vmu_scan_order.txt`` and the bank's alike) beside them, as
the Test chapter describes.


The timing models are written from the flow's constraints (``test_mode`` at 0,
``scan_en`` free), so they hold the scan arcs as well as the functional ones,
with no driving cell on the clock ports. A driver there would be counted into
every arc, and the chip's own clock buffer goes in its place. The bank's
timing models and abstract come from ``flow/scripts/bank_abstract.tcl``, the
script that made the views the top was built with, and on r13 they are equal to
those. The bank's abstract leaves M6 open but for its supply pins.

The kit's extraction rules hold one process corner, so the three SPEF files of a
level carry the same values, and on r36 they equal the flow's own final
extraction below their headers, which sign-off uses as well.

The SDC files stand alone. The mode files in ``constraints/`` source the shared
constraints, which set the port budgets against the register nearest the mean
clock arrival. ``write_sdc`` gives that register's clock pin as the
``-reference_pin`` of every port delay, so the files depend on this layout and
are written at SS. On r36 the ``func`` reference for the ``clk`` ports is
``u_front.u_return.fifo[3][3]``, the register that sign-off's own run of r36
chose. Times are in ps and capacitances in fF, the units of the kit's
Liberty.

The kit has no layout for the fakeram macros, so they are empty cells in the
GDS. The scan chains can be traced from the netlists with ``make
netlist-scan``, which prints each chain's length and segments.

Pins
----

=======  ==========================================================================
edge     pins
=======  ==========================================================================
north    ``axi_*``, with ``clk`` and ``rst_n`` at the centre
south    ``cmd_*`` at the west end, then ``lane0_*`` to ``lane3_*`` from west to east
east     ``mmu_*``, ``reg_*``, ``reg_clk``, ``reg_rst_n``
west     ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
=======  ==========================================================================

The 2,008 signal pins are on M5 along the north and south edges (1,846 pins) and
on M4 along the east and west edges (162 pins). Lane N sits under bank N, so the
lane partners should be placed south of the block in the same order. The block
routes its signals on M2 to M7, and its abstract obstructs M1 to M9 over the
whole outline, so the chip routes around it.

Clocks
------

``clk`` is the core clock at 1.066 GHz (0.938 ns), the same clock as the memory
fabric, the MMU, the lanes and the sequencer, which are timed together with the
block and reset by the same ``rst_n``. ``reg_clk`` (250 MHz) and ``tck`` (50
MHz) are asynchronous to ``clk`` and to each other. The crossings inside the
block go through two-flop synchronisers, so the chip needs no relation between
the three clocks. In test mode the reg_clk domain runs on ``clk``, and
``reg_clk`` may then be stopped.

The insertion delay below runs from the clock port, with an ideal edge there, to
the clock pins of the top's registers, in the same sessions that wrote the
timing models (``build/views/vmu/reports``). The port budgets are set against
the mean, so the chip should deliver ``clk`` to the block's port earlier than to
its partners' registers by about that mean.

======  ===========  =========================  ====================  ====================
corner  clock        insertion, min / mean /    spread (max - min)    Liberty clock tree
                     max (ps)                   (ps)                  path, min / max (ps)
======  ===========  =========================  ====================  ====================
SS      ``clk``      493.4 / 593.6 / 706.5      213.1                 519.4 / 672.8
SS      ``reg_clk``  77.9 / 87.9 / 94.8         16.9                  82.1 / 90.3
SS      ``tck``      156.7 / 173.7 / 189.8      33.1                  165.0 / 180.8
TT      ``clk``      385.9 / 452.0 / 556.6      170.7                 406.2 / 530.1
TT      ``reg_clk``  56.4 / 62.9 / 68.2         11.8                  59.3 / 65.0
TT      ``tck``      121.7 / 134.2 / 145.8      24.1                  128.1 / 138.9
FF      ``clk``      324.0 / 371.3 / 474.5      150.5                 341.0 / 451.9
FF      ``reg_clk``  44.3 / 49.0 / 53.3         9.0                   46.6 / 50.8
FF      ``tck``      101.5 / 111.5 / 120.8      19.3                  106.9 / 115.0
======  ===========  =========================  ====================  ====================

The figures are for the rising edge (r36, ``make views``). The earliest ``clk``
sink is the chain-end lockup latch ``scan_lockup_7_out`` and the latest register
the return unit's ``finish_slot[0]``, which hangs on ``eco_clksib_6``, a copy of
its leaf driver that the ECO stage's clock slew step put in (README, Open
items); the mean counts the registers alone. The banks' registers sit behind the banks'
own trees and are balanced against the top's by the feed buffers at each bank's
clock pin (Specification, Clock trees).

Port timing
-----------

Each budget is an external delay against the register nearest the mean clock
arrival, for setup, with 0 ps on the hold side. Inputs are driven by
``BUFx4_ASAP7_75t_R`` and outputs drive 4 fF. The figures are those of
``constraints/vmu.tcl``.

===========================  ================================  ===========  ============================
interface                    ports                             clock        budget, in and out
===========================  ================================  ===========  ============================
memory fabric, AXI4          ``axi_*``                         ``clk``      470 ps
lane ports                   ``lane0_*`` to ``lane3_*``        ``clk``      375 ps
command port                 ``cmd_*``                         ``clk``      420 ps
MMU miss port                ``mmu_*``                         ``clk``      470 ps
register port                ``reg_*``                         ``reg_clk``  1.8 ns
scan data                    ``scan_in``, ``scan_out``         ``clk``      300 ps
TAP                          ``tms``, ``tdi``, ``tdo``         ``tck``      5 ns
===========================  ================================  ===========  ============================

In ``shift`` the register port's outputs keep 1.8 ns against ``clk`` at the 10 ns
shift period, and its inputs are held at 0. In ``tap`` its domain runs on
``clk`` at speed, the host holds its inputs at 0 and nothing samples its
outputs, so they are timed without an external budget. ``tdo`` is launched on
the falling edge of ``tck`` and its budget counts to the next rising edge.

The three resets are asynchronous inputs. Each is bounded to 938 ps from its
port to its synchroniser or to the TAP registers, and its hold side is left to
the synchronisers. A reset also forces its domain's valid and ready outputs low
through one gate, and those paths from the reset ports to the outputs are not
timed. ``test_mode`` and ``scan_en`` are held in every sign-off mode, and the
flow times ``scan_en`` with the 300 ps of the scan ports.

Resets
------

The block has three resets, one for each clock. What each clears, its minimum
length, and the ports' behaviour during and after it are given in the Interface
chapter, section Resets.

=============  ============================================  ===========================================
reset          domain                                        release
=============  ============================================  ===========================================
``rst_n``      ``clk``: the whole unit and its registers     through a synchroniser; each unit leaves
                                                             reset three ``clk`` edges after the rise
``reg_rst_n``  ``reg_clk``: the register port's own logic    through a synchroniser
``trst_n``     the TAP                                       asynchronous
=============  ============================================  ===========================================

``clk`` and ``reg_clk`` must run while ``rst_n`` and ``reg_rst_n`` are released.
At power-up all three resets are asserted together and held until ``clk`` and
``reg_clk`` run. The macro contents stay random, and nothing in the block
depends on them.

Test
----

=======================  ===============  ===========  ==========================================
mode                     ``test_mode``    ``scan_en``  clocks
=======================  ===============  ===========  ==========================================
functional               0                0            ``clk``, ``reg_clk``, ``tck``
scan shift               1                1            ``clk`` at up to 100 MHz, ``tck``
memory BIST              0                0            as functional, started from the TAP
TAP access               1                0            ``clk`` at speed, ``tck``
=======================  ===============  ===========  ==========================================

In functional use the chip's test controller ties ``test_mode`` and ``scan_en``
to 0. With ``test_mode`` at 1 the reg_clk domain is clocked from ``clk`` and the
reset synchronisers pass their input straight through, so scan controls the
resets. The tester changes the two straps only with ``clk`` stopped or at least
one 10 ns period before the next capture edge. The eight chains shift from
``scan_in[7:0]`` to ``scan_out[7:0]`` on ``clk``. Chain k runs through chain k
of bank 0 to bank 3 and then through the top's segment k. The TAP is not part of
any chain.

The TAP follows IEEE 1149.1 and answers IDCODE 32'h1564_D001 after ``trst_n``.
It serves this block alone and is not chip boundary scan, and the chip can reach
it through its TAP network or bring it to pins. A memory test is MBIST_START
followed by MBIST_STATUS, as the Test chapter describes step by step. The
testbench's ``bist`` run takes 3,753 core cycles from the first ``tck`` of the
start to the end of the status read, waiting the 118 ``tck`` cycles of the Test
chapter's step 3 (the bench figure ``bist_cycles`` of r42's whole sign-off run,
on the RTL of ``8462822``). The run on the final netlist is given in the Test
chapter, section Memory BIST. The order and length of each scan chain are listed in
``vmu_scan_order.txt``. When a start is taken or refused is given in the
Interface chapter, section Test access port.

Power
-----

The block has one supply and no power switches. Its supply pins are the top's
M9 straps, which run the full height of the block in pairs of VDD and VSS, 1.5
um wide and 1 um apart, with a pair every 5 um. M8 carries pairs of the same size and pitch across the block. The
chip places VDD and VSS bumps over the block on a 50 um pitch in a
checkerboard, VDD at the first site, and each bump's 16 um pad feeds the M9
straps of its net that lie under it.

=============================  =============================  ==========================
outline (um)                   first bump (VDD), from the     sites
                               lower left corner (um)
=============================  =============================  ==========================
397.44 x 198.72 (now)          (23.72, 36.36)                 8 columns x 4 rows
374.976 x 207.36 (r33)         (12.5, 45)                     8 columns x 4 rows
=============================  =============================  ==========================

The array is centred across the block, and its last row lies 12.36 um under the
north edge, over the alias checker's tag macros, which are the densest load of
the top. The IR analysis assumes a bump at every site.

Peak power is a unit-stride load stream hitting all four banks while refills run
at the full fabric rate, with each macro counted as active in each cycle (5 mW
for each ``fakeram_256x128``, 1 mW for each ``fakeram7_64x28`` and 4 mW for the
``fakeram7_64x256``). On r33 that is about 170 mW at SS, of which 125 mW are the
four banks at the figure of their own run. The limit for static IR drop is 3%
per rail at 1.25 times that peak, which is 2.4% at the peak, measured from the
bumps. The top has 1.7% (10.7 mV) of it and each bank 0.7%.

Bump offset
~~~~~~~~~~~

The chip's bump array need not land exactly where the block expects it. Because
the M9 straps of both nets repeat every 5 um, every pad still meets straps of
its own net wherever it lands, and only the distance from the bumps to the loads
changes. We ran sign-off's IR check on r36's final database with the array as
drawn and with the whole array shifted by half a pitch (25 um) in x and in y
(``make ir-offsets`` on ``deff77c``: ``make top-bumps-shifted`` writes the
shifted tables from the floorplan, and each run takes its table with ``-D
bumps=FILE``; runs ``build/signoff/ir-bumps``, ``ir-bumps-x25`` and
``ir-bumps-y25``). Shifted in x the array keeps 7 of its 8 columns on the
block, and shifted in y a row moves onto the south edge as the north row
leaves. This is an analysis, not a limit; ``make ir-offsets`` fails when a
shifted run goes over 1.7%, as the shift in y does.

=====================  ==================  ==================  ================================
bump array             VSS                 VDD                 worst place
=====================  ==================  ==================  ================================
as drawn               1.50% (9.47 mV)     1.35% (8.50 mV)     tag macros of ways 1 and 3
shifted 25 um in x     1.54% (9.72 mV)     1.52% (9.56 mV)     tag macros of ways 2 and 0
shifted 25 um in y     1.75% (11.0 mV)     1.83% (11.5 mV)     tag macros of ways 3 and 1
=====================  ==================  ==================  ================================

Every worst place is at the alias checker's tag macros under the last bump row.
A shift in y moves that row 25 um south, away from the macros, and costs the
most: it takes the top over its 1.7%, and with the bank's 0.69% to 2.52%
against the 2.4% of both levels. As drawn the top is within its limit (r33,
before the denser straps over the tags: 1.77% and 1.88%).

Store throughput
----------------

A store stream's rate at the fabric depends on which of its lines are in the
line buffer, on how soon the fabric answers each write with B and, for lines
that miss after a flush, on how soon the MMU answers. Each figure below is the
strobed bytes of the stream's W transfers over the cycles from the first W
transfer to the last, both included, in the top-level bench on the RTL of
``8462822``, with every lane offering each store beat at once and ``awready``
and ``wready`` always high. The stream is the workload's: 32 unit-stride stores
of 64 8-byte elements over the 16 blocks of 512 bytes of two pages, each block
stored twice in turn, 16,384 bytes in 1,024 W transfers. B is counted from the
W handshake to the B handshake, and the MMU from the request handshake to the
response handshake. The bench's fabric and MMU models raise their response in
the cycle after the one that their latency setting counts to, so a setting of 4
to 6 gives B 5 to 7 cycles after W, and an MMU setting of 4 answers 5 cycles
after the request.

==============================================  ============  ==================
lines of the stream in the line buffer          B after W     bytes per cycle
==============================================  ============  ==================
all 128                                         1 or 2        15.97 (1,026
                                                cycles        cycles)
all 128                                         7 cycles      12.82 (1,278)
none (flushed before the stream, which also     5 to 7        8.36 (1,960)
clears the TLB; MMU response 5 cycles after     cycles
each request)
72 of 128 (the workload's own stream, right     5 to 7        9.31 (1,759)
after its peak phase of cold refills; MMU       cycles
response 5 cycles after each request)
==============================================  ============  ==================

The first three rows come from the store stream probe
(``tests/cases/store_stream/run.sh``, B 2 cycles after W in the first row),
which loads the 16 blocks, flushes for the third row, and then runs the stream.
In the second row B comes 7 cycles after every W, the latest answer within
the 5 to 7 cycles of the last two rows. In the same probe run the stream took
1,151 cycles (14.23 bytes per cycle) with B 6 cycles after every W, the 1,026
of the first row with B 5 after every W, and 1,235 (13.27) with B drawn from
5 to 7 for each write (the bench's seed 1, as in the third row).
The last row is the bench's own figure ``store_bytes_per_cycle`` (r42's whole
sign-off run), and the probe counts the 56 lines that its stream finds missing.
The flushed stream's rate depends on the MMU's latency: the same stream after a
flush, with the MMU answering 1, 2, 3, 4, 6, 8 or 12 cycles after each request,
took 2,328 to 2,348 cycles, about 7.0 bytes per cycle; only at 5 cycles did it
reach 8.36. These figures and B 1 cycle after W in the first row come from a
copy of the probe with the MMU's latency set, run on the RTL of ``8462822``
and not kept. So with every line resident, every partner ready and B one or
two cycles after W, a store stream moves 15.97 bytes per cycle, one drain per
cycle. The fabric's W channel takes 32 bytes per cycle. We list this as a known
limit. Its cap lies in the write path, and B latency and store misses lower the
rate below the cap.

The cap is by design. Each drain is one 16-byte slice and leaves as a
single-beat AXI write, with half of the 256-bit beat strobed, and the write path
takes at most one drain per cycle. That caps a store stream at 16 bytes per
cycle (Specification, Throughput), which the first row reaches.

Each write holds one of the write path's eight pending-write entries from the
cycle it leaves until its B response, and the write path sends no drain while
all eight are held. This is the only place where the write path waits for B, so
the loss of the second row against the first comes from these entries.

A store miss takes the physical tag port for its checks. A store hit reads its
PPN from the physical tags, which give one read per cycle and serve the miss
checks first. When a drain's read is refused, the drain reads again once it is
at the head of the write path's two-slot queue. That read takes the port in the
cycle in which the next drain is taken, so the next drain's own read is lost and
it must read at the head as well. From then on the queue alternates a read
cycle and a cycle in which the head leaves, which is one slice every two
cycles, until the banks run out of drains.

The bench's ``+trace`` (r42's bench build) gives the split of the workload's
stream (last row). Of
its 1,023 intervals between W transfers, 620 are one cycle, 314 are two cycles
(mostly the alternation, 314 cycles lost), and 89 are longer, with 421 cycles
lost. In those longer gaps no bank had a drain to offer, as a monitor on the
write path's inputs showed in a separate build of the same run on ``6845fa1``,
which gave the same 1,759 cycles and the same split. They follow pauses of 11 to
23 cycles in the lanes' store data, about two in each command, some of them
while all four banks had drains waiting at the write path. What holds back the
rest of those pauses lies before the write path and was not traced further.

Assumptions
-----------

The block assumes the following of its partners.

* The memory fabric accepts AXI4 with one ID (0) on reads and writes, returns the
  two beats of each read in order and without interleaving, and may have up to eight
  reads in flight. The block holds back a read of a line behind its writes
  (Interface, Memory fabric), so the fabric needs no ordering between reads and
  writes.
* The MMU answers each request, with one request outstanding at a time. It does
  not need to be fast, but a missing answer stalls the commands that miss the
  TLB. Faults are not kept, so a page that faults is asked for again.
* Each lane sink takes its load beats in order, and each lane source offers the
  store data and index beats of each legal store and indexed command in full,
  even after a fault. A lane that withholds beats stalls the unit once its
  buffers are full.
* The sequencer waits for ``cmd_ready`` and accepts a ``cmd_done_valid`` pulse in
  any cycle, since that output has no ready.

Sign-off status
---------------

This block is not signed off yet. Its status and open items are in the README.
