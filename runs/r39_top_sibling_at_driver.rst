r39: the clock slew step's copies beside their drivers, on r36's routed top
===========================================================================

.. image:: pictures/r39_top_routed.png
   :width: 100%

r36's worst setup paths start at the four ``head_local`` registers. The ECO
stage's clock slew step had moved them onto copies of their leaf drivers
(``eco_clksib_6``, ``7`` and ``9``) placed at their group's centre and fed from
the tree net of the original driver, which the stage then routed again longer:
282.9 ps of slew and 93.9 ps of wire delay at ``eco_clksib_6``'s input, and the
registers launched 60 to 70 ps after the median register. They started 122 of
the 274 endpoints that failed setup at sign-off.

r39 runs both ECO passes again from r36's routed database (a copy of its base
variant) with ``VMU_ECO_CLOCK_SIBLING_AT_DRIVER = 1`` (``5063707``): each copy
stands beside its driver, so that the tree net keeps its length and the copy's
own net carries the wire to the group. Everything else is as in r36 (10
threads for the passes).

==================================  ==========================  ==========================
item (flow's report, SS)            r36                         r39
==================================  ==========================  ==========================
first pass: clock pins over 50 ps   33 on 11 nets, 16 copies    33 on 11 nets, 16 copies
first pass: setup after sizing      -47.7 ps (stage's view)     -47.7 ps
after the first pass                -92.5 ps, TNS -12.95 ns,    -78.6 ps, TNS -7.46 ns,
                                    hold -48.5 ps               hold -25.6 ps
second pass: clock pins over 50 ps  1 on 1 net, no copy          16 on 8 nets, 6 copies
second pass: setup, stage's view    -92.5 to -75.9 ps           -69.5 to -48.2 ps
final                               -88.0 ps, TNS -5.62 ns,     -88.4 ps, TNS -7.66 ns,
                                    hold -3.9 ps, 6 slew pins   hold -37.0 ps, 10 slew pins
detailed routes                     0 violations each           0 violations each
==================================  ==========================  ==========================

The first pass came out better than r36's, but the second pass undid it: with
the copies beside their drivers, 16 clock pins were still over 50 ps after the
first pass (r36: 1), and the second pass added 6 more copies. Its
worst hold path is the capture of ``finish_slot[0]``, which hangs on
``eco_clksib_6`` again: beside its driver, the copy now drives the long wire to
its group itself (56.5 ps of slew and 17.4 ps of wire delay at the register),
and its input still sees 89.3 ps of slew and 29.5 ps of wire on the tree net,
so that register's clock is late and a short path from ``_87451_`` into it
misses hold by 37.0 ps. The stage's hold repair had left it above its margin on
estimated wires.

Decision
--------

r39 is not better than r36 (TNS, hold and slew are worse at the end), so it had
no sign-off run and r36 stays the reference. The option stays off in the
configuration. What the two runs show is that the clock slew step should not
hang registers on new copies at all once the tree is routed: the step moves the
clock arrival of the registers it serves by tens of picoseconds, in either
direction, after setup and hold were balanced for the tree. The better place to
fix those pins is before detailed routing, in the tree itself (cluster size and
the leaf buffers' reach), where the repairs after it still see the change.
