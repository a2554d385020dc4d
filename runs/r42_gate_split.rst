r42: both levels from a clean clone, the top's clock gates split by location
============================================================================

.. image:: pictures/r42_top_routed.png
   :width: 100%

The top after routing and both ECO passes (``eco/6_final.odb``).

.. image:: pictures/r42_top_grt_density.png
   :width: 100%

The top after global routing and its repair, with the placement density over
the cells.

The build machine's cache was empty again at the start of this run. A clone of
``7d908b3`` (RTL of ``8462822``) with an empty ``build/`` built the bank (``make
bank-eco bank-abstract NUM_CORES=14``, from 22:04 UTC), then ran the bank's whole
sign-off run (``signoff run signoff/vmu_bank.toml --record -j 2``) beside ``make
top-place NUM_CORES=14``. These are the first steps of ``make signoff``, run one
by one so that the top's tree could start from a new commit. The clone was then
brought to ``2cd5613``, which splits the top's widest clock gates before the tree
(``flow/scripts/gate_split.tcl``, ``VMU_GATE_SPLIT_SPAN = 100``) and touches no
input of the bank or of the top's synthesis and placement, and ran ``make top-cts
top-grt NUM_CORES=14``, then ``make top-route NUM_CORES=14`` from 03:03 UTC, which
was stopped inside its first iteration for the session's stop. In a new clone of
``aee1972`` (the same inputs as ``2cd5613``) with the same build folder, ``make
top-route top-eco NUM_CORES=14`` then ran to the end, and after it the top's whole
sign-off run (``signoff run signoff/vmu.toml --record -j 12``) beside ``make
own-checks-netlist``, then ``make own-checks-layout``. The same layout went
through a second whole sign-off run on ``1420554``, with the crossing entries
of the BIST status handshake named as in the netlist (``89c855c``) and the
pending rows on r42's figures.
A clean-clone ``.ci/run`` ran beside the bank's flow (``nice -n 19``) on
``7d908b3`` and passed (60 min 29 s).

Step times
----------

====================================  ===========================================
step                                  time
====================================  ===========================================
bank flow to its views (14 threads)   1 h 57 min (22:04 to 00:02 UTC), of which
                                      detailed routing 84 min (1,474 violations
                                      after the second iteration, 18 after the
                                      third, 0 after the stubborn-tile
                                      iterations); the CI run shared the
                                      machine for its first hour
bank sign-off run (2 threads, beside  1 h 16 min
the top's placement)
top synthesis to placement            38.5 min (global placement 19.5 min,
                                      ``place_repair.tcl`` 2.8 min)
top tree stage                        24.7 min
top global routing and its repair     38.7 min (``grt_repair.tcl`` 29.5 min)
top detailed routing (14 threads)     stopped at 03:29 UTC after 25 min, inside
                                      iteration 0 (17,414 violations at 80% of
                                      it)
top detailed routing, again           1 h 29 min (03:57 to 05:26 UTC; the
(14 threads)                          router 82.6 min, 32 GB at most)
top ECO stage, two passes             2 h 46 min (05:27 to 08:13 UTC; each
(14 threads)                          final report about 8.5 min)
top whole sign-off run (12 threads,   51.6 min (08:13 to 09:05 UTC)
beside the netlist checks)
own netlist checks                    54.8 min (08:13 to 09:08 UTC)
own layout checks                     4.8 min
====================================  ===========================================

The top's placement ended at 00:41 UTC and its tree started at 01:57 UTC; the
machine stood idle in between.

Bank
----

The bank's whole sign-off run (with ``--record``) ends ``SIGNOFF PASS`` with 27
checks passing: setup +6.0 ps at SS (func), hold +7.3 ps at FF, 23,316 cells
after synthesis, wire 199,834 um: the same figures as r41's, and ``runs/signoff.csv`` came out unchanged.

Clock gates split
-----------------

On the top's placement, 11 of the 84 clock gates have registers spanning more
than 100 um. From the tree stage's log:

=============  =========  =================  ======
gate           registers  span (x by y, um)  groups
=============  =========  =================  ======
``_87893_``    172        292.9 x 18.9       4
``_87895_``    512        213.8 x 20.8       3
``_87896_``    516        196.1 x 25.9       3
``_87905_``    54         172.6 x 5.4        2
``_87843_``    130        136.3 x 22.4       2
``_87868_``    130        136.3 x 22.1       2
``_87877_``    130        124.6 x 12.4       3
``_87860_``    130        123.0 x 12.7       3
``_87864_``    130        121.6 x 16.2       2
``_87861_``    130        121.3 x 17.0       2
``_87903_``    132        103.6 x 10.0       2
=============  =========  =================  ======

The step made 17 copies over the 11 gates. ``_87893_`` is the return unit's gate
of r41's worst endpoint. Global placement had put it at (20.6, 27.0) um; its
four groups (21, 22, 43 and 86 registers) have their centres at x = 206.4,
249.9, 256.7 and 276.4 um in the south strip, and the gate moved to the first.

Top tree
--------

==========================================  ==================  ==================
item                                        r41                 r42
==========================================  ==================  ==================
registers before the project's balance      430 / 475 / 526 /   427 / 469 / 526 /
(min / median / 98% / max, SS, M5           538 ps              556 ps
estimate)
after the balance                           467 / 512 / 526 /   467 / 510 / 526 /
                                            538 ps (144         555 ps (151
                                            buffers)            buffers)
chain-end latch feeds, third pass           within 18 ps of     within 11 ps of
                                            the mean            the mean 511 ps
setup after the stage's repair              -125.8 ps, 4        -74.6 ps, 4
                                            endpoints           endpoints
worst endpoint after that repair            ``_87893_/ENA``     ``wait_stride[0]``
                                                                ``[36]/SI`` in the
                                                                command queue
hold buffers of the stage's repair          4,560               4,483
==========================================  ==================  ==================

An own probe on the tree stage's database (placement parasitics, SS, both
modes' constraints of the flow; script not committed) times each gate's enable:

==========================  ===============  ===================================
gate                        enable slack     note
==========================  ===============  ===================================
``_87893_``                 -17.1 ps         r41, same probe: -190.1 ps; its
                                             clock pin now 409.7 ps after the
                                             edge (r41: 285 ps)
``_87893__split1``          +22.7 ps
``_87893__split2``          +13.2 ps
``_87893__split3``          -12.3 ps
``_87909_``                 -42.7 ps         the worst gate enable now, from
                                             ``u_agu.cur_first``
``_87889_``                 -30.7 ps         from ``u_agu.cur_stride[2]``
==========================  ===============  ===================================

Global routing
--------------

From the stage's log (overflow 0 after the router's extra iterations, 975,944
um of wire; r41: 983,053 um):

