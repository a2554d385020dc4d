r40: the top's tree without the chain-end lockup latches on the clock gates' nets
=================================================================================

.. image:: pictures/r40_top_grt_density.png
   :width: 100%

The top after global routing and its repair, with the placement density over
the cells.

r37 showed a top tree about 170 ps later than r36's, with -217.4 ps of setup at
global routing (record ``r37_clean_signoff.rst``). r40 looks for the cause on
r37's own placement (``3_place.odb`` of r37, built on ``c231afb`` with r37's
bank views), with probes of the tree stage alone, each in a folder of its own
on 4 threads, then takes the best tree through global routing. The bank's views
that r38's ECO stage leaves are byte for byte those of r37 (its two threshold
swaps do not change the boundary arcs), so this placement is the one that
``make signoff`` from a clean checkout builds for the top on the current
scripts.

The probes of the tree
----------------------

The tree stage's log gives the registers' clock arrivals at SS on M5's wire
estimate before and after the project's balance (``flow/scripts/clock_balance.tcl``);
a probe script (not committed) then loaded each stage's database with the
constraints read as after the tree and timed it on placement parasitics.

==============================  ============  ======================  ======================  ======================
probe (placement)               tree          registers before the    after the balance       setup after the
                                builder's     balance, min / median   (its buffers)           stage's repairs, worst
                                delay         / 98% / max (ps)                                / TNS
                                buffers
==============================  ============  ======================  ======================  ======================
r37 as built (r37)              104           594 / 702 / 769 / 819   605 / 752 / 771 / 819   -262.2 ps / -81.72 ns
                                                                      (248)
``-no_insertion_delay`` (r37)   0             333 / 462 / 599 / 758   398 / 577 / 600 / 758   -229.6 ps / -24.60 ns
                                                                      (1,093)
``-no_insertion_delay`` (r35)   0             332 / 461 / 603 / 621   383 / 584 / 604 / 621   -98.2 ps / -6.22 ns
                                                                      (983)
r35 as built (r35)              79            519 / 574 / 634 / 690   599 / 619 / 636 / 690   -70.9 ps / -7.93 ns
                                                                      (187)
gates moved to their            104           as r37                  as r37                  not timed
registers' centre (r37)
chain-end lockup latches off    46            449 / 501 / 563 / 566   491 / 548 / 563 / 566   -122.1 ps / -17.49 ns
the tree (r37)                                                        (170)
==============================  ============  ======================  ======================  ======================

The worst endpoint of r37's tree was the enable of the clock gate ``_87418_``,
which clocks 172 registers of the return unit along 259 um of the south strip.
Its path (placement parasitics, SS): the gate's clock pin at 512.6 ps, the
launching register ``head_local[2]`` behind the gate at 960.2 ps, 448 ps later,
of which 94 ps were the balance's buffers below the gate and 100 ps the gate's
first tree buffer driving a long wire.

* With ``-no_insertion_delay`` the tree builder's balance does not run (no
  CTS-0033 line), and the project's balance needs five to six times the buffers
  for a wider spread; the enable of ``_87418_`` stayed the worst endpoint.
* Moving each clock gate to the centre of its registers before the tree changed
  nothing: the tree builder places the gates itself. In r37's tree ``_87418_``
  stood at (103.0, 85.9) um, in the channel between banks 0 and 1, 70 um north of
  its registers, which lie at y = 15 to 30 um.
* That place is the centre of all the gate's sinks, and one of them was the
  chain-end lockup latch ``scan_lockup_1_out`` far to the north. Each chain's
  last latch takes the clock of its chain's last flop, often a gated branch, and
  ``post_cts.tcl`` moves it onto a feed of its own after the tree; until then it
  counted among its gate's sinks. Eight gates carried such a latch, and the tree
  builder also cloned gates for them (five clones in r37, merged back after the
  tree).

``fb783a0`` takes the chain-end lockup latches off the tree in ``pre_cts.tcl``
(``VMU_CTS_LOCKUPS_OFF = 1`` at the top; the bank keeps its tree as in r38). On
r37's placement the tree builder put in 46 delay buffers, the registers came at
449 to 566 ps before the balance, no gate clone was made, and the stage's hold
repair put in 2,246 buffers (r35: 7,923; r37: 9,614). That tree is r40's.

Its worst paths after the tree stage are those of ``g_lane_out[3]`` (``room``,
``count_q``, ``tag``), launched behind the gate ``_87386_`` 216 ps after the
capturing register on the trunk, on placement parasitics; global routing's
balance comes after them.

Global routing
--------------

