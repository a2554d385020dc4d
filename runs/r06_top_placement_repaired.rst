r06: top placement with the miss queue's pick split, and setup repair at placement
==================================================================================

The top was placed on commit ``678b7d7`` (the memory side's third round: the
miss queue compares bank pairs before a one-hot pick, the alias and victim reads
take decoded sets from registers, and the AXI inputs meet a flop), on the bank
views of run r02, with 12 threads, from a clean export of that commit.

Without repair the run gave WNS -260.2 ps and TNS -50,481 ps over 662 endpoints.
The flow repairs setup only after the clock tree, and the placer's own repair
covers the worst 5% of endpoints, so most failing paths had never been repaired
at all. The worst one runs from ``set_held`` in the fill scheduler through the
victim choice to ``send_install``, with three repeaters of 87 to 112 ps each on
the way across the north strip::

    u_mem.u_fill_sched -> u_mem.u_fill_sched       3   -260.2
    u_mem.u_miss_queue -> clock gate enables      12   -152.8
    u_mem.u_miss_queue -> u_mem.u_miss_queue     123   -150.1
    u_front.u_agu -> u_front.u_agu               410   -149.3

A setup repair with placement parasitics was then added at the end of detailed
placement (``flow/scripts/place_repair.tcl`` as the top's
``POST_DETAIL_PLACE_TCL``), and the detailed placement stage was run again with
it. It resized 1,737 cells (1,505 of them to a faster Vt), inserted 37 buffers
and removed 8::

    [INFO RSZ-0051] Resized 1737 instances: 232 up, 0 up match, 0 down, 1505 VT
    tns max -17.7
    wns max -4.8

Results
-------

=======================================  ==================  ===================
item                                     before repair       after repair
=======================================  ==================  ===================
cells after synthesis (banks as macros)  49,408              49,408
standard cells after placement           56,527              56,557
Vt mix (LVT/RVT/SLVT)                    37.8/54.0/8.1%      36.9/52.4/10.7%
WNS / TNS, func, SS                      -260.2 / -50,481    -4.8 / -17.7
failing endpoints                        662                 21
scan chains                              1,303 to 1,305      1,303 to 1,305
=======================================  ==================  ===================

The worst remaining endpoints are ``scan_out[1]`` (-4.8 ps against its 300 ps
budget), ``send_install`` (-3.9 ps), the AGU's index register (-2.6 ps) and the
write path's ``rotate`` (-1.5 ps). Placed timing is now within the target of
about -47 ps at the top, as it was at the bank (r02, -5.9 ps, without this
repair). check_floorplan passed all 28 items before and after the repair, with channels of
7.78 to 8.21 um.

The top's synthesized netlist grew from 47,756 to 49,408 cells with the memory
side's staging and queue registers, which is over the top's bar of 48,000
cells (1.5 times the limits' 32,000).

.. image:: pictures/r06_top_placed.png
   :width: 600

Not run: the clock tree, routing and sign-off timing of this database; the
placement repair at the bank, whose timing met without it.
