r29: r28's ECO stage again, and why its setup fell apart
=======================================================

r29 is r28's routed database taken through the ECO stage once more, with the
stage's route retried where it stops on a pin without an access point (commit
``35f0c43``, the retry only), then through the flow's report and GDS steps and a
whole sign-off run on commit ``eec999f`` (12 threads for the stage). RTL, netlist
and placement are r28's.

The route's stop and retry
--------------------------

The stage's repairs came out as in r28 (hold -47.7 ps before them, setup -68.6
to -40.7 ps by sizing, 1,569 cells added or resized), and its route stopped in
the same pass on the same pin::

    [ERROR DRT-1231] Pin u_front.g_receive\[0\].u_receive.data_q\[1\]\[57\]$_DFFE_PP_/D does not have access point
    eco: detailed routing stopped on ... without an access point (attempt 1)
    eco: wires of 35 nets at those pins removed for rerouting

No cell within 1 um of that flop was new or resized. With the 35 nets within 0.6
um of it unrouted and given global routes again, the second attempt went through
all 10 passes (30,525, 6,058, 4,421, ... then 356 in each of the last five) in 36
min 40 s, so the stage's whole-block reroute was not needed. The last passes took
seconds each and left 356 markers (94 of them M2 shorts); the stage wrote no
marker report, so their places are not known beyond sign-off's findings below.
The stage now writes one (``6_eco_drc.rpt``) and runs 40 passes.

The stage's script was edited while r29 ran, and its run ended on a syntax error
after it had written its database; the report, GDS, clash and supply steps were
then run by hand on that database, as ``top-eco`` runs them.

The cause of the setup loss
---------------------------

The flow's report after the stage put setup at -339.2 ps, as r28's sign-off had
(-338.0 ps): the incremental route gave the same result as r28's full reroute, so
the reroute was not the cause. The worst path runs through ``wire29216``, which
the stage's design repair had added: an HB1xp67 at (134.8, 39.2 um) driving the D
pin of ``u_front.u_agu.req_mask[52]`` at (289.9, 40.8 um), 155 um away. HB1xp67
is one of the flow's dont-use cells. Every stage of the flow sets that list
itself, and ``eco.tcl`` did not, so its repairs could take any cell. The repair
also timed the new net as bare pins, since only the old nets have extracted
wires.

Two dry runs of the stage on r28's routed database (``VMU_ECO_DRY``, now with
every net timed on global routing's estimate after the repairs) show it:

=====================================  ===============  ===============
after the repairs, global routing's    without the      with the
estimate for every net                 dont-use list    dont-use list
=====================================  ===============  ===============
worst setup                            -375.4 ps        -88.9 ps
setup after sizing (extracted wires)   \-               -59.6 ps
cells added or resized                 1,590            2,301
=====================================  ===============  ===============

The stage sets the list now (commit ``e7f78e1``).

Sign-off
--------

``signoff run signoff/vmu.toml --record`` on ``eec999f`` ended ``SIGNOFF FAIL``,
22 checks passing. Routing and LVS fail on one short that r28 did not have::

    Short/M3: VDD and _07454_ at 158.129 199.530 um

=====================================  ==========================  ==========================
item                                   r28                         r29
=====================================  ==========================  ==========================
setup, func, SS                        -338.0 ps, 268 endp.        -339.2 ps, 238 endp.
output setup, func, SS                 -7.4 ps, 12 outputs         -3.2 ps, 5 outputs
hold, worst                            -3.0 ps (shift, SS)         -0.9 ps (FF)
clock slew, TT                         176.3 ps, 18 pins           167.6 ps, 18 pins
electrical (SS)                        79 slew pins, 7 cap.        78 slew pins, 7 cap.
IR drop, VSS / VDD                     2.61% / 2.32%               2.61% / 2.32%
routing, LVS                           pass                        fail (one VDD short on M3)
verdict                                OPEN with updated rows      FAIL, 22 checks pass
=====================================  ==========================  ==========================

The layout picture of r29's final database came out byte for byte as r28's
(``pictures/r28_top_routed.png``), so it is not kept twice. Own checks were not
run on r29, and the pending rows were not brought up to it.
