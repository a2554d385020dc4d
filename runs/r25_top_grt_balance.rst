r25: the clock balance on global-routing parasitics
===================================================

r25 takes a fresh synthesis of ``main`` at commit ``6b76791`` (RTL of the merge
``762349c``, 47,412 cells in sign-off's count) through floorplan, placement, the
clock tree and global routing on 8 threads, with the flow of commits ``336f85d``
(the tree) and ``e229bd9`` (global routing). It is the first run with both of the
tree changes that r22 called for:

- A clock gate whose output reaches a load more than 10 um away becomes ICGx3
  after the tree (``post_cts.tcl``). In r22's sign-off run the worst hold path
  (-209.5 ps at the refill's line registers) ran behind ``_91166_``, an ICGx1
  27 um from its branch's first buffer, whose wire took 21 fF under routing
  parasitics, 329 ps of slew and 171 ps of delay. r25 upsized one gate
  (``_86678_``, 32 um).
- The balance is done once more after global routing, on its parasitics, to the
  98th percentile of the registers (``VMU_GRT_CLOCK_BALANCE``), and the feeds of
  the banks, the chain-end lockup latches and the test clock gate are moved by
  whole delay buffers after it (``grt_repair.tcl``).

Why on global routing
---------------------

r24's global-routing database was analysed three ways (a probe script, not a
project check): its registers' clock at SS came at 497 / 520 / 533 / 559 ps
(min / median / 98% / max) on M5's wire resistance, 536 / 563 / 664 / 685 ps on
the platform's clock wire resistance and 488 / 528 / 578 / 587 ps on global
routing's wires. The latest registers on global routing (lane 1's receive data)
hang behind trunk nets of delay buffers whose capacitance is 25 to 60% larger
there than on the estimate (``delaybuf_25_clk``: 17.6 against 23.0 fF, 67 against
95 ps). Neither wire model predicts the difference register by register (16 ps of
residual spread with a fitted mix of the two), so the balance is redone on the
routes themselves.

A trial of ``grt_repair.tcl`` on r24's database (global route with 2 iterations)
stopped twice and was fixed each time: on ``::clock_arrival::latencies``, which the
constraints bring (they are now read first), and on ODB-0370, since tree cells
are dont_touch after the tree (lifted while an input moves). A third stop,
EST-0104 at the design repair after a feed chain was shortened, is avoided by an
estimate on placement before the one on global routing. In that trial the
registers went from 485 / 528 / 556 / 577 ps to 510 / 546 / 559 / 578 ps.

Results
-------

=========================================  ==============  ==============
item (func, SS)                            r24             r25
=========================================  ==============  ==============
setup after placement repair               0               0
registers after the tree's balance         \-              462 / 513 /
(min / median / 98% / max)                                 529 / 535 ps
chain-end lockup latches against the mean  \-              within 5 ps
setup after the tree's repair              -73.6 ps        -104.3 ps
                                                           (``_86672_/ENA``)
hold after the tree's repair               -28.8 ps        +10.0 ps
                                                           (11,653 buffers)
global routing overflow                    0               0
registers on global routing, before and    488 / 528 /     473 / 528 /
after its balance                          578 / 587 ps    569 / 581 ->
                                                           470 / 554 /
                                                           571 / 581 ps
setup after global routing's repair        -66.9 ps,       -78.5 ps,
                                           614 endp.       -21.7 ns TNS
hold after global routing                  \-              -22.0 ps
standard-cell area after global routing    9,366 um2       9,444 um2
=========================================  ==============  ==============

The balance on global routing added 208 buffers and brought the median from 528
to 554 ps, within 17 ps of the 98th percentile (41 ps before); the earliest
registers stay at 470 ps, in branches that also hold late registers, which a
branch delay cannot reach. The banks' feeds took 2 delay buffers each, one
chain-end lockup latch lost one and the test clock gate gained one. The worst
setup paths are the AGU's (``req_mask``, the store data), as in r24, and clock
gate enables.

r25 was not routed: r26, the same flow on the AGU change, came out of global
routing 30 ps better (-48.1 ps, -5.9 ns TNS) and was routed instead.

IR probes
---------

Own power-grid probes on r24's placement with the current grid (the sign-off
tool's layer resistances, VSS, the worst net) placed the alias tags elsewhere: as
placed, 2.42%; spread at 45 um pitch along the north edge (x 30 to 166 um),
2.34%; moved down to y 183.6 um in the north strip, 2.04%. The worst points lie on
the north edge, 25 to 30 um beyond the last row of bumps (y 175 um), where the
current of the tags and the strip's logic comes up M9 from that row. Wider M8 and
M9 straps are not open: at a 5 um pitch a pair of 1.5 um straps with the 1 um
spacing that wide straps need leaves the 1 um gap that the next pair needs. No
placement of the tags that was probed reaches 1.7%, and none was made.