==========================================  ==================  ==================
item                                        r41                 r42
==========================================  ==================  ==================
clock slew buffers (pins over 50 ps)        14 (24 pins left)   14 (76 pins over on
                                                                13 nets before, 16
                                                                left)
registers after global routing's balance    \-                  515 / 529 / 545 /
(min / median / 98% / max, SS)                                  689 ps (173
                                                                buffers)
chain-end latch feeds                       532 to 549 ps,      522 to 575 ps,
                                            mean 540 ps         mean 530 ps; four
                                                                feeds 1 or 2
                                                                buffers too late to
                                                                remove
hold before and after its repair            -38.2 / +10.0 ps    -94.2 / +10.0 ps
                                            (1,369 buffers)     (854 buffers)
setup after the stage's repair              -51.8 ps, 6         -43.5 ps, 4
                                            endpoints           endpoints
worst endpoint                              ``_87893_/ENA``     ``_87893__split3``
                                                                ``/ENA``
==========================================  ==================  ==================

The gate's copy with the most registers (86) still ends the worst path after
global routing, 8.3 ps better than r41's whole gate. The latest register at 689
ps after the balance was not traced.

Detailed routing
----------------

From the router's log: 20,140 violations after iteration 0 (about 37 min), 4,237
after iteration 1 (18.5 min), 3,070 after 2, 143 after 3, 12 after 4, 1 after
the first of the stubborn-tile iterations and 0 after the second; no antenna
violation.

ECO stage
---------

=================================  ==========================  ==========================
item                               pass 1 (``eco1``)           pass 2 (``eco``)
=================================  ==========================  ==========================
hold before and after              -19.7 / +5.0 ps (328        -10.6 / +5.1 ps
                                   buffers and 3 sized, 415
                                   endpoints)
clock pins over 50 ps              15 pins on 3 nets; one      one buffer, for
                                   buffer at (206.8, 27.7) um  ``head_mask_primary``
                                   for ``head_source[3][3]``   ``[0][13]`` (89 ps), at
                                   (134 ps)                    (226.9, 27.7) um
setup before and after the         -111.3 / -110.3 ps          -174.3 / -174.5 ps
pass's repair
cells changed, nets rerouted       863, 1,495                  409, 836
=================================  ==========================  ==========================

The flow's final report (``6_finish.rpt`` of ``eco``) gives setup -185.1 ps and
a TNS of -8,538 ps; the worst path runs from ``u_front.u_return.head_bank[0][1]``
to the clock gating check of ``_87893__split3``. The router ended each pass with
no violation, and the GDS step moved one cell.

Sign-off
--------

