Integration notes
=================

``vmu`` is a hard block in ASAP7 of 374.976 x 194.4 um. It contains the four hardened ``vmu_bank`` partitions and 25
fakeram macros, runs on the core clock at 1.066 GHz, and is timed in four modes
(``func``, ``shift``, ``bist`` and ``tap``) at SS and FF. The ports and registers
are specified in the Interface chapter, and the block's organisation, floorplan
and budgets in the Specification chapter.

Views
-----

The block will be handed over as the views below. The bank is built to GDS
today, but the top stops at global routing, so none of them is built yet, and
there is no make target for them.

==========================================  ===============================================================
file                                        content
==========================================  ===============================================================
``vmu.gds``                                 layout of the block with both levels merged
``vmu.lef``                                 abstract with pins, obstructions and the M9 supply straps
``vmu_ss.lib``, ``vmu_ff.lib``              timing model in ``func`` at SS (0.63 V, 100 C) and FF (0.77 V, 0 C)
``vmu.v``                                   netlist of ``vmu`` and ``vmu_bank``, with the scan chains stitched
``vmu.spef``, ``vmu_bank.spef``             parasitics of the top and of one bank
``vmu_func.sdc``                            constraints in functional mode
``vmu_shift.sdc``                           constraints in scan shift
``vmu_bist.sdc``                            constraints during a BIST run
``vmu_tap.sdc``                             constraints for TAP access
``vmu_test.txt``, ``vmu_scan_order.txt``    scan chains, straps, TAP and BIST, and every flop in shift order (Test chapter)
==========================================  ===============================================================

The kit has no layout for the fakeram macros, so they are empty cells in
``vmu.gds``, and their timing rests on a typical-only view. Figures that depend
on the macros are estimates.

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

Lane N sits under bank N, so the lane partners should be placed south of the
block in the same order. The top routes on M1 to M7, and M8 and M9 over the block
are taken by its power grid.

Clocks
------

``clk`` is the core clock at 1.066 GHz (0.938 ns), the same clock as the memory
fabric, the MMU, the lanes and the sequencer. The block assumes that they are
timed together and reset by the same ``rst_n``. The block's port budgets are
given in the Specification chapter, section Port timing, against the mean clock
arrival at the block's port registers.

``reg_clk`` (250 MHz) and ``tck`` (50 MHz) are asynchronous to ``clk`` and to each
other. The crossings inside the block go through two-flop synchronisers, so the
chip needs no relation between the three clocks. In test mode the reg_clk domain
runs on ``clk``, and ``reg_clk`` may then be stopped.

Resets
------

The three resets (``rst_n``, ``reg_rst_n`` and ``trst_n``) are independent, may be
asserted and released in any order, and are specified with their minimum lengths
in the Interface chapter, section Resets. ``rst_n`` and ``reg_rst_n`` are released
through synchronisers, so ``clk`` and ``reg_clk`` must run while they are
released. ``trst_n`` works with ``tck`` stopped. At power-up all three are
asserted together and held until ``clk`` and ``reg_clk`` run. The macro contents
stay random, and nothing in the block depends on them.

Test
----

In functional use ``test_mode`` and ``scan_en`` are tied to 0 by the chip's test
controller. For scan, ``test_mode`` is set to 1, which clocks the reg_clk domain
from ``clk`` and lets ``rst_n`` reach the registers directly. The eight chains
then shift from ``scan_in[7:0]`` to ``scan_out[7:0]`` on ``clk`` at up to 100 MHz
with ``scan_en`` at 1. Chain k runs through chain k of bank 0 to bank 3 and then
through the top's segment k, and the order and length of each chain are given
in ``vmu_scan_order.txt``. The TAP is not part of any chain.

The TAP follows IEEE 1149.1 and answers IDCODE 32'h1564_D001 after ``trst_n``. It
serves this block alone and is not chip boundary scan. The chip can reach it
through its TAP network or bring it to pins. A memory test is MBIST_START
followed by MBIST_STATUS, as the Test chapter describes step by step, and took
3,658 core cycles including the TAP scans on the r33 netlist. The unit must be
idle when the test starts, or the start is refused.

Power
-----

The block's supply is its grid of M8 and M9 straps. The chip places VDD and VSS
bumps over the block on a 50 um pitch in a checkerboard, and the IR analysis
assumes a bump at each of those sites. The block expects the first site 12.5 um
in from its west edge and 45 um up from its south edge, with VDD there; the M9
and M8 straps are centred under the bump columns and rows. The block has one supply and no power
switches.

Peak power is a unit-stride load stream hitting all four banks while refills run
at the full fabric rate, with each macro counted as active in each cycle (5 mW
for each ``fakeram_256x128``, 1 mW for each ``fakeram7_64x28`` and 4 mW for the
``fakeram7_64x256``, 44 mW in all). The limit for static IR drop is 3% per rail
at 1.25 times that peak, which is 2.4% at the peak, measured from the bumps.

Assumptions
-----------

The block assumes the following of its partners.

* The memory fabric accepts AXI4 with one ID (0) on reads and writes, returns the
  two beats of each read in order and without interleaving, and may have up to eight
  reads in flight. The block never reads a line while a write to it waits for its
  B response, so the fabric needs no ordering between reads and writes.
* The MMU answers each request, with one request outstanding at a time. It does
  not need to be fast, but a missing answer stalls the commands that miss the
  TLB. Faults are not kept, so a page that faults is asked for again.
* Each lane sink takes its load beats in order, and each lane source offers the
  store data and index beats of each store and indexed command in full, even
  after a fault. A lane that withholds beats stalls the unit once its buffers are
  full.
* The sequencer waits for ``cmd_ready`` and accepts a ``cmd_done_valid`` pulse in
  any cycle, since that output has no ready.

Sign-off status
---------------

This block is not signed off yet.
