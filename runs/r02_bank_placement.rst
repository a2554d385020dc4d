r02: bank outline and first placement at REQ_DEPTH 9
===================================================

The bank was taken from synthesis through detailed placement with
``make bank-place`` (8 threads) on the RTL of commit ``d7c4f3e``, then read with
``flow/scripts/report_placed.tcl`` (func mode, slow corner, placement
parasitics, ideal clocks) and ``scripts/flow/check_floorplan.tcl``.

Outline
-------

The first try used the outline of r01, 73.44 x 118.80 um. Two things were wrong
with it. The scan swap after the floorplan grows every flop, so the core was
60.5% full at the floorplan instead of 56%. The tag macros also did not fit,
because the stack above the data macro needs the tag pitch of 8.64 um four
times::

    FAIL  utilization: 60.5% (target 56% within 2 points)
    FAIL  macro u_tag.g_way\[3\].u_tag.u_macro: fakeram7_64x28 R0 at 57.46 114.48, outside the core

The bank is now 74.736 x 125.28 um (173 placement sites by 58 rows of 2.16 um,
with the 1.08 um margin), which gives 56.3% at the floorplan with scan flops in
and the whole tag stack inside the core. The die of the top follows from it in
``flow/outline.mk``.

Results
-------

=====================================  ==================  ==================
item                                   73.44 x 118.80 um   74.736 x 125.28 um
=====================================  ==================  ==================
utilization at the floorplan           60.5%               56.3%
tag macros inside the core             3 of 4              4 of 4
standard cells after placement         not placed          23,071
SLVT share after placement                                 23.0%
WNS / TNS, func, SS                                        -5.9 / -157.6 ps
worst hold, ideal clocks                                   -8.5 ps
scan chains                                                8, 523 to 524 flops
=====================================  ==================  ==================

All 22 failing endpoints are ``u_tag.line_valid`` flops, reached from the
``rst_n`` input through its 500 ps budget and a fanout tree of three buffers.
Every register-to-register path meets timing. The synchronous reset is the one
bank input that is not registered once inside the bank, and the tree builder and
repair after it are expected to recover the 6 ps::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: u_tag.line_valid[2][1]$_DFF_P_
        30   21.3   93.5   92.6  630.2 ^ place3650/Y (BUFx3_ASAP7_75t_L)
        37   22.9  102.2   55.9  818.4 ^ place2981/Y (BUFx3_ASAP7_75t_L)
                              -5.9   slack (VIOLATED)

check_floorplan passed on ``3_place``: utilization, the five macros (R0, inside
the core, on the grid, fixed, halos clear), 819 of 819 pins on their sides,
M6 as the top routing layer, and eight chains within 0.19% of each other.

.. image:: pictures/r02_bank_placed.png
   :width: 300

Not checked here: routing, the clock tree, hold with real clocks, and the bank's
timing views at the top (run r03).
