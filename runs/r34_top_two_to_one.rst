r34: the top on the 2:1 outline
===============================

r34 takes the frozen RTL (``a5581d3``) through the whole top flow on the new
outline of 397.44 x 198.72 um (``a6a2c06``): height on the banks' 2.16 um grid,
width twice that, columns 24 and 50.5 um, south strip 38.88 um and north strip
34.56 um (r33: 374.976 x 207.36 um, 45.36 and 36.72 um strips, 14 and 38 um
columns). The bump checkerboard is centred across the die with its last row
12.36 um under the north edge, so the first bump moved from (12.5, 45) to
(23.72, 36.36) um. Synthesis, placement and the tree ran on 8 threads, detailed
routing on 10 and the ECO stage on 10. The ECO stage was the one of ``main``
after the merge of ``9d3f25a`` (gcell cuts cleared before the route, a second
design repair after setup sizing).

The outline
-----------

The floorplan check (``scripts/flow/check_floorplan.tcl``) has an outline
verdict now, which holds the width to within 2.16 um of twice the height.
It fails on ``tests/cases/flow_outline.tcl``, which draws the old die.

Global placement left the added column area almost empty: the placer keeps the
logic in the strips, next to the banks' pins, at a density of 0.45. The west
column holds the TAP and the command queue's ends, and the east column's lower
part stayed empty below the register file. Global routing ended without
overflow. M4 was the busiest layer at 35.7% of its tracks.

.. image:: pictures/r34_top_routed.png
   :width: 600

r34 after both ECO passes: the routing of every net up to M7 (M8 and M9 carry
only supply and are left out), the four banks, the tags on the north strip's
west part and the TLB in the north-east corner.

.. image:: pictures/r34_top_gp_density.png
   :width: 600

Placement density after global placement. The logic stays in the strips; the
west column and the east column under the register file are nearly empty.

Placement's figure
------------------

Earlier records gave the setup "after placement's repair" from
``3_detailed_place.rpt`` (r33: -195.1 ps). That report is written by the flow
before the ``POST_DETAIL_PLACE_TCL`` hook, so it shows the timing before
``place_repair.tcl``, not after it. The repair itself reached 0 ps in r33 and
-4.2 ps on 5 endpoints in r34, both on placement's estimate:

.. code-block:: text

   report (3_detailed_place.rpt):  wns max -202.67
   place_repair.tcl, first line:   -202.667 ps, 381 violating endpoints
   place_repair.tcl, final line:   -4.248 ps, 5 endpoints

The tree
--------

The tree builder balances the clock gates' branches against the registers'
branch with delay buffers on the registers' trunk (CTS-0036): 66 in r34 against
46 in r33, so the registers came 527 to 688 ps after the clock port at SS,
against 370 to 533 ps in r33. Hold repair after the tree then inserted 12,854
buffers and stopped with -40.0 ps left (r33: 8,424, all met). An analysis of
r33's tree found two thirds of its hold cells on scan hops between flops of
different clock branches, which the run r35 and the order by clock branch
(``75d7cf5``) address: on r34's own placement that order took the hold cells
after the tree from 12,854 to 5,739 (a trial to the tree stage, not numbered).

