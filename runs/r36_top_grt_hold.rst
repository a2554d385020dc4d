r36: hold repaired at global routing
====================================

r36 starts from r35's tree (``4_cts.odb``, RTL ``3be73e0``; record
``r35_top_new_rtl.rst``) and runs global routing again with the stage's new hold
repair (``VMU_GRT_HOLD``, ``e775468``): after the clock balance, the design
repair and the setup sizing, ``repair_timing -hold`` runs on global routing's
parasitics to the flow's 10 ps margin, and once more with ``test_mode`` at 1.
r35's ECO stage had met 473 endpoints short of hold on the extracted wires and,
timing its own new nets as bare pins there, strung hold buffers that broke
setup once routed. Here the new nets have global routing's estimates, and the
detailed router lays their wires with all the others.

Global routing ran on 6 threads, as r35's did, and gave the same figures up to
the hold repair: 0 overflow in the main route, 207 balance buffers, registers
at 619 / 645 / 664 / 678 ps (min / median / 98% / max), setup -27.3 ps on 2
endpoints after the sizing.

====================================  ==========================  ==========================
item (global routing's parasitics)    r35                         r36
====================================  ==========================  ==========================
worst hold before the repair          -42.5 ps (not repaired)     -42.5 ps, 1,196 endpoints
                                                                  under the 10 ps margin
hold buffers put in                   none                        1,161, then 28 with
                                                                  ``test_mode`` at 1
worst hold after                      \-                          +10.0 ps
worst setup after                     -27.3 ps                    -27.3 ps
stage time                            20.2 min                    22.1 min
====================================  ==========================  ==========================

The repair took about two minutes; in r22 the flow's own repair at this point
had not converged in 45 minutes on 2,496 endpoints.
