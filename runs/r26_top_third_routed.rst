r26: the AGU change, the balance on global routing, the ECO stage and a whole sign-off run
=========================================================================================

r26 is the top synthesized from the AGU change of commit ``462ae4b`` (the
rotation after the store data register; 47,894 cells in sign-off's count, bar
48,000) and taken on 4 threads through placement, the tree and global routing,
beside r25, with r25's flow (commits ``336f85d`` to ``e229bd9``, merged in
``4fa8d65``). Detailed routing ran on 12 threads and the ECO stage with the flow
of commit ``db0bf93``; the supply step and the whole sign-off run ran on ``main``
at commit ``093f81f``, whose RTL is r26's.

Through global routing
----------------------

=========================================  ==============  ==============
item (func, SS)                            r25             r26
=========================================  ==============  ==============
setup after placement repair               0               0
clock gates upsized after the tree         1 (32 um)       1 (30.6 um)
registers after the tree's balance         462 / 513 /     465 / 512 /
(min / median / 98% / max)                 529 / 535 ps    530 / 586 ps
setup after the tree's repair              -104.3 ps       -26.5 ps
registers on global routing, before and    473 / 528 /     489 / 526 /
after its balance                          569 / 581 ->    542 / 561 ->
                                           470 / 554 /     496 / 531 /
                                           571 / 581 ps    548 / 561 ps
global routing overflow                    0               0
setup after global routing's repair        -78.5 ps,       -48.1 ps,
                                           -21.7 ns TNS    -5.9 ns TNS
hold at global routing                     -22.0 ps        -35.5 ps
standard-cell area after global routing    9,444 um2       9,404 um2
=========================================  ==============  ==============

At global routing the AGU's worst paths moved from the store data registers
(r24 -61.8 ps) to the chunk select ahead of ``store_merged_q`` and ``cur_saved``
(-27 to -32 ps) and ``cur_illegal`` (-37 ps); the worst endpoints are clock gate
enables (``_87701_/ENA`` -48.1 ps). r26 was routed since it was 30 ps and 16 ns of
TNS ahead of r25.

Routing and ECO
---------------

Detailed routing took 36 min 40 s on 12 threads (32.7 GB) and ended with 0
violations (24,997 after the first pass; 4,627, 3,490, 139, 10, 9, 9, 0). The ECO
stage found hold at -40.0 ps on 1,170 endpoints of the routed database with its
extracted parasitics and added or resized 1,055 cells (52 hold buffers). With
the stage's default of 2 routing passes it left 116 violations, so it was run
again with 10 (``ECO_ROUTE_PASSES``, commit ``db0bf93``): 1,026, 126, 116, 6, 2,
2, 0.

The first whole sign-off run on the result stopped at the grid check: 284 supply
pins of the 139 balance buffers and 3 feed buffers that ``grt_repair.tcl`` adds
were on no net, since ``global_connect`` passes over dont_touch cells.
``flow/scripts/supplies.tcl`` connects them with dont_touch lifted, now in
``grt_repair.tcl`` and, as the last step of ``top-eco``, on the final database
(``final_supplies.tcl``: 142 cells on r26). The run was started again.

Sign-off
--------

``signoff run signoff/vmu.toml --record`` ends ``SIGNOFF FAIL`` with 20 checks
passing (r22: 18).

=====================================  ==========================  ==========================
item                                   r22                         r26
=====================================  ==========================  ==========================
setup, func, SS                        -130.8 ps, 1,288 endp.      -129.6 ps, 569 endp.,
                                                                   13.4 ns in all
output setup, func, SS                 -20.7 ps, 6 outputs         -43.3 ps, 191 outputs
hold, worst mode and corner            -209.5 ps, 1,123 endp.      -41.1 ps (shift, FF),
                                                                   23 endp.; func -4.9 ps
clock port skew and insertion          54.4 ps (fail)              pass
clock slew, TT                         126.5 ps, 8 pins            191.0 ps, 44 pins
electrical                             341 slew pins (2.06 ns),    169 slew pins (424 ps),
                                       6 capacitance               no capacitance failure
IR drop, VSS / VDD                     2.60% / 2.37%               2.59% / 2.32%
LVS                                    via cell clash              pass (stale pending row)
DRC                                    M7.W.2 66, M6.AUX.3 2,      M4.W.3 747 only (tool row)
                                       gds/cells, M4.W.3 690
gate-level runs                        23 of 24                    24 of 24 (stale row)
RTL match                              fail                        fail (below)
levels                                 bank run older than RTL     bank run older than RTL
=====================================  ==========================  ==========================

The worst setup path runs from ``u_bank3/req_ready`` (539 ps from the bank's pin
at SS in its view, into 40 fF) through the AGU's issue logic to the clock gate
``_87719_``, whose enable comes from an AOI21x1 driving 22 fF of wire at 236 ps
of slew; the gate's setup is 93.5 ps. The ECO stage repairs hold only. The
output setup failures are ``axi_wdata`` from the write path's registers. Hold is
left on the input ports ``lane0_st_data`` into lane 0's input entries (func,
-4.9 ps) and, in shift and tap mode, on the register port's ``xfer_req`` into the
register file's request synchroniser (-41.1 ps at FF).

The RTL match fails on 325 outputs, 3,247 registers' next states and 54 macro
inputs. Its notes list 123 registers of the RTL (``u_front.u_return``'s
``head_lane_primary`` and ``head_lane_second``, among others) and 126 of the final
netlist (unnamed flops such as ``_87723_``) without a partner. r26's netlist was
synthesized from committed RTL, and the bench passes on the final netlist
(gatesim, 24 of 24), so the unnamed flops are the first suspect; r22's reading of
the same failure (a netlist from an uncommitted working copy) is therefore not
certain either. This was not looked at further.

The levels check fails because the bank's whole run (on ``6b76791``) predates the
AGU change, which the bank's run reads; the bank's run was made again after this
one (see the runs table).

Pictures
--------

.. image:: pictures/r26_top_routed.png

Cell density of the final database (``scripts/layout_picture.tcl`` with
``VMU_PICTURE_DENSITY=1``). Global routing ended with no overflow on any layer
(M2 32.5%, M4 36.0%, M6 27.5% of capacity used), so no congestion map was drawn.

Not run
-------

Setup repair on the routed database, and the clock slew and hold leftovers. The
own checks on r26 are in the runs table and the README.
