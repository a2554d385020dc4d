r28: registers with the RTL's names, clone rule, ECO stage in three modes
=========================================================================

r28 is the top synthesized again from r26's RTL (commit ``462ae4b``; no RTL
change since) with ``SYNTH_KEEP_REGISTERS`` (commit ``408216c``), and taken on 12
threads through placement, the tree, global routing, detailed routing, the ECO
stage, GDS and a whole sign-off run on ``main``. Flow commits: ``408216c`` (synthesis),
``8ee759d`` (ECO stage), ``f4c9a0c`` (gate clones) and ``6b48c8d`` (supplies before
the estimates at global routing).

Synthesis: the RTL match
------------------------

r26's and r27's RTL match failed on 325 outputs, 3,247 registers and 54 macro
inputs, with 123 registers of the RTL and 126 of the netlist without a partner.
Its ``points.txt`` showed where: the miss queue's ``entry_state`` (an unpacked
array of eight 4-bit words) was one 32-bit register ``entry_state[0]`` in the
netlist, so ``entry_state[0][1]`` named a different bit on each side ("differs")
and the rest had no partner; Yosys's ``memory_share`` had merged the eight words'
write ports into one wide word. FSM extraction had re-encoded four state registers
(``u_mem.u_mmu_port.done_entry``, ``u_mem.u_fill_sched.hold_source``,
``u_regs.u_port.state``, ``u_tap.state``; "undecided" and "only in the RTL").
With ``SYNTH_KEEP_REGISTERS`` at 1 the top's synthesis runs the coarse part of
Yosys's ``synth`` by hand without ``fsm`` and with ``memory -nomap -nowiden``.
The bank keeps its synthesis (its RTL match passes).

``signoff run --only rtl`` on r28's floorplan database (its netlist is the
synthesized one with the scan flops swapped in) passes: 33,486 compare points, 3
of them (``u_front.u_agu.stride_ahead``) on 20,000 random cycles. Sign-off's size
count is 47,672 cells (r26: 47,894; bar 48,000).

The tree: a clone kept
----------------------

The first attempt of r28 stopped after global routing had started: the tree
builder had cloned the clock gate ``_87377_`` of the AGU's request registers for
53 of them next to bank 3, and ``post_cts.tcl`` merged the clone back as it does
for every clone, hanging those registers on the original gate's nearest leaf
about 200 um away::

    post_cts: u_front.u_agu.req_vtag\[84\]$_DFFE_PP_/CLK from clone_1__87377_ onto _46521_, driver 205.5 um away

They were clocked at 927 ps against a median of about 526 ps, and hold before the
tree's repair stood at -383.6 ps on their scan inputs (r26: -90.8 ps). A clone
whose registers lie over 50 um from every leaf of its original now stays (commit
``f4c9a0c``); the four one-latch clones of this run are still merged. The tree
was built again from the placed database.

Global routing stopped once, in ``grt_repair.tcl``, right after its clock
balance::

    supplies: 118 dont_touch cells had open supply pins, now connected
    grt_repair: 118 balance buffers, feeds moved by 4 buffers; 9967 registers, 515 / 547 / 558 / 575 ps (min / median / 98% / max)
    [ERROR EST-0104] inconsistent parasitics state

The supply step (added after r26, so never run before) connected the new cells'
supply pins after the parasitic estimates, and the design repair that follows
stopped on the estimator's state. With the supplies connected before the
estimates the stage passed (14 min 30 s).

=========================================  ==============  ==============
item (func, SS)                            r26             r28
=========================================  ==============  ==============
registers after the tree's balance         465 / 512 /     479 / 520 /
(min / median / 98% / max)                 530 / 586 ps    535 / 561 ps
setup after the tree's repair              -26.5 ps,       -20.3 ps,
                                           274 endp.       43 endp.
hold buffers after the tree                6,186           4,494
registers on global routing, after its     496 / 531 /     515 / 547 /
balance                                    548 / 561 ps    558 / 575 ps
global routing overflow                    0               0
setup after global routing's repair        -48.1 ps,       -58.7 ps,
                                           -5.9 ns TNS     -7.3 ns TNS
=========================================  ==============  ==============

Routing and the ECO stage
-------------------------

Detailed routing took 38 min 55 s on 12 threads (33.2 GB) and ended with 0
violations in its ninth pass (25,882, 5,209, 4,259, 248, 33, 17, 12, 12, 0). The
flow's report on the routed database put the worst setup at -68.6 ps (r26:
-129.6 ps).

