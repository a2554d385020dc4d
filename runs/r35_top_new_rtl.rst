r35: the top with registered selects, chains by clock branch and the tags' grid
===============================================================================

r35 is the first run of the RTL after the post-freeze change ``3be73e0``
(registered selects in the AGU and the return unit, for r33's failing
startpoints; specification, "RTL freeze"), on the 2:1 outline, with two flow
changes that r34 does not carry: scan chains stitched one clock branch after
another (``75d7cf5``) and M5 and M6 straps over the tag macros at two and three
times their old density (``1521953``). It ran from ``e952757`` on 4 threads
through the tree and on 6 through global routing, and stopped there. Detailed
routing was not started, because r34's ECO route and sign-off run used the
machine's memory at the same time.

Synthesis gives 51,223 cells (the size check on ``3be73e0``: 47,680 without
buffers and ties, against 48,000). The chains hold 1,259 or 1,260 of the top's
flops each, with 16 lockup latches, as in r34.

=========================================  ==========================  ==========================
item (func, SS, the flow's own figures)    r34 (frozen RTL)            r35
=========================================  ==========================  ==========================
setup before placement's repair            -202.7 ps, 381 endpoints    -165.3 ps, 87 endpoints
setup after ``place_repair.tcl``           -4.2 ps, 5 endpoints        0 ps, 0 endpoints
tree: latency delay buffers (CTS-0036)     66                          79
registers after the tree's balance         527 / 613 / 629 / 688 ps    599 / 619 / 636 / 690 ps
(min / median / 98% / max)
setup after the tree's repair              -88.0 ps, 39 endpoints      -47.1 ps, 4 endpoints
hold buffers after the tree                12,854, -40.0 ps left       7,923, every endpoint
                                                                       within the 10 ps margin
global routing overflow                    0                           0
failing endpoints at global routing        663 before the repair,      985 before, 2 after
                                           29 after (-40.0 ps)         (-27.3 ps)
=========================================  ==========================  ==========================

The worst endpoint after global routing is the enable of the clock gate
``_87418_``. In r34 the worst after the tree and after detailed routing was
the enable of ``_86440_`` (-106.4 ps after detailed routing), which the ECO
stage's sizing did not move. A gate's clock arrives ahead of its registers by
its own branch's insertion, so the enable path gets that much less of the cycle.

The groups that r33's sign-off named now start at registered selects. At
placement, before the repair, the worst slack from ``index_hit`` was +153 ps
(r34: -123 ps), and from ``head_bank`` -58 ps (r34: -80 ps), which the repair
closed (report lines in the commits ``59863ae`` and ``3be73e0``).

Global routing had 2.7% more demand than r34 (1,466,373 against 1,428,124
track units), most of it the longer scan hops of the order by clock branch, and
no overflow.

.. image:: pictures/r35_top_grt_density.png
   :width: 600

Placement density of r35 at global routing. The strips hold the logic at about
the density of r34; the west column and the lower east column stay nearly empty.

Not run: detailed routing, the ECO stage, sign-off and the own checks. The
tags' drop with the new straps was judged only by an own grid analysis of r34's
netlist on the floorplan (record ``r34_top_two_to_one.rst``).
