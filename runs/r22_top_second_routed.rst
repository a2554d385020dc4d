r22: the top with the dense supply grid and the test clock fed from the tree
===========================================================================

r22 is r20's synthesized netlist (a working copy of the AGU change, not
``4f6ee15`` itself, see below) taken through the flow of commits ``2728d6f`` to
``50c5ac7``: the supply grid of r21's table but its last
row, the test clock mux's gate beside its output cell and fed from the clk tree,
the mid-chain lockup latches beside their launching flops, the chain-end lockup
latches fed for the registers' mean, ``test_mode`` repaired at placement, no gate
cloning, and setup repair after global routing. Placement and the tree ran on 8
threads, global routing on 10.

Clock tree
----------

The first three trees stopped in ``post_cts.tcl`` and were run again with the fix
each called for:

- The test clock gate's feed, taken from the port, left the register port's
  domain at 907 ps against the top's median of 534 ps. Its eight lockup latches,
  placed at the first flop of the next band, stood all over the die, and the tree
  builder spread the domain's small tree to reach them. They now go beside their
  launching flops before the tree (``pre_cts: 8 lockup latches moved beside their
  launching flops``).
- The gate drove the mux's output cell and a placement clone of it
  (``clone_1__91093_``), which is now merged back.

With both, the domain comes at 567 ps against 534 ps in test mode (r19: 1.42 ns),
and the chain-end latches within 18 ps of the registers' mean (530 ps).

=========================================  ==============  ==============
item (func, SS)                            r20             r22
=========================================  ==============  ==============
setup after placement repair               0               0
registers after balancing (min / median /  489 / 510 /     480 / 529 /
max)                                       544 ps          569 ps
setup after the tree's repair              -22.9 ps        -69.5 ps
hold after the tree's repair               -30.9 ps        -25.1 ps
global routing overflow                    0               0
setup at global routing, before / after    \-              -141.5 /
repair                                                     -93.4 ps
=========================================  ==============  ==============

The tree is balanced on M5's resistance (``set_wire_rc -clock -layer M5``): at
that estimate the registers of r22's final tree lie between 485 and 557 ps. On
the platform's default clock wire resistance, 2.7 times M5's, 2,688 registers
come after 600 ps, most of them behind clock gates hung on leaves with long wires
(``_91133_`` and ``_91143_`` 92 um from ``clkbuf_leaf_11_clk``). Global routing's
parasitics agree more with the second: hold was -162 ps at its start, on the
refill's line registers. The flow's repair after global routing fixed setup from
-141.5 to -93.4 ps in 14 minutes and then ran 45 minutes on hold without
converging (-124 ps and -36 ns left after 2,100 iterations), so it was stopped and
global routing run again with setup repair alone (``flow/scripts/grt_repair.tcl``).
Balancing on global-routing parasitics is the next step for the tree.

Routing and sign-off
--------------------

Detailed routing took 52 minutes on 11 threads and ended with 0 violations
(30,657 after the first pass, r19 29,119). The ECO stage was not run
(``VMU_ECO_REPAIR = 0``), so hold is as the tree's repair left it under routing
parasitics. ``signoff run signoff/vmu.toml --record`` ran on branch
``signoff-r22`` at commit ``f483313``, whose RTL is that of ``4f6ee15``.

=====================================  ==========================  ==========================
item                                   r19                         r22
=====================================  ==========================  ==========================
setup, func, SS                        -141.2 ps, 1,428 endp.      -130.8 ps, 1,288 endp.
output setup, func, SS                 -97.3 ps, 72 outputs        -20.7 ps, 6 outputs
hold, worst mode, SS                   -750 ps (shift, tap)        -209.5 ps (every mode)
IR drop, VSS / VDD                     15.8% / 13.2%               2.60% / 2.37%
crossings                              lockup on a synchroniser    pass (stale pending row)
electrical                             test_mode at 1.19 ns slew   6 lockup latch outputs
                                                                   over 46 fF (115 fF worst)
LVS                                    pass                        via cell clash (below)
DRC (judged markers)                   747 (M4.W.3)                690 (M4.W.3), 66 (M7.W.2),
                                                                   2 (M6.AUX.3)
clock port skew, SS                    58.4 ps func, 0.69 ns tap   54.4 ps func and tap
verdict                                FAIL (drc)                  FAIL, 18 checks pass
RTL match, gate-level runs             pass, 24 of 24              fail, 23 of 24 (below)
=====================================  ==========================  ==========================

``lvs`` failed with ``gds/cells: vmu_bank is not drawn as in its library``. The
GDS merge keeps one cell of each name, and both levels generate a via cell named
``VIA_VIA56_3_3_66_58`` with other M6 shapes, so the bank was drawn with the top's.
``scripts/flow/gds_unclash.py`` gives the cell back to the bank (the top's 40
instances use a renamed copy); ``signoff run --only lvs`` on r22's GDS so fixed
passes, 7 of 7. The script is now part of ``top-eco``.

``rtl`` (359 of 1,018 outputs and 3,596 registers' next states differ from the
RTL) and the ``stores`` run on the final netlist failed because r20's netlist,
which r22 reused, was synthesized at 22:38 on the day before commit ``4f6ee15``
(00:10), from a working copy of the AGU change that differs from the committed
one. r20's record names ``4f6ee15`` wrongly. ``equiv`` (synthesized against final
netlist) passes. The next layout starts from a fresh synthesis.

M7.W.2 comes from the banks' own M7 supply straps, 1.2 um wide against M7's maximum
of 0.64 um (``Max. horizontal width of M7 : 640nm``); the probe of r21 did not see
it. The electrical slew failures (341 pins at SS, worst 2.06 ns on a tag's
``bist_fail`` SI) and the 6 capacitance failures are the scan hops of the lockup
latches that ``pre_cts.tcl`` moved beside their launching flops, which no repair
reached after the tree. The levels check failed since the bank's last whole run
predates the AGU change.

The scan shift through the eight chains of r22's final netlist passes (own check:
27,443 scan flops, chains of 3,427 to 3,432, 3,456 shifts).

Not run
-------

The ECO stage, the hand-off views, flat timing and the own target check on r22.
The r24 run carries the size cuts; the fixes that r22 calls for (design repair
after global routing, balancing on routing parasitics) are not yet run.
