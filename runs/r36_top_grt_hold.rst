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

Detailed routing
----------------

Detailed routing ran from ``e775468`` through the flow's own targets on 12
threads, as r35's did: 0 violations (29,231 after the first iteration), 45.7
min, 32.5 GB at peak, 854,572 um of wire and 808,582 vias. The flow's report
after it, against r35's:

====================================  ==========================  ==========================
item (flow's report, slow corner)     r35                         r36
====================================  ==========================  ==========================
setup                                 -85.3 ps, TNS -17.5 ns      -75.9 ps, TNS -16.6 ns
worst path                            ``read_pointer`` into       ``head_source[2][0]`` into
                                      ``g_lane_out[0]``           ``g_lane_out[3]``
pins over 320 ps of slew              110                         142
standard-cell area                    9,101.6 um2                 9,188.3 um2
====================================  ==========================  ==========================

ECO stage
---------

The ECO stage (settings of ``e775468``: no size-up, no port hold margin, the
clock slew step counting every input) began its first pass with a worst hold of
-15.1 ps on the extracted wires (r35: -31.0 ps). After the clock slew step (16
copies of leaf drivers) and the setup sizing (-74.8 to -47.7 ps), its hold
repair found 245 endpoints and put in 295 buffers (r35's tries: 891 and 1,232).
The pass changed 583 cells and routed 1,301 nets again (r35's first try: 2,804
and 5,132).
Its route ended with 0 violations in 25.1 min (33.1 GB). The second pass began
from that result with a worst hold of -50.1 ps, sized setup from -92.5 to
-75.9 ps, put in 369 hold buffers for 171 endpoints, changed 707 cells and
routed 1,507 nets again, with 0 violations in 23.6 min. Neither route stopped
on a pin without an access point.

====================================  ==========================  ==========================
item (flow's report, slow corner)     after the first pass        after the second pass
====================================  ==========================  ==========================
setup                                 -92.5 ps, TNS -13.0 ns      -88.0 ps, TNS -5.6 ns
pins over 320 ps of slew              10                          6
standard-cell area                    \-                          9,254.3 um2
====================================  ==========================  ==========================

The worst path after both passes starts at ``u_front.u_return.head_local[2]``,
whose clock now comes through ``eco_clksib_6``, a copy of a leaf driver that
the clock slew step put beside that driver's four registers. The copy hangs on
the driver's input net, the tree's ``clknet_4_5__leaf__46536_``, which the
stage routed again to reach it: behind a ``BUFx12`` with 43 fF, 282.9 ps of
slew and 93.9 ps of wire delay at the copy's input, and the register's clock
761 ps into the cycle at the slow corner. The step's copies lengthen the tree's
nets that feed them, which the stage's route then lays as it lays the other
nets that it frees; that is the next fix.

.. image:: pictures/r36_top_routed.png
   :width: 600

r36 after both ECO passes (variant ``eco``).

Sign-off, slack and electrical alone
------------------------------------

``signoff run signoff/vmu.toml --only slack,clocks,electrical`` with its own
``--out`` on r36's final database (``main`` at ``e775468`` and later records;
the RTL is ``3be73e0``, as the netlist's). No whole run was made.

.. code-block:: text

   FAIL  slack        80 of 90 items passed
         setup/func/SS: -0.087952 ns, u_front.u_return.head_local[2]$_DFFE_PP_/QN to _87448_/D;
                        274 of 22414 endpoints miss, by 5.566 ns in all
         output_setup/func/SS: -0.00393 ns, _87447_/QN to axi_wdata[42]; 7 of 966 endpoints miss
         hold/func/FF: -0.002928 ns, axi_wready to u_mem.u_write_path.ring_count[0]$_SDFF_PN0_/D;
                        1 of 22392 endpoints miss
   OPEN  electrical   13 of 25 items passed
         slew/func/SS: 6 pins over; worst _81764_/B 0.3696 ns (at most 0.32); TT 3 pins, FF 38 pins
   FAIL  clocks       38 of 39 items passed
         pending/slew/*: nothing fails under the pending row vmu:clocks:slew/*: remove the row

Against r34's whole run, hold at SS passes and the clock pins' slew is
within its limit on every pin (the clocks check fails only on its pending row, written for r34's pin), but setup misses on far more endpoints (274 against 36), the
write data outputs miss by up to 3.9 ps, and slew at FF fails on 38 pins. r36
is not a better database to sign off than r34. What it shows: hold repaired
at global routing leaves the ECO stage a third of r35's hold work, and the
clock slew step's copies must not lengthen the tree nets that feed them.

Own checks
----------

``make own-checks`` on r36's final netlists (with the bank's r13), from
``d374932``; the run was stopped in the flat timing's FF corner (bist and tap
at FF, the targets and the DRC stand-in did not run). Passing: scan shift through every
chain of both levels (bank 548 shifts, top 3,380), the four-state reset run,
BIST from the TAP (every one of the 25 macros reported by name, 3,658 core
cycles) and the scan structure. Flat timing at SS: setup -89.4 ps in func,
bist and tap, hold +15.3 ps; shift mode has no untimed endpoint (294 clock
gates' SE held at 0 in the timer) and tap lets through its 16 endpoints behind
the cut lockup latches. At FF so far: hold -1.3 ps in func and shift.

Whole sign-off run
------------------

With r34's run no longer the reference to keep, r36 had its whole sign-off run
on ``c231afb`` (``signoff run signoff/vmu.toml -j 14``, 22 min), after the
bank's whole run on r13's databases on the same tree (``SIGNOFF PASS``, 28
checks). The pending rows were those of ``c231afb``: one for the slack check,
one for the electrical check and the DRC tool row; the IR and clock slew rows
had gone, since the checks alone had passed them.

::

    SIGNOFF FAIL vmu (not signed off): 26 passed; failed: record; open: drc, slack, electrical
    PASS  ir           drop 1.50% (9.47 mV), limit 1.7%
    PASS  clocks       every clock pin within its slew limit (43.0 ps, sign-off's clock slew figure)
    PASS  levels       the bank's run on the same GDS and RTL says PASS
    OPEN  slack        setup -88.0 ps at SS (274 of 22,414 endpoints, 5.566 ns);
                       output setup -3.9 ps (7 axi_wdata); hold -3.0 ps at FF on axi_wready
    OPEN  electrical   slew 6 pins at SS, 3 at TT, 38 at FF (worst 0.370 ns)
    OPEN  drc          525 M4.W.3 markers, on the tool row
    FAIL  record       cell_area_um2 9032.6 against 9497.2, setup_slack_ns -0.087952
                       against -0.11106, wire_length_um 856,840 against 833,620 (r34's)

Everything that missed stands on a pending row except the record check, which
compares the run with ``runs/signoff.csv`` and still held r34's figures; a run
with ``--record`` renews them. Against r34's whole run: setup -88.0 against
-111.1 ps (on 274 endpoints against 36), hold at SS passes (r34: -8.2 ps) and at
FF misses by 3.0 ps, IR 1.50% against 1.77% (the denser straps over the tags of
r35's floorplan), the clock pins pass (r34: one at 95 ps at TT), the levels
check passes, output setup misses by 3.9 ps (r34 passed), slew at SS 6 pins
against 10. r36 is the reference from here on.

``make own-checks-layout`` on r36 with r13's bank, after both runs: the DRC
stand-in passes (525 of 525 markers on the kit macros' M4 supply pins); the
targets fail on two items and pass the rest (placed cells of both levels
183,366; SLVT 7.9% at the top, 13.4% in all; IR of both levels 2.19% against
2.4%):

::

    TARGET clock_levels_slow 59.2 <=47.0 FAIL   (u_bank0: bank port registers 749.5 ps as the
                                                 top sees them, top registers on its pins 690.3 ps)
    TARGET bank_view_slow 48.3 <=47.0 FAIL      (the bank's tree at SS 258.0 to 356.1 ps, r13)
    TARGET clock_levels_fast 45.6 <=47.0 PASS
    TARGET ir_drop_levels 2.191 <=2.4 PASS

The whole run was made again on ``8640c9a`` with ``--record``, which renews the
figures in ``runs/signoff.csv``: the same figures, and ``SIGNOFF OPEN vmu (not
signed off): 26 passed; open: drc, slack, electrical``. The flat timing's FF
corner, which the own checks' run had not reached in bist and tap, was run
alone (``flat_sta.sh --modes "bist tap" --corners FF``): hold -1.3 ps in both,
as in func and shift, and no setup miss.
