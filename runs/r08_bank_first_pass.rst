r08: the bank's first pass to GDS and sign-off
==============================================

The placed bank of r02 (commit ``625920a`` RTL and placement) was taken through
the designed clock tree, global and detailed routing, fill and GDS with the flow
of commit ``6ac1fa1`` (8 threads), and ``signoff run signoff/vmu_bank.toml``
was run on the result in full (``--out build/signoff/vmu_bank``, 4 jobs, 16
minutes). The run decided the bank changes of r09.

Clock tree
----------

The SRAM clock pins come off the tree before it is built and go back on the
nearest register leaf after it (5 pins, drivers 8 to 18 um away), clock wires
are estimated and routed on M5 and M6, and the tree uses one buffer
(``BUFx12_ASAP7_75t_L``). Against the stock tree of r05:

=============================================  ============  ============
item                                           r05 (stock)   r08
=============================================  ============  ============
register clock arrival at SS, after the tree   141-339 ps    262-328 ps
skew at the port registers (signoff, SS)       not run       35 ps
clock skew over all registers (signoff)        not run       53 ps
clock latency, SS (signoff)                    not run       265 ps
=============================================  ============  ============

Detailed routing took 46 minutes on 8 threads and ended with no violation
(9,217 in the first pass, 0 after the fourth). Antenna checks found nothing
(the kit has no antenna rules).

Sign-off
--------

``SIGNOFF FAIL``, 21 checks passing. DRC, LVS (metal traced to the cells' pins),
routing, equivalence, RTL, crossings, constraints, exceptions, coverage (98.7%
of lines, 97.1% of branches) and mutants (29 of 30, control 16 of 20) passed.
The failures and their causes:

=============  =======================================  ==========================================
check          report line                              cause and change
=============  =======================================  ==========================================
structure      8 undriven: ``scan_in_buf_0.A`` ...      The stitch put each scan port on a net of
                                                        another name, which write_verilog leaves
                                                        unconnected. The port's net now keeps its
                                                        name; an ECO stage renames such nets.
structure      8 latches, 25 unread inputs              Lockup latches, ``fill_mask`` and
                                                        ``test_mode`` listed under ``[[allow]]``
                                                        with reasons.
ir             VDD 1.62%, VSS 1.45% (limit 0.7%)        Only the four tag macros exceed 0.7%; the
                                                        cells stay under 0.44%. Each tag macro
                                                        meets one M6 strap, and its current runs
                                                        along 0.12 um M5 straps 2.7 um apart. The
                                                        macro straps are now 0.216 um wide and
                                                        1.35 um apart.
slack          setup, func, SS: -34.4 ps,               A 177-load buffer on ``rst_n``. The flow now
               ``rst_n`` to ``u_tag.line_valid``        bounds fanout at 32.
slack          hold -3.5 to -8.0 ps,                    The flow's hold margin is 20 ps, up from 10.
               ``scan_in[1]`` to a first SI
slack          setup, bist, SS: -11.0 ps to an ICG      Left to the next run's repair.
clocks         clock slew 64.3 ps at TT (limit 60),     Leaf clusters of at most 16 sinks within
               3 pins                                   25 um.
electrical     slew 0.349 ns at FF (limit 0.32),        A slew margin of 20% in repair.
               59 pins
gatesim        every run, from random and all-ones      The units' reset copies were plain flops and
               starts: ``vmu_return.sv:498``            the bench held rst_n low from time 0, so no
                                                        asynchronous reset saw an edge. The copies
                                                        now assert with the synchroniser, and the
                                                        bench lowers the resets 50 ps in.
record         no row in ``runs/signoff.csv``           The final runs are made with ``--record``.
=============  =======================================  ==========================================

Other figures: 29,358 placed cells (23,477 after synthesis), 62.9% utilisation
after routing, 30.3 mW at SS in the peak window (24.0 mW of it the macros'
stated power), 197,483 um of signal wire, most of it on M3.

.. image:: pictures/r08_bank_routed.png
   :width: 400

Not run on this database: the project's own netlist checks, which found the
same unconnected scan ports on the placed netlists.
