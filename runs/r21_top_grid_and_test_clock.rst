r21: the top's supply grid and the test clock
=============================================

r21 took r20's synthesized netlist (a working copy of the AGU change of ``4f6ee15``) through floorplan, placement and
the clock tree with the flow of commit ``2728d6f`` on 8 threads. It tried the fixes
for four of r19's open sign-off items and decided two of them again before r22.

Supply grid
-----------

r19's top grid had one pair of M8 and M9 straps under each row and column of bumps,
50 um apart, so the current spread on M7 and M6. The sign-off IR analysis read
15.8% (VSS) at the alias tags on the north edge and 3 to 8% over most of the die,
against the top's 1.7%. We now use M8 and M9 for supply only, in VDD and VSS pairs
1.5 um wide and 1 um apart at a 5 um pitch, with each bump's 16 um pad feeding every
strap of its net under it.

To judge the grid before routing, an own analysis (not a project check) runs the
solver on a placed database with the sign-off's layer resistances, the banks at
31.2 mW, the tags at 4 mW, the TLB at 7 mW and the remaining 22 mW spread over the
standard cells, as in r19's sign-off run. On r19's routed database it gives 15.7%
against the sign-off's 15.8%.

==============================================  ==========  ==========
grid (VSS, r21's placement)                     worst       where
==============================================  ==========  ==========
r19's grid (on r19)                             15.7%       tags
dense M8/M9, SRAM M5 straps 0.12 um / 2.7 um    4.4%        tags
plus SRAM M5 0.216 / 1.35 um, M6 and M7 over    2.75%       tags
the SRAMs every 2.7 um
plus the banks' own M7 straps 1.2 um / 5.4 um   2.59%       tags
plus feeds every 1 um along each pad            2.44%       tags
plus the top's M7 at 1.2 um / 5.4 um            2.21%       tags
(tried only)
==============================================  ==========  ==========

With the tags' power taken out, the worst point is 1.21% (the TLB and bank 0's
pins), so the grid is short only where the four tags draw 25 mA on the north edge,
30 to 50 um from the nearest VSS bumps (x = 23 and 123 um on the row at y = 175 um).
Spreading the tags along the edge, or putting them nearer the bump rows, is the
next step; it moves the alias checker's logic, so it waits for a run that can take
that risk. r22 has every change of the table but the last.

Test clock mux
--------------

With test_mode at 1 the register port's domain runs on clk through the clock mux,
which synthesis maps to an AND2 (clk and test_mode) into an AO21. In r19 the tree
builder took the AND's clk pin for a sink, the balance delayed it to the registers'
arrival, and the domain's own tree came on top (1.42 ns at SS, hold -750 ps). r21
took the pin off before the tree and fed it from the clock port: the domain still
came at 652 ps against the top's median of 518 ps, since the AND stood where
placement had put it, 56 fF of wire from the AO21, with 343 ps of slew::

  test_clk_drv/Y (BUFx12_ASAP7_75t_L)    302.93   388.03
  _91092_/Y (AND2x2_ASAP7_75t_R)         123.63   511.66
  _91093_/Y (AO21x1_ASAP7_75t_R)         193.67   705.33

r22 moves the AND beside the AO21 and feeds it from the clk tree for the median,
with the arrival measured and corrected.

Other changes tried here
------------------------

- test_mode is repaired at placement with its case analysis lifted: one net with a
  slew violation, 3 buffers.
- The scan stitch puts no lockup latch after a synchroniser's first stage
  (``scan_stitch: 8 chains, 10683 flops, 16 lockup latches``).
- The chain-end lockup latches moved to the nearest ungated leaf whose registers
  come closest to the mean: the only leaf within 40 um of the scan ports arrives at
  556 ps against a mean of 512 ps. r22 gives each latch a feed of its own.

=========================  ==============  ==============
item (func, SS)            r20             r21
=========================  ==============  ==============
setup after placement      0               0
repair
setup after the tree's     -22.9 ps,       -18.6 ps,
repair                     185 endp.       183 endp.
hold buffers after the     \-              4,271
tree
=========================  ==============  ==============

Not run
-------

Global routing and everything after it: r21 was stopped after the tree.