r40 continues from that tree on 12 threads, with the clock slew step after
global routing (``6533a2b``, ``VMU_GRT_CLOCK_SLEW = 50``) and the bank's views
of r38 (identical to r37's):

::

    grt_repair: 50 clock pins over 50 ps on 19 nets
    grt_repair: 12 clock buffers added
    grt_repair: 12 clock slew buffers; 12 register clock pins over 50 ps after them
    grt_repair: after balancing, 10050 registers, 553 / 573 / 587 / 637 ps (min / median / 98% / max)
    grt_repair: worst hold -18.6 ps before repair
    grt_repair: worst hold -11.9 ps with test_mode at 1
    grt_repair: worst hold 10.0 ps, worst setup -13.6 ps after the hold repair

The step's first try stopped on EST-0104 (inconsistent parasitics state) in
``insert_buffer`` for a net whose driver cannot be copied; after global routing
the step now makes copies only and leaves such nets to the ECO stage (the eight
chain-end lockup latches on their feeds among the 12 pins left).

========================================  ==================  ==================  ==================
item after global routing and its repair  r36 (r35's tree)    r37                 r40
========================================  ==================  ==================  ==================
registers, min / median / 98% / max (ps)  619 / 645 / 664 /   722 / 812 / 832 /   553 / 573 / 587 /
                                          678                 859                 637
worst hold before its repair              -42.5 ps            -42.0 ps            -18.6 ps
hold buffers at global routing            1,189               2,120               320
setup after the repair                    -27.3 ps            -217.4 ps           -13.6 ps
overflow                                  0                   0                   0
stage time                                22.1 min (6 thr.)   30.6 min (14 thr.)  17.4 min (12 thr.)
========================================  ==================  ==================  ==================

Detailed routing and the ECO stage
----------------------------------

.. image:: pictures/r40_top_routed.png
   :width: 100%

r40 after routing and both ECO passes.

Detailed routing ran on 12 threads: 0 violations after five iterations, 33.8 min
of routing (36.1 min for the stage, 31.6 GB at peak), 854,340 um of wire and
783,384 vias; no restart. The ECO stage's two passes (``make top-eco`` on 10
threads, with ``TOP_WORK`` and ``BANK_WORK`` set to r40's and r38's folders):

==================================  ==========================  ==========================
item (stage's view: extracted       first pass                  second pass
wires, SS)
==================================  ==========================  ==========================
worst hold before                   -17.9 ps                    -4.8 ps
clock pins over 50 ps               9 on 8 nets: 2 copies of    3 on 2 nets, none taken
                                    leaf drivers, 4 buffers on
                                    the chain-end latches'
                                    feeds
setup before and after sizing       -83.5 to -37.4 ps           -70.3 to -31.0 ps
cells added or resized, nets        746, 1,234                  50, 132
routed again
detailed route                      0 violations, 24.6 min      0 violations, 19.9 min
flow's report after the pass        -70.3 ps, TNS -1.36 ns      -31.0 ps, TNS -0.80 ns
==================================  ==========================  ==========================

r36's passes, for comparison: -92.5 ps (TNS -12.95 ns) after the first and
-88.0 ps at sign-off after the second.

Sign-off
--------

Both levels' databases were linked as ``build/flow-top`` (r40) and
``build/flow-bank`` (r38's folder). The bank's whole run on r38's databases,
on ``6533a2b`` with ``--record`` (2 cores, beside the top's ECO stage): ``SIGNOFF
PASS``, 27 checks, setup +8.2 ps, hold +6.8 ps; its figures replaced r13's in
``runs/signoff.csv``. The top's whole run on the same commit with ``--record``
(12 cores, 21.4 min) ends ``SIGNOFF FAIL``: 25 checks pass, among them IR
(1.50%), levels and goals; ``clocks`` fails, and slack, electrical and the DRC
tool row are open on their rows:

==========================  ==============================  ==============================
item                        r36                             r40
==========================  ==============================  ==============================
setup, SS                   -88.0 ps, 274 of 22,414         -29.4 ps, 60 of 22,414
                            endpoints, 5.57 ns in all       endpoints, 0.70 ns in all;
                                                            worst ``head_local[1]`` to
                                                            ``next_group[1]``
hold, every mode and        -3.0 ps at FF (``axi_wready``)  +5.0 ps at FF, passes
corner
output setup                -3.9 ps on 7 (``axi_wdata``)    -30.2 ps on 4, ``scan_out[5]``
                                                            from ``scan_lockup_5_out``
clocks                      passes                          fails: the chain-end lockup
                                                            latches up to 96.4 ps after
                                                            the port registers' mean at
                                                            SS (8 of 4,140 over 46.9 ps),
                                                            63.4 ps at TT (4 over)
slew pins over 320 ps       6 SS, 3 TT, 38 FF; worst 0.370  42 SS, 23 TT, 31 FF; worst
                            ns                              0.349 ns (FF)
clock latency, SS mean      \-                              0.565 ns (sign-off's figure)
IR drop                     1.50%                           1.50%
DRC ``M4.W.3`` (tool row)   525 markers                     535 markers, all on the kit
                                                            macros' pins inside the bank
                                                            (``nested_pins.py``: 535 of
                                                            535)
power                       \-                              170.3 mW (148.2 in macros)
==========================  ==============================  ==============================

The clock and output setup misses have one cause. The chain-end latches' feeds
(``post_cts.tcl``) take the tree net that arrives nearest their target within
100 um and put their driver beside that net's buffer; in r36 those drivers stood
17 to 24 um from the latches at the west edge, in r40 85 to 100 um (from
``clkbal_44`` and ``clkbal_45``, none nearer having the arrival). Global
routing's clock slew step found 63 to 103 ps at those latches and left them to
the ECO stage, whose step put a buffer behind four of them; that took them 96
ps late, and ``scan_out[5]`` with them.

The project's own checks on r40 (``make own-checks-netlist`` beside the top's
run, ``make own-checks-layout`` after it):

* pass: the scan shift through every chain of both final netlists, the
  four-state reset run, the BIST run from the TAP on the top's final netlist,
  the DRC stand-in (535 of 535), and the targets of utilization, channels, SLVT
  (top 8.1%, both levels 13.6%), placed cells (180,336), chains, the registers on
  the banks' pins (44.5 ps at SS against 47, which r36 failed at 59.2), the
  bank's fast view and the IR of both levels (2.19%);
* fail: the scan structure check and the lockup target, since the tree stage's
  repair sized the mid-chain latch ``scan_lockup_0_0`` up to ``DLLx2`` (the plan
  has ``DLLx1``; the later stages keep latches from resizing but do not size them
  back); the bank's slow view, 47.1 ps from its tree against 47 (r38's bank,
  whose latest sink is its own chain-end latch ``scan_lockup_4_out`` at 354.4
  ps, 9 ps after its latest register); and flat timing, setup -92.0 ps at SS in
  func, bist and tap from ``u_front.u_agu.store_amount_q[0]`` into
  ``u_bank3/in_wdata[93]`` (the top's run, which times the bank by its views,
  does not report this path among its misses; which view or extraction differs
  was not found in this run), hold -1.0 ps at FF. On that path the top's net
  from ``place12490`` (BUFx5) to the bank's pin takes 157.1 ps of wire delay, and
  the bank's hold buffer behind the pin (``hold9282``, BUFx2) 99.3 ps.

After the run: the chain-end latches' feeds
-------------------------------------------

``f738251`` changes the feeds in ``post_cts.tcl``: a feed takes the nearest
reach (30, 100, 200 or 400 um) that holds a tree net arriving by its target, and
a feed driver more than 30 um from its latch gets a second buffer beside the
latch. The tree stage's repair also no longer sizes lockup latches to DLLx2 or
DLLx3. Probes of the tree stage and global routing on r37's placement (p7 for
the top, 6 and 8 threads; p8 for the bank's tree on r38's placement, 3 threads),
not taken further:

=======================================  ==================  ==================
item                                     r40                 p7
=======================================  ==================  ==================
chain-end latches after the feed         up to 76 ps from    up to 23 ps
passes, against the registers' mean      the mean (drivers
                                         85-100 um away)
registers after the tree's balance       491 / 548 / 563 /   491 / 548 / 563 /
                                         566 ps              566 ps
hold buffers of the tree stage           2,246 (4 threads)   4,871 (6 threads)
``scan_lockup_0_0`` after the tree       DLLx2_ASAP7_75t_SL  DLLx1_ASAP7_75t_SL
clock pins over 50 ps after global       50 on 19 nets, 8    41 on 10 nets,
routing                                  of them latches     no latch
pins over 50 ps after its copies         12                  4
chain-end latches after global           up to 66 ps from    up to 25 ps from
routing's feed moves                     the mean            the mean
setup after global routing's repair      -13.6 ps, 18        -25.2 ps, 1
                                         endpoints           endpoint
=======================================  ==================  ==================

The bank's feeds on p8 came within 19 ps of the mean after three passes (r38:
17 ps), each with a buffer beside its latch. The tree stage's hold buffers
differ between r40 and p7, whose thread counts differ as well; which of the two
changes that is was not separated.
