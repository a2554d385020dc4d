r42: both levels from a clean clone, the top's clock gates split by location
============================================================================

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
was stopped inside its first iteration for the session's stop. No ECO pass, top
sign-off run or own check ran on r42.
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

Not run or not judged
---------------------

* The top's detailed routing (stopped), ECO passes and GDS, its whole sign-off run, the
  own checks (netlist scan, four-state and BIST runs, scan structure, flat
  timing, targets, the DRC stand-in) and ``make views`` did not run on r42.
* The gate enables after global routing were read only from the repair's summary
  and its worst endpoints.
* Whether the split changed the scan hops' hold buffers was not separated: the
  stitch at global placement sees each gate whole.
