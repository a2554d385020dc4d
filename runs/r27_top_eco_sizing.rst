r27: r26's routed database through the ECO stage with setup sizing
===================================================================

r27 is r26's routed database (no change before the ECO stage) taken through the
ECO stage once more with ``VMU_ECO_SETUP`` set (commit ``4be1777``): before the hold
repair, setup is repaired on the extracted parasitics by sizing alone, without pin
swaps (which keep their cell, so the stage's rerouting would not see them) and
without buffers. The flow's report, GDS, via cell and supply steps followed, and
``signoff run signoff/vmu.toml --record`` ran on ``main`` at commit ``4be1777``
(RTL of r26) and ends ``SIGNOFF OPEN``: 23 checks pass, and every failure has its
row in ``signoff/pending`` (slack, clocks, electrical, IR, the RTL match and the
DRC tool row). The levels check passes, since the bank's whole run was made again
on ``093f81f``.

The sizing resized 665 cells: the worst setup went from -129.6 to -122.1 ps and
the failing endpoints of its count from 716 to 98 (TNS -14.9 to -2.4 ns). The hold
repair that followed added or resized the rest (1,619 cells changed in all).
Detailed routing of the changes took 8 of its 10 passes to reach 0 violations
(4,483, 377, 279, 11, 6, 5, 5, 0), against r26's 7.

=====================================  ==========================  ==========================
item                                   r26                         r27
=====================================  ==========================  ==========================
setup, func, SS                        -129.6 ps, 569 endp.,       -120.8 ps, 101 endp.,
                                       13.4 ns in all              2.5 ns in all
output setup, func, SS                 -43.3 ps, 191 outputs       -9.8 ps, 10 outputs
hold, func, SS                         -4.9 ps, 15 endp.           -6.2 ps, 19 endp.
hold, shift, FF                        -41.1 ps, 23 endp.          -41.0 ps, 26 endp.
electrical (slew over 320 ps, SS)      169 pins                    117 pins
setup, tap, SS                         -196.6 ps                   -197.3 ps, 103 endp.
clock slew, TT                         191.0 ps, 44 pins           191.0 ps, 45 pins
IR drop, VSS / VDD                     2.59% / 2.32%               2.59% / 2.32%
DRC, LVS, routing                      M4.W.3 tool row only        M4.W.3 tool row only
levels                                 fail (bank run older)       pass
verdict                                FAIL, 20 checks pass        OPEN, 23 checks pass
=====================================  ==========================  ==========================

The worst setup path is r26's: ``u_bank3/req_ready`` into the clock gate
``_87719_``, whose enable's last cell drives 22 fF; sizing alone does not reach it,
and buffering on the routed database was not tried. The own checks (scan shift,
four-state run, flat timing, targets) were run on r26's netlist, not again on
r27's.