The ECO stage (commit ``8ee759d``) read the constraints again against the built
tree, as sign-off does, and found hold at -47.7 ps. It repaired 97 slew
violations on the extracted wires (39 cells resized, 36 buffers), sized for setup
(-68.6 to -40.7 ps, 511 cells), repaired hold (1,028 buffers), then hold again
with ``test_mode`` at 1 (-53.4 to -5.1 ps, 2 buffers; the repair stopped short of
its 5 ps margin) and buffered 7 endpoints by hand: 1,569 cells added or resized.
Its incremental detailed routing then stopped in its third pass::

    [ERROR DRT-1231] Pin u_front.g_receive\[0\].u_receive.data_q\[1\]\[57\]$_DFFE_PP_/D does not have access point
    eco: detailed routing stopped (DRT-1231); routing every signal net again

The stage's fallback routed every signal net again from the global routes, in
its 10 passes (36 min 16 s): 26,434, 5,469, 4,432, 579, 373, then 355 in each of
the last five (EOL, spacing, short and end-of-line keep-out markers of the
router on M2 to M4). The stage's whole run took about 62 min. The sign-off
routing check on the result passes, and its DRC run (160 of the die's 798
windows) finds only the M4.W.3 tool row; the router's 355 markers were not
looked at one by one.

The new wires differ from the extracted ones that the repairs were made on, and
sign-off's setup is far worse than the flow's report before the stage: -338.0
ps, from ``u_front.u_agu.record_size[0]`` to ``req_mask[52]`` through the buffer
``wire29216``, which drives 31.75 fF with 0.80 ns of slew. A second pass of the
ECO stage on this result (repairs on its own extracted wires, then an incremental
route) was not run in this session; the cause of the pin without an access point
was not examined.

Sign-off
--------

``signoff run signoff/vmu.toml --record`` on ``main`` at commit ``6b48c8d``
ended ``SIGNOFF FAIL`` with 23 checks passing, failed only on the RTL match's
pending row, which no longer had anything to cover: the RTL match passes on the
final netlist (33,486 compare points, 3 on random cycles). That row was removed
and the others updated with r28's figures, and the whole run was made once more
on the same database with them (``--out build/signoff/vmu-r28b``, not recorded):
`SIGNOFF OPEN`, 25 checks passing (the RTL match and the record check among
them), every failure on its pending row.

=====================================  ==========================  ==========================
item                                   r27                         r28
=====================================  ==========================  ==========================
RTL match                              fail (325 outputs, 3,247    pass
                                       registers)
setup, func, SS                        -120.8 ps, 101 endp.,       -338.0 ps, 268 endp.,
                                       2.5 ns in all               9.2 ns in all
output setup, func, SS                 -9.8 ps, 10 outputs         -7.4 ps, 12 outputs
hold, func, SS                         -6.2 ps, 19 endp.           -1.5 ps, 2 endp.
hold, shift, FF                        -41.0 ps, 26 endp.          -0.5 ps, 1 endp.
                                                                   (shift SS -3.0 ps, 2)
setup, tap, TT                         \-                          -27.6 ps, 2 endp.
clock slew, TT                         191.0 ps, 45 pins           176.3 ps, 18 pins
electrical (slew over 320 ps, SS)      117 pins, no capacitance    79 pins (0.80 ns), 7 over
                                                                   the capacitance limit
IR drop, VSS / VDD                     2.59% / 2.32%               2.61% / 2.32%
DRC                                    M4.W.3 747 (tool row)       M4.W.3 781 (tool row)
LVS, routing, grid, gate-level runs    pass                        pass
equivalence, structure, crossings      pass                        pass
cell area (sign-off)                   9,362 um2                   9,307 um2
verdict                                OPEN, 23 checks pass        FAIL on the stale RTL row,
                                                                   23 checks pass; with the
                                                                   rows updated OPEN, 25
=====================================  ==========================  ==========================

.. image:: pictures/r28_top_routed.png
   :width: 100%

The picture is r28's final database with the placement density over it
(``scripts/layout_picture.tcl``); global routing had no overflow, so no
congestion map of the south strip was drawn.

Own checks
----------

``make own-checks`` on commit ``6b48c8d`` (r28's final netlists and databases):
scan shift through the eight chains passes at both levels (top 26,750 scan flops,
3,369 shifts), the four-state reset run passes, ``nested_pins.py`` passes (781 of
781 M4.W.3 markers on the kit macros' supply pins inside the bank). Flat timing
fails: func SS setup -338.0 ps, func FF hold -4.2 ps, shift FF hold -0.7 ps, tap
SS setup -1,079 ps on the ``reg_clk`` budget. Targets: the 16 lockup latches at
the top are all DLLx1 now (r26: 8 sized up), chains 1,248 to 1,249 own flops;
failing are the placed cells of both levels (186,530 against about 112,000), the
top's registers on the banks' pins 60 to 62 ps from the banks' port registers at
SS (bar 47 ps; r26: 59 to 80), the bank's slow view 48.3 ps from its tree, and the
IR of the two levels (3.30% against 2.4%).