The first whole run, on ``aee1972``, ended ``SIGNOFF FAIL``: crossings (8 of 14),
slack (79 of 92) and clocks (38 of 42) failed, and DRC and electrical were open
on their rows. Clocks failed only on the four port skew rows of r40, which no
longer matched a failing item; slack failed on r40's two output setup rows for
the same reason and on the new hold endpoint. The crossings check found the BIST
status handshake's 29 crossings unlisted: the netlist names the request register
``u_tap.mbist_status_req`` and the held status word ``u_bist.status``, after the
outputs that they drive, where the entries named the RTL registers. With those
names (``89c855c``) ``signoff run --only crossings`` passes 14 of 14 on the same
layout.

The second whole run, on ``1420554`` with the same layout (``signoff run
signoff/vmu.toml --record -j 11``, 53.5 min from 15:27 UTC on 2026-12-29, beside
short bench probes), ends ``SIGNOFF OPEN``: 26 checks pass, and slack,
electrical and DRC are open, each failing item on its row in ``signoff/pending``.
Crossings pass 14 of 14 and clocks 38 of 38. The mutants check passes (93.3% of
the draw caught, 28 of 30 with 1 proved equivalent by the check; 95% of the
control draw); survivors 18 (the BIST controller's synchronised status request
inverted), 29 (the reset of ``u_bank1``'s data wrapper fail flag held inactive)
and 100 (control). The check's own equivalence proof of mutant 29 wrote an empty
log under its 20 s CPU limit in this run; the clean-clone CI run on ``f56bbab``
(the same RTL) proved it equivalent. Its recorded figures are in
``runs/signoff.csv``.

=========================================  =======================================
item                                       r42
=========================================  =======================================
setup, SS (func, bist, tap)                -185.1 ps on 234 of 22,520 endpoints,
                                           8.54 ns in all
hold, FF and TT (every mode)               -7.3 ps (FF) and -0.8 ps (TT) on one
                                           endpoint, ``head_bank[0][0]`` to
                                           ``head_bank[0][1]/SI``
output setup, port skew                    pass (r40: -30.2 ps and 96.4 ps)
slew                                       6 pins over 320 ps at SS, worst 0.330 ns
                                           (r40: 42 at SS)
DRC ``M4.W.3`` (160 of 800 windows)        525 markers, all on the bank's macro
                                           supply pins (stand-in: 525 of 525)
IR drop                                    top 1.50%
power                                      170.76 mW
wire                                       864,590 um
=========================================  =======================================

Own checks
----------

``make own-checks-netlist`` on r42's final netlists: the scan runs pass (bank 8
chains in 548 shifts, top 8 chains in 3,383 shifts), the four-state reset run
passes (``XCHECK PASS``: no X on a control output after reset), the BIST run
from the TAP passes (all 25 macros in 3,786 core cycles, done at the first
read, and each of the two injected faults reported at its own macro alone,
with the macro map traced), and the scan structure passes. Flat timing fails
with the sign-off run's figures: setup -185.1 ps at SS in func, bist and tap,
hold -7.3 ps at FF. ``make own-checks-layout``: the nested-pin stand-in passes
525 of 525; targets fail on one item, the bank's slow view 47.7 ps from its
tree against 47 ps (the fast view 20.6 ps; the clock levels 41.3 and 25.5 ps
pass), and every other target passes (56.4% bank utilization, 8.208 um channels,
180,907 placed cells, SLVT 13.3%, scan balance 0.19% and 0.00%, IR 2.19% over
both levels).

Cause of the setup miss
-----------------------

Own probes on the global routing database (``5_1_grt.odb``; scripts not
committed) list the latest registers after global routing's balance: the return
unit's ``finish_slot[0]`` to ``[2]`` at 689 ps (x = 14.4 um), clocked through a
sibling buffer at x = 18.2 um that the balance fed from a buffer at x = 166.4 um,
``head_complete[3]`` at 666 ps (x = 113.8 um) and the other ``head_*`` registers
near 594 ps. All of them sit behind the original gate ``_87893_``, now at
(131.3, 28.4) um, whose group of 21 registers (centre x = 206.4 um) kept these
far registers, because the split step divides no group of fewer than twice 16
registers. These late registers launch the enable of ``_87893__split3``, whose
clock pin is early, so the clock gating check there ends the worst path. The
ECO stage's clock slew buffers on that branch delayed the launching registers
further, and the worst path went from -111 ps in pass 1 to -174 ps in pass 2.
Mending it means a new tree (the split step's smallest group, or where the
far registers go), which was not run.

Not run or not judged
---------------------

* ``make views`` and a release did not run on r42.
* The gate enables after global routing were read only from the repair's summary
  and its worst endpoints.
* Whether the split changed the scan hops' hold buffers was not separated: the
  stitch at global placement sees each gate whole.
* Why the ECO stage's hold repair timed the hold endpoint at +5.1 ps while
  sign-off and the flat timing give -7.3 ps was not traced.
