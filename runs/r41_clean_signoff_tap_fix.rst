r41: make signoff from a clean checkout on the RTL with the TAP and BIST change
===============================================================================

.. image:: pictures/r41_top_grt_density.png
   :width: 100%

The top after global routing and its repair, with the placement density over
the cells.

The build machine's cache was empty at the start of this run, so no earlier
database was left. r41 builds both levels from a clean clone. A clone of
``1be8f61`` with an empty ``build/`` built the bank first (``make bank-eco
bank-abstract NUM_CORES=14``, from 16:04 UTC), while the RTL change of
``8462822`` (the TAP's update stages on the falling ``tck`` edge, the BIST
status fetched through a handshake) was being written and tested. The clone was
then brought to ``23d337f``. None of the commits between touch an input of the
bank (its file list, constraints and flow settings), so at 17:59 ``make signoff
NUM_CORES=14 SIGNOFF_BANK_CORES=2 SIGNOFF_TOP_CORES=12 SIGNOFF_RECORD=--record``
found the bank's views up to date and went on to the bank's sign-off run and the
top's flow. The top's flow was stopped in its detailed routing at 21:16 UTC for
the session's stop, so no top sign-off run, own check or netlist run was made on
this RTL, and the top's databases up to global routing are kept on the build
machine (``/var/cache/vmu-rel``, clone ``/work/rel``).

Step times
----------

====================================  ===========================================
step                                  time
====================================  ===========================================
bank flow to its views (14 threads)   1 h 55 min, of which detailed routing 83 min
                                      (9,708 violations after the first
                                      iteration, 1,474 after the second, 0 at
                                      the end after stubborn-tile iterations)
bank sign-off run (2 threads, beside  1 h 15 min
the top's flow)
top synthesis to placement            39 min (global placement 21.6 min)
top tree stage                        37.3 min, of which the project's tree steps
                                      (``post_cts.tcl``, with the stage's
                                      repair of 15.6 min) 33.0 min
top global routing and its repair     42.6 min (``grt_repair.tcl`` 30.6 min)
top detailed routing (14 threads)     stopped after 77 min: 26,406 violations
                                      after iteration 0 (22 min), 5,257 after
                                      iteration 1 (31 min), 4,067 after
                                      iteration 2 (13 min); 31 GB
====================================  ===========================================

Other work shared the machine during the run (a CI run of 33.5 min, mutant and
coverage runs and bench runs of one or two threads), so the times are longer
than on an idle machine.

Bank
----

The bank's whole sign-off run (with ``--record``) ends ``SIGNOFF PASS`` with 27
checks passing: setup +6.0 ps at SS (func), hold +7.3 ps at FF, IR 0.688%, no
DRC or LVS marker, 29,234 placed cells, wire 199,834 um. Against r38: setup
+8.2 to +6.0 ps, hold +6.8 to +7.3 ps. The bank's chain-end latch feeds now take
the reach of ``f738251``.

Top
---

The tree without the chain-end lockup latches (``fb783a0``) and with the feed
reach of ``f738251``, from the tree stage's log:

==========================================  ==========================================
item                                        r41
==========================================  ==========================================
tree builder's delay buffers                44 (42 on ``clk``, 2 on ``tck``)
registers before the project's balance      430 / 475 / 526 / 538 ps (min / median /
                                            98% / max, SS, M5 wire estimate)
after the balance (144 buffers)             467 / 512 / 526 / 538 ps
chain-end latch feeds                       within 18 ps of the mean (512 ps) after
                                            the third pass
setup after the stage's repair              -125.8 ps, 4 endpoints, worst the enable
                                            of the clock gate ``_87893_``
hold buffers of the stage's repair          4,560
==========================================  ==========================================

After global routing (overflow 0 after its extra iterations, 983,053 um): 14
clock slew buffers, with 24 register clock pins still over 50 ps; the latches'
feeds at 532 to 549 ps against a mean of 540 ps; setup -51.8 ps on 6 endpoints
after the stage's repair, worst again ``_87893_/ENA``; hold -38.2 ps before and
+10.0 ps after 1,369 buffers.

``_87893_`` is the clock gate of the return unit's 172 ``head_closes`` and
``head_local`` registers, r37's ``_87418_`` under a new name. An own probe of
the tree stage's database (placement parasitics, SS; script not committed) gives
its path:

::

   clock clk at the gate's CLK                     1223.1 ps (285 ps after the edge)
   u_front.g_receive[1].u_receive.count[0]/CLK      655.1 ps (leaf driver 148.1 ps)
   count[0] to _87893_/ENA, 14 cells and 4 buffers  644.0 ps
   library setup time                                86.1 ps
   slack                                           -190.1 ps

The gate stands at (160.9, 27.0) um in the south strip with seven levels of
tree below it, so its clock comes 370 ps before that of the register that
launches its enable. The gate's own placement and its sub-tree depth, not the
balance, set this path; the tree builder places clock gates itself (r40's
probes). Splitting the gate's registers over more than one gate, or a gate
placed near them with a shallower sub-tree, was not tried.

The tree stage's repair inserted 4,560 hold buffers (r40: 2,246 on 4 threads)
and global routing's repair 1,369 more, and detailed routing's first iterations
ran slower than r40's (26,406 violations after the first; r40's whole detailed
routing took 36.1 min on 12 threads). Whether the extra hold buffers or the
machine's other work made the difference was not separated.

Not run or not judged
---------------------

* The top's detailed routing, ECO passes and GDS, its whole sign-off run, the
  own checks (netlist scan, four-state and BIST runs, scan structure, flat
  timing, targets, the DRC stand-in) and ``make views`` did not run on r41.
* The bank's own targets (its slow view against the top) need the top's final
  database and did not run.
* The path of ``_87893_`` comes from a probe on the tree stage's database with
  placement parasitics; after global routing only the repair's summary was read.
