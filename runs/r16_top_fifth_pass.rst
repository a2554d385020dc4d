r16: the top's fifth pass
=========================

The top from r15's synthesis (RTL of commit ``f6bc3d8``) with the power grid of
commit ``eb8ac99``, whose M6 straps stop at the banks' edges, rebuilt from the
floorplan with r13's bank views. Runs used 6 threads. The run stopped at global
routing.

=============================================  =============  =============
item (func, SS)                                r15            r16
=============================================  =============  =============
top M6 strap pieces over the banks             184            0
placed WNS before / after placement repair     -188.6 / 0     -164.0 / -0.3
registers' clock at SS before balancing        486 - 689      421 - 646
after balancing                                622 - 698      569 - 654
setup after the tree's repair                  -107.5 ps,     -35.2 ps,
                                               310 endp.      95 endp.
hold after the tree's repair                   -27.8 ps       -23.8 ps
global routing overflow, 10 / 20 iterations    8,048 / 2,590  9,530 / 2,757
=============================================  =============  =============

After the tree
--------------

``scripts/flow/report_tree_paths.tcl`` on r16's tree (114 failing endpoints in
that read): the worst are the AGU's first-group controls (``unit_exists_q``,
``unit_last_q``, ``unit_needed_q``, ``strided_exists_q``), -46.3 to -29 ps from
``cmd_size`` and ``cmd_vl`` in the command's acceptance cycle, and ``element_low``
from ``index_hit`` (-35.3 ps). Two gate endpoints fail: lane input 0's entry gate
from ``lane0_st_valid`` (-23.0 ps) and the TLB's lookup gate (-0.8 ps). No gate
clone for a scan lockup latch is among them this time; r15's worst endpoint was
such a clone, so part of the difference from r15 is the placement's and the
tree's run-to-run spread, not the grid.

Global routing
--------------

At 0.10 of M4 to M7 kept back, the overflow was 9,530 after 10 iterations, 3,409
after 15 and 2,757 after 20 (2,743 horizontal), about r15's figure; the run was
stopped after 20 iterations for the session's end. Freeing M6 over the banks
from the top's straps did not move it, because it does not lie over the banks:
it sits in the 15 um between bank 1's and bank 2's top edges (y 170.6 um) and
the alias checker's tag macros (y 185.8 um, x 149 to 231 um), at most 376 in a
2.5 um tile, 80 entries on tiles of no capacity. Those macros and the central
channel's mouth are the next thing to move.

.. image:: pictures/r16_top_congestion.png
   :width: 600

The overflow after 20 iterations in 2.5 um tiles, white where it is largest.

.. image:: pictures/r16_top_cts.png
   :width: 600

The top's cell density after the tree (``scripts/layout_picture.tcl``).

Not run
-------

Detailed routing, fill, GDS, the ECO stage and the whole sign-off run of the top,
its flat timing and netlist checks.
