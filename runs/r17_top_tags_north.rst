r17: the top with its tag macros on the north edge
==================================================

The top from r15's synthesis (RTL of commit ``f6bc3d8``) and r16's flow, with the
alias checker's four tag macros moved from the middle of the north strip
(y 185.76 um) to the core's north edge (y 198.72 um), same x
(``flow/scripts/top_macros.tcl``). In r16 the overflow that global routing left
sat in the 15 um band between the banks' top edges and the tags. Rebuilt from the
floorplan on 12 threads; global routing was stopped after 20 iterations to land
this stop.

=============================================  =============  =============
item (func, SS)                                r16            r17
=============================================  =============  =============
placed WNS before / after placement repair     -164.0 / -0.3  -214.8 / 0
registers' clock at SS after balancing         569 - 654      526 - 575
setup after the tree's repair                  -35.2 ps,      -133.2 ps,
                                               95 endp.       288 endp.
hold after the tree's repair                   -23.8 ps       +9.2 ps
                                                              (12,362 buf.)
global routing overflow, 10 / 15 / 20          9,530 /        5,982 /
iterations                                     3,409 /        2,830 /
                                               2,757          1,872
peak in a 2.5 um tile after 20 iterations      376            571
=============================================  =============  =============

Overflow fell by a third, and most of what is left sits in two tiles above bank
1's top edge at x 152 to 157 um (571 and 187), about 20 um west of the central
channel; the band under the tags is clear.

Setup after the tree is worse, at the AGU in the south strip, which the tags do
not touch: the worst endpoint (-133.2 ps) is the clock gate of ``element_low``,
whose enable includes ``start_load`` and so the issue choice behind the banks'
``req_ready``; then ``element_low``'s D inputs from ``index_hit`` and
``record_group`` (about -90 to -100 ps). In r16 the same registers were within
-35 ps. The spread between placements of the same RTL (r15 -107.5, r16 -35.2,
r17 -133.2 ps) says the AGU's paths are too near the clock to hold from one
placement to the next; ``element_low``'s enable should not wait for the issue
choice.

.. image:: pictures/r17_top_congestion.png
   :width: 600

The overflow after 20 iterations in 2.5 um tiles, white where it is largest.

Not run
-------

Detailed routing, fill, GDS, the ECO stage and the whole sign-off run of the top,
its flat timing and netlist checks.
