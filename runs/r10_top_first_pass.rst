r10: the top's first pass, stopped at global routing
=====================================================

The top was synthesized from commit ``94e9983`` (the reset copies that assert with
the synchroniser) with the flow of commit ``bae77fc`` and the bank views of the
routed bank of r08, and taken through placement, the designed clock tree and
global routing on 8 threads. Global routing did not converge, and the top was
not routed in detail, since the flow's rule is to start detailed routing only
with no overflow and timing nearly met. Neither holds.

Clock tree
----------

The banks come off the tree and are fed from the clock port, with 4 or 5 delay
buffers added to each feed until the banks' registers (pin arrival 150 to 176
ps, plus 249 ps of view insertion) meet the median of the top's registers (523
ps). The SRAMs hang on the nearest register leaf. Two tree builds were tried on
the way:

====================================  ==================  =====================
build (SS, placement parasitics)      clock gates         register arrival
====================================  ==================  =====================
stock macro tree for the banks        300                 600 to 740 ps
banks fed from the port               300                 480 to 680 ps
banks fed from the port, gates on     81                  460 to 673 ps
enables of 16 registers or more
the same, delay chains removed        81                  320 to 570 ps
====================================  ==================  =====================

With 81 gates each gated branch is tight (within 5 ps), and the spread comes from
the free branches, which the tree builder balances against the gated ones with
chains of delay buffers (78 of them). Hold repair after the tree found 8,200
endpoints, mostly scan SI pins, down to -199 ps, and stopped at its buffer limit
(RSZ-0060) in an earlier attempt, so the top was taken on without repair.

Timing
------

=====================================  ==============  ==================
item (func, SS unless noted)           r07             r10
=====================================  ==============  ==================
cells after synthesis                  49,540          53,545
clock gates                            300             81
standard cells after placement         55,750          60,496
after the tree                         \-              62,808
SLVT share after the tree              9.8%            8.0%
placed WNS / TNS after repair (flow)   -34.2 / -38.8   -444.9 / -67,247
failing endpoints after placement      22              717
=====================================  ==============  ==================

The worst paths start at bank 3's outputs (``wr_valid`` and the other ``miss_``
and ``wr_`` signals), cross the die and run through some 20 gates of the miss
queue, the fill scheduler and the write path: -236 ps with 300 gates, -445 ps
with 81, because the registers that lost their gate now take the enable
through a mux. The AGU (-99 ps over 401 endpoints), ``axi_arvalid`` and the miss
queue's own paths follow (figures with 300 gates). In the views of the routed
bank ``wr_valid`` leaves about 180 ps after the bank's clock pin, past its view
insertion.

Global routing
--------------

Routing on M2 to M7 (M7 only over the banks, whose views block M1 to M6)
overflowed from the start. After 5 of the router's 30 extra iterations the
overflow was 65,250, after 10 it was 24,446, and after 25 it was 92,093, so the
run was stopped. The map below is the overflow after 10 iterations in 2.5 um
tiles, white where it is largest (``scripts/congestion_map.py`` on the router's
report):

=====================================  =========================================
item                                   after 10 iterations
=====================================  =========================================
overflow, horizontal / vertical        19,411 / 5,035
entries on tiles of no capacity        8,934
worst tile                             (167.5, 167.5) um, 819: bank 2's north
                                       end and the north strip
south strip (y below 45 um)            2,830, worst at (71, 6) um and
                                       (210, 8 to 18) um
=====================================  =========================================

Most of the overflow is horizontal and over the banks, where the top has no
horizontal layer, and in the north strip above banks 1 and 2 where the memory
side and the physical tags sit. The crossbar's south strip is less crowded
(2,830 of 24,446).

.. image:: pictures/r10_top_cts.png
   :width: 600

.. image:: pictures/r10_top_congestion.png
   :width: 600

South strip:

.. image:: pictures/r10_south_strip_congestion.png
   :width: 600

To see whether the banks' views cause the tiles of no capacity, the M6
obstruction of the bank view was removed in a copy of the top's database after
the tree and global routing was run again with the same settings: after 5 extra
iterations the overflow was 65,598 against 65,250, and 12,708 entries lay on
tiles of no capacity against 12,671. So the obstruction on M6 is not the cause,
and the zero-capacity tiles are still to be found.

Target checks
-------------

``scripts/checks/targets.sh`` was run on the bank's final database and the top
after the tree (``TARGETS FAIL``, as the top has no final stage):

=========================================  ======================================  =======
target                                     measured                                result
=========================================  ======================================  =======
bank starting utilization, 56%             56.3%                                   pass
channels, at most 10 um                    7.78 to 8.21 um                         pass
SLVT share, at most 32%                    bank 18.9%, top 8.0%, whole 15.1%       fail
cells at all levels, about 112,000         180,160 (4 x 29,338 + 62,808)           fail
chains per level, within 2%                8 and 8, 0.19% and 0.08% apart          pass
a lockup at each change of clock tree      bank 0, top 5 flagged                   fail
banks' registers against the top's, 47 ps  47.6 ps at SS, 19.3 ps at FF            fail
IR drop of both levels, at most 2.4%       bank 0.69%, top not run                 fail
=========================================  ======================================  =======

The SLVT target fails only because the top has no final stage; every share is
under 32%. The five lockup flags are latches clocked by a clock gate that the tree builder
cloned (``clone_1__91615_``) after a flop on the original gate, which the check
takes for another tree; whether that is a real crossing was not looked at. The
bank's view gives 228 to 299 ps of clock tree at SS where its tree measures 246
to 349 ps.

Not run
-------

Detailed routing, fill, GDS, the ECO stage, the whole sign-off run, flat timing
and the netlist checks of the top. ``signoff run signoff/vmu.toml --only
lock,design,bench,coverage,mutants,gatesim,size,rtl`` was run on the top: the
runs on the synthesized netlist pass from random and all-ones starts, and the
final netlist does not exist.
