r37: make signoff from a clean checkout, stopped in detailed routing
=====================================================================

.. image:: pictures/r37_top_grt_density.png
   :width: 100%

The top after global routing and its repair, with the placement density over
the cells (the run was stopped in detailed routing).

``make signoff NUM_CORES=14 SIGNOFF_BANK_CORES=2 SIGNOFF_TOP_CORES=12`` ran on a
fresh clone of commit ``c231afb`` with an empty ``build/``, from 17:42 UTC. The
commit runs the bank's sign-off beside the top's flow and the netlist checks
beside the top's sign-off run, so the whole target was expected to take about
five hours. The run was stopped at 19:40, during the top's first detailed routing
iteration, once its global routing had shown a clock tree about 170 ps later
than r36's and -217.4 ps of setup. Neither level's result is better than the
databases it would have replaced (bank r13, top r36), and neither is signed off.

Step times (``build/signoff/status/times`` and the stage logs):

====================================  ===========================================
step                                  time
====================================  ===========================================
bank flow to its views                42.3 min (detailed route 28.4 min on 14
                                      threads, 22.1 GB)
bank sign-off run (2 cores, beside    28.0 min
the top's flow)
top synthesis to the tree             about 33 min (global placement 5.9 min,
                                      the tree and its repair 19.5 min)
top global routing and its repair     30.6 min
top detailed routing                  stopped in its first iteration (20,184
                                      violations at 90%)
====================================  ===========================================

The bank
--------

The bank was built again for the first time since r13 (``6c9571f``). Its flow
has changed since then in the tree scripts that both levels share, and its
result is not r13's: from the tree on its figures differ (4,943 hold buffers
after the tree against 4,940). A second build of the same commit on 8 threads,
stopped in detailed routing, gave the same tree and the same global routing as
the run on 14 threads, so the difference comes from the scripts, not from the
thread count.

Sign-off's whole run of the bank ended ``SIGNOFF FAIL`` with 27 checks passing
(DRC 0 markers, LVS, routing, the bench, coverage and mutants among them) and
three failing, none of them on a pending row:

===========  ==================================================================
check        result
===========  ==================================================================
grid         1,608 supply pins on no net, of 804 tree buffers (``clkbuf_*``)
ir           could not count the current of those cells, so it failed
slack        setup -11.8 ps at SS in func and bist on 2 of 8,719 endpoints,
             ``bc_kind[2]`` into the enable of the clock gate ``_41341_``
===========  ==================================================================

Since r13 the tree's cells are set ``dont_touch`` once the tree is built, and
``global_connect`` passes over ``dont_touch`` cells. The top connects them in
``grt_repair.tcl`` and in its final database (``final_supplies.tcl``); the bank
has neither step. Its ECO stage changes nothing (``VMU_ECO_REPAIR = 0``), so
the 11.8 ps after routing stayed. Both are mended on the bank of this run in
r38.

The top
-------

The top was built on this bank's views. From the floorplan on its figures
differ from r35's, whose tree r36 used (the bank's views changed the timing
that placement drives on). The tree came out later everywhere:

====================================  ==========================  ==========================
item, SS                              r35 (r36's tree)            r37
====================================  ==========================  ==========================
registers before the balance, min /   519 / 574 / 634 / 690 ps    594 / 702 / 769 / 819 ps
median / 98% / max
delay buffers that the tree builder   81                          106
put in to balance its branches
registers after global routing's      619 / 645 / 664 / 678 ps    722 / 812 / 832 / 859 ps
balance
gate clones kept after the tree       0 (7 merged back)           2 (5 merged back); one net
                                                                  of two sinks got a tree
clock gates upsized                   0                           ``_87418_`` to ICGx3, its
                                                                  farthest load 111.5 um away
hold repair at global routing         -42.5 ps, 1,189 buffers     -42.0 ps, 2,086 buffers
setup after global routing's repair   -27.3 ps                    -217.4 ps (67 endpoints,
                                                                  -0.52 ns), worst the enable
                                                                  of ``_87418_``
overflow                              0                           0
====================================  ==========================  ==========================

The worst endpoint through the whole setup repair at global routing was the
enable of the clock gate ``_87418_``, whose clock arrives ahead of its
registers by its branch's insertion (the same kind of path as r34's worst, into
``_86440_``). The tree builder's balance of the gated branches against the
registers' trunk puts delay buffers at the root, and a later branch adds to
every register's insertion; r35 had 81 such buffers and this run 106. That
balance was already open after r34 and r35; this run shows that it also makes
the result depend on small changes ahead of the tree, such as the bank's views.
The tree builder's log names the step: "Balancing latency for clock clk"
(CTS-0033) inserted 79 delay buffers in r35 and 104 here, beside 2 for ``tck``.
A probe of the tree stage on r35's placement with ``-delay_buffer_derate 0`` in
``CTS_ARGS``, stopped once the tree was built, still got 79, so the derate does
not reach this balance of the gated sub-trees against the registers' trunk,
which puts BUFx12 delay buffers at the root.

Decision
--------

A top at -217.4 ps after global routing would not have come near r36 (-27.3
ps at the same point, -88.0 ps at sign-off). The run was stopped, and the
machine's time went to the whole sign-off run of r36 with the bank of r13 (the
best databases there are) and to the bank's two repairs (r38). ``make signoff``
from a clean checkout does not rebuild the README's figures: the bank would
need r38's repairs, and the top's tree its balance fixed. Release 1.0 waits on
both.
