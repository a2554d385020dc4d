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

Detailed routing
----------------

Detailed routing went on from ``7ade215`` through the flow's own targets, on 12
threads: 0 violations after nine iterations (28,859 after the first), 54.7 min,
32.3 GB at peak, 851,778 um of wire and 797,540 vias. The flow's report after
it (``6_finish.rpt`` of the base variant) gives:

- setup -85.3 ps at the slow corner (TNS -17.5 ns). The worst path is no longer a
  clock gate's enable: it runs from ``u_front.g_receive[1].u_receive.read_pointer``
  through a 105-load ``BUFx10`` net into ``g_lane_out[0]``'s ``entry[1][95]``, and
  its launch clock comes 93 ps after its capture clock (three balance buffers on
  the one branch, two on the other);
- 110 pins over 320 ps of slew (r34 before its ECO stage: 48 on the stage's own
  view);
- hold: 473 endpoints under 0 ps on the extracted wires at the flow's corners
  (an own probe of the base variant's database and SPEF): 221 from input ports,
  most of them ``lane3_st_data`` into lane 3's registers behind clock gates,
  172 register to register at D, 73 scan hops and the 7 chain inputs. The worst
  is -31.0 ps. r34 reached its ECO stage with 166 endpoints to repair.

.. image:: pictures/r35_top_routed.png
   :width: 600

r35 after detailed routing (base variant, before any ECO pass): the four banks
in their row, the logic's wiring in the north and south strips and the east
column, and the straps over the bank edges.

ECO stage: three tries, each stopped
------------------------------------

None of the three gave a database to sign off. What each showed:

1. ``6d27844`` with the two new repairs on (``VMU_ECO_SLEW_SIZE_UP`` = 300 ps,
   ``VMU_ECO_PORT_HOLD_MARGIN`` = 20 ps). The clock slew step put 16 copies of
   leaf drivers beside their groups (it now counts every input of a net; on r34
   it had found none to move). Sizing took setup from -85.3 to -47.0 ps. The
   hold repair found 891 endpoints and put in 1,232 hold buffers, the size-up 51
   drivers and the port margin 1,189 buffers at port registers' D pins: 2,804
   cells added or resized and 5,132 nets routed again (r34: 345 and 709). The
   route ended with 0 violations in 33.0 min (33.9 GB), but the flow's report
   after the pass gave setup -356.2 ps and 229 slew pins, up to 793 ps.
   The worst path shows both causes:

   .. code-block:: text

      lane3_st_data[32] to g_lane_in[3].entry[1][32]/D, slow corner
                 input   hold buffers                          slack
      base       1110.2  none                                  +310.4 ps
      first try  1092.1  hold25184, hold24973, hold25185,      -354.6 ps
                         hold25186, hold24974 (BUFx2, 70 to
                         141 ps each), then eco_hold_93426989

   The hold repair times its new nets as bare pins on the extracted wires, so
   each ``BUFx2`` looked a few ps long; it strung five along the lane's
   input net. And nets that the stage routes again come out longer: ``net1038``
   (``input1039`` to two registers 105 um away) had 26.8 fF extracted before
   the pass and 56.3 fF after it. The second pass started from this result
   (hold -136.4 ps, setup -354.6 ps, -175.1 ps after sizing) and was stopped.
2. The same without the size-up and the port margin (``665addc``, both unset in
   the settings): the same 1,232 hold buffers, 1,593 cells and 3,196 nets to
   route. It was stopped in its route, since the hold chains of the first try
   were in it too.
3. A local change, not committed: the hold repair on placement's estimates of
   every net. On those estimates the worst hold was -139.3 ps, since the clock
   tree's nets took estimates too, and the repair changed 8,460 cells. Stopped
   before the route.

The databases of the tries are kept on the build machine as the variants
``eco1-try1``, ``eco-try1``, ``eco1-try2`` and ``eco1-try3``.

Not run: sign-off and the own checks. r34 stays the top's last signed-off-run
database. The tags' drop with the new straps was judged only by an own grid
analysis of r34's netlist on the floorplan (record ``r34_top_two_to_one.rst``).