The clock gate ``_86440_`` carried the worst setup endpoint after the tree
(-88.0 ps, its enable), after detailed routing (-106.4 ps) and through both ECO
passes (-110.3 and -111.1 ps on the flow's view), where sizing did not move it.

Global and detailed routing
---------------------------

Global routing's repair took 663 failing endpoints to 33 (-46.0 ps), and its
sizing of all of them to 29 (-40.0 ps); r33 had left 76 (-78.8 ps). Detailed
routing reached 0 violations in 53.1 minutes on 10 threads (peak 30.5 GB). The
flow's report after it: -106.4 ps, -7.4 ns in all (r33: -74.7 ps, -16.0 ns).

The ECO stage
-------------

=====================================  ==========================  ==========================
item (the stage's own view)            first pass                  second pass
=====================================  ==========================  ==========================
worst hold on loading                  -49.6 ps                    -34.4 ps
clock pins over 50 ps                  37 on 12 nets, 10 copies    11 on 5 nets, none moved
                                       of leaf drivers
setup after sizing                     -106.4 ps, 275 to 6         -110.3 ps, 131 to 7
                                       endpoints                   endpoints
hold buffers                           1,898 and 31 with           216 and 2 with
                                       ``test_mode`` at 1          ``test_mode`` at 1
cells added or resized                 2,166                       345
nets with a wire vertex on a gcell     46 (47 pins)                23 (23 pins)
line inside an M2 pin, cleared
route                                  0 violations, 32.5 min,     0 violations, 24.6 min,
                                       no stop                     no stop
flow report after the pass             -110.3 ps, -2.1 ns          -111.1 ps, -0.9 ns, 10
                                                                   slew pins
=====================================  ==========================  ==========================

Neither pass's route stopped on a pin without an access point (r32 and r33
each stopped once a pass). The step that clears kept wires with a vertex on a
gcell line inside an M2 pin (``636f757``) ran before both routes.

The ten slew pins of the flow's report are the outputs of placement's buffers
(``place16696``, ``place16599`` and others) and two logic cells, at 321 to 327 ps
against 320 ps. The second design repair after the setup sizing (``ebed954``)
did not change them.

Sign-off
--------

The whole run of r34 ran from the branch ``r34-signoff`` at ``ea0f3a9``:
``main`` at ``99baa86`` with the RTL of ``a5581d3`` put back, since r34's
netlist was synthesized from the frozen RTL and ``main`` had moved on to
``3be73e0``. It ends ``SIGNOFF FAIL``, with 23 checks passing:

.. code-block:: text

   FAIL  slack        hold/shift/SS: -0.008159 ns, lane3_st_data[80] to
                      u_front.g_lane_in[3].u_lane_in.entry[1][80]$_DFFE_PP_/D; 1 of 22342 endpoints miss
                      setup/func/SS: -0.11106 ns, u_front.u_return.head_local[1]$_DFFE_PP_/QN to _86440_/ENA;
                      36 of 22349 endpoints miss, by 0.865 ns in all
   FAIL  clocks       slew/func/TT: 94.959 ps (at most 60), u_front.u_return.ld_drop[0]$_SDFF_PN0_/CLK
   FAIL  levels       vmu_bank: build/signoff/vmu_bank/report.json says PASS, but changed since:
                      rtl/front/vmu_agu.sv, rtl/front/vmu_element_pick.sv, ...
   OPEN  electrical   slew/func/SS: 10 pins over; worst place16696/Y 0.3266 ns (at most 0.32)
   OPEN  ir           drop/VSS: 1.7676 %, drop/VDD: 1.783 % (at most 1.7), at the tag macros
   OPEN  drc          rule/M4.W.3: 525 markers (tool row)

- Hold: one input port at SS, which the ECO stage's view had above its 5 ps
  margin. FF passes. It has a row in ``signoff/pending`` now; a second whole run
  with that row was started and stopped, once the first had shown the clock
  slew and levels failures below.
- Clock pin slew: one pin at TT, on a leaf net with one load whose driver lies
  within 20 um. The ECO stage's clock slew step leaves such nets as they are
  (its log: "all 1 loads within 20.0 um ... left as it is"). It has a row now.
- Levels: the bank's whole run had been made on ``e71d8a2``, whose front RTL is
  ``3be73e0``, so the files differ from the tree of r34's run. The bank's RTL
  and layout are the same in both. In ``make signoff`` both levels run on one
  tree.
- The tap mode's scan hops and output budgets, r33's open items, pass: tap's
  worst setup is the functional one, and the constrained, exceptions and sdc
  checks pass in every mode.

``scripts/checks/nested_pins.py`` on r34's GDS and markers: PASS, 525 of 525
on the kit macros' M4 supply pins.

The project's own checks on r34 (``make own-checks`` on the same branch):

=====================================  ==================================================
check                                  r34
=====================================  ==================================================
scan shift, final netlists             bank 548 shifts, top 3,375 shifts, PASS
four-state reset run                   PASS
BIST from the TAP                      25 macros in 3,658 core cycles, each stuck bit
                                       at its own macro alone, PASS
scan structure                         PASS (bank and top)
flat timing                            FAIL: setup -111.1 ps (func, bist, tap SS), hold
                                       -3.3 ps at FF; unconstrained endpoints in shift
                                       (25,260) and tap (the lockup latches' SI pins and
                                       scan_out, which tap cuts), not looked into further
targets                                FAIL: registers on the banks' pins 63.2 ps from the
                                       banks' port registers at SS (bar 47 ps; r31: 43.8),
                                       the bank's slow view 48.3 ps, IR of both levels not
                                       read (the run's report was not written yet); cells
                                       188,008 against the plan of 194,000, channels
                                       8.208 um, SLVT 13.7%, chains and lockups PASS
nested pins (DRC tool row)             PASS, 525 of 525 (run again by hand after the whole
                                       run wrote its markers)
=====================================  ==================================================


A note on the run
-----------------

Between the tree and detailed routing, the new tag straps were committed
(``1521953``). The flow's make rule for the floorplan's grid stage depends on
``PDN_TCL``, so the next ``make`` of the route stage started the floorplan's
grid and placement again. It was stopped in global placement, before it
reached r34's own placement, tree or global routing databases, and routing
went on from r34's ``5_1_grt.odb`` through the flow's own ``do-`` targets. The
floorplan, I/O placement and first global placement databases in r34's folder
are from the restarted run and are not r34's. The final database, netlist and
GDS are r34's.

