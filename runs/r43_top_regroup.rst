r43: a third ECO pass on r42's routed top: late registers moved to their gate copy, enables fed from their logic
================================================================================================================

r42's top missed setup by 185.1 ps at SS and hold by 7.3 ps at FF (record
``r42_gate_split.rst``). r43 keeps r42's layout and adds a third pass of the
ECO stage on its final database, in the build folder of r42 (clone of the
project at ``9bca6cf`` and later, ``build/`` on the machine's cache). r42's
second pass now writes the variant ``eco2``: its folders were renamed from
``eco`` to ``eco2`` (the databases are unchanged), and the third pass reads
``eco2`` and writes the final variant ``eco`` (``make top-eco NUM_CORES=14``,
``flow/Makefile.inc``). The bank is r42's, unchanged.

The causes, from own probes on r42's final database
---------------------------------------------------

Probe scripts (not committed) loaded r42's final database with its extraction
read at each corner and the constraints of the flow, and timed it at SS.

* Registers clocked at SS, 10,090 sinks of ``clk``: 233 / 519 / 541 / 669 ps
  (min / median / 98% / max). The latest are the return unit's registers that
  the gate ``_87893_`` kept: ``finish_slot[0..2]`` at x = 14 to 22 um (669 ps),
  ``head_complete[3]`` at x = 114 um (647 ps), 12 head registers at x = 243 to
  248 um behind the two chained clock slew buffers of r42's ECO passes
  (``eco_clkbuf_023792`` and ``eco_clkbuf_024125``, BUFx4, 660 ps) and 5 more
  beside them behind ``grt_clksib_11`` (578 ps). The gate sat at the centre of
  these 21 registers (x = 131 um). The copy ``_87893__split1`` at x = 250 um
  clocks its own 22 registers at 505 to 506 ps.
* The 234 failing endpoints of r42's sign-off run: 228 start at
  ``head_bank``, ``head_source`` or ``head_mask_primary`` registers, 6 at the
  bank pin ``u_bank3/req_ready``.
* With the 17 head registers on ``_87893__split1``'s tree, the worst path
  becomes the enable of ``_87893__split3`` from
  ``u_front.g_receive[1].u_receive.count[0]`` (-58.3 ps): the enable leaves
  ``_47013_`` at x = 104 um, goes through the placement's buffers
  ``place12613`` and ``place12612`` to x = 15 um, where other loads of the net
  sit, and back through ``rebuffer17958`` to the copies at x = 250 to 285 um.
  Sizing with buffering left it at -58.4 ps (``makeBufferedNet`` failed on
  the net).

The third pass
--------------

``flow/scripts/gate_regroup.tcl`` (with ``VMU_ECO_REGROUP``), before the pass's
repairs:

* registers of an original gate that lie nearer one of its copies than half
  their distance to the original, and are clocked more than 20 ps after that
  copy's latest register, move onto a new buffer fed from the copy's output.
  On r42 only the 17 head registers qualify. Those that also lie nearer a
  copy but are not clocked more than 20 ps after it stay: 27 ``data_q``
  registers on each of the gates ``_87860_`` and ``_87877_``, and 7
  ``store_merged_q`` registers on ``_87903_``. The four clock buffers left without a load
  (``grt_clksib_11``, both ``eco_clkbuf`` and ``clkbuf_1_1_0__46784_``) are
  removed.
* gates whose enable misses setup take it from a new buffer beside the last
  non-buffer cell on its worst path, and gates more than 40 um away through
  repeaters at most 45 um apart: 9 gates (``_87893_`` and its three copies,
  ``_87903__split1``, ``_87909_``, ``_87901_``, ``_87844_``, ``_87910_``),
  17 buffers, with 3 buffers left without a load removed.

After its route the pass extracts the routed wires as the flow's final report
does, reads them at each corner, times every endpoint with ``test_mode`` at 0
and at 1, and repairs hold again where it misses 2 ps, until none does
(``VMU_ECO_HOLD_ROUNDS``, ``flow/scripts/eco_route_lib.tcl``).

First run
~~~~~~~~~

Two buffers carried the enable to the far copies, 160 um apart. On the pass's
own timing (the new nets as bare pins) setup was -37.4 ps after the regroup
and -0.6 ps after its sizing, and hold +5.1 ps after its repair; 26 cells
changed and 58 nets were routed (41 min, 0 violations). On the routed wires,
``enafeed_1`` to ``enafeed_2`` had 159 ps of wire delay and 479 ps of slew at
SS, and the flow's final report gave -69.0 ps on ``_87893__split3`` (TNS
-193 ps) and -8.1 ps on ``lane_out`` entries from ``head_source[3][2]``.
Hold was +0.9 ps at FF on the pass's extraction. The hold check had read its
2 ps margin as seconds, so it listed only endpoints below 0 ps. ``68f0652``
puts repeaters every 45 um, gives the pass's sizing 10 ps of setup margin
(``VMU_ECO_SETUP_MARGIN``) and reads the margin in ps. The run's final report
is kept on the build machine; its database was replaced by the second run.

Second run
~~~~~~~~~~

The second run (``make top-eco NUM_CORES=14`` on ``68f0652``, from 19:37 UTC on
2026-12-29) started again from r42's ``eco2``. Its sizing, with the 10 ps
margin, changed 200 cells, and its route of 454 nets ended with 0 violations
after about 44 minutes. The first hold round on the pass's own extraction read
setup -5.7 ps at SS and hold +0.8 ps at FF (``u_front.u_return.head_bank[3][2]/SI``),
under the 2 ps margin, and its repair added one buffer. The repair's log line
said that it removed the wires of 0 nets, where the new buffer's nets should
have lost theirs; this was not traced, and ``1e40d9f`` has the rounds also
remove the wires of every net whose pins the repair changed. The round's
route stood at 17 violations at 21:08 UTC, the last reading before the build
machine was replaced. Its cache, with
r42's and r43's databases, reports and logs, did not come back, so the
figures of this run are those read off its log while it ran, and the run has
no final report, GDS or sign-off run.

Rebuild
-------

The new machine's cache was empty. A clone of the project at ``68f0652``
with an empty ``build/`` on the machine's cache ran ``make bank-eco
bank-abstract NUM_CORES=14`` from 21:26 UTC on 2026-12-29, then ``make top-eco
NUM_CORES=14``, which runs the top from synthesis through the three ECO passes.
The commits made beside it (``1c63afd`` and later) touch no input of the bank or
of the top up to the ECO stage; ``1e40d9f`` changes the hold rounds of the
third pass, which had not started.

* The bank's whole sign-off run (``signoff run signoff/vmu_bank.toml -j 2``,
  under ``nice`` beside the top's flow, without ``--record``) ends in
  ``SIGNOFF PASS`` (28 checks) with r42's figures: setup +6.0 ps at SS (func),
  hold +7.3 ps at FF, IR 0.69%, 23,316 cells after synthesis, 199,834 um of
  wire.
* The top's tree split the same 11 of 84 clock gates as r42's (``_87893_``
  into 4 groups), and global routing and its repair gave r42's figures: the
  registers at 515 / 529 / 545 / 689 ps at SS after the balance (173 buffers),
  hold -94.2 ps before its repair and +10.0 ps after it, setup -43.5 ps.
* Detailed routing ended with 0 violations after 7 iterations (25,710 after
  iteration 0, then 4,804, 3,493, 155, 12, 1 and 0) in 74.7 min, where r42's
  had 20,140 after iteration 0 and took 82.6 min: from the same global route,
  the router did not repeat r42's route. The flow's final report of the routed
  top (variant ``base``) gives setup -128.1 ps at SS and a TNS of -22,226 ps.
* The first ECO pass started at 02:09 UTC and was stopped at 02:15 UTC,
  before its route, since it could not end before the work on the machine
  stopped; the machine then ran a clean-clone ``.ci/run`` on ``49f8267``, which
  passed in 26 min 36 s. The pass's folders were removed. The routed database
  (``base/6_final.odb``) is on the machine's cache; ``make top-eco
  NUM_CORES=14`` went on from it in the next session (below).

ECO passes of the rebuild
-------------------------

``make top-eco NUM_CORES=14`` in the clone at ``1e40d9f`` and later (the
commits beside it touch no input of the flow), from 03:25 UTC on 2026-12-30:

* First pass: route 0 violations; the flow's final report gives setup
  -165.8 ps at SS (TNS -12,151 ps), on r42's path from ``head_bank[0][1]``
  through ``eco_clkbuf_023792`` to ``_87893__split3``.
* Second pass: -185.1 ps, TNS -8,538 ps, the figures of r42's sign-off run.
* Third pass: the regroup and the enable feeds as in the second run above
  (9 gate enables, ``enafeed_0`` to ``enafeed_16``), setup -37.4 ps after
  them and -0.6 ps after the sizing on the pass's own timing, 200 cells
  changed, 454 nets routed (0 violations). Hold check 1 on the pass's
  extraction: setup -5.7 ps, hold +0.8 ps at ``u_front.u_return.head_bank[3][2]/SI``;
  one buffer added (the log again says wires of 0 nets at its pins and 0
  further nets whose pins changed; 5 cut nets were unrouted), routed with 0
  violations. Hold check 2: setup -5.7 ps, hold +3.5 ps, met with 2 ps to
  spare at every endpoint. The flow's final report: setup -5.75 ps (TNS
  -10.4 ps, 6 endpoints, worst ``u_front.u_agu.store_amount_q[1]`` to
  ``u_bank3/req_wdata[50]``), no hold violation, 8 slew violations.

The top's whole sign-off run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/vmu.toml --record -j 11 --out build/signoff/vmu`` on
``bc7ffa3``, from 07:25 UTC, beside ``make own-checks-netlist``; 2,852 s for
its longest check (drc). It ends in ``SIGNOFF FAIL``: 24 checks pass; routing,
drc and lvs fail; slack and electrical are open on their rows.

* Slack: hold passes in every mode at every corner (worst +3.5 ps at FF on
  ``u_front.u_return.head_bank[2][3]/SI``, +6.1 ps at TT, +5.6 ps at SS).
  Setup at SS misses by -5.7 ps on 6 of 22,520 endpoints in func, bist and
  tap (10.4 ps in all), on the path of the final report.
* Electrical: 8 pins over the slew limit at SS in every mode, worst
  ``_65328_/B`` and ``_64944_/A`` at 0.336 ns.
* Routing: 31,693 ``Min_Area`` markers on M2 and 2,371 on M3, corner spacing
  on M2 to M6 (715, 5,845, 1,843, 226, 8) and a few end-of-line markers;
  sign-off notes that no wire has a patch, since ``extract_parasitics`` drops
  them. DRC: 31,821 ``V1.M2.EN.2``, 3,322 ``M3.S.6``, 487 ``M2.S.6`` and
  others, and the 525 ``M4.W.3`` markers of the tool row. LVS: 3 wires of
  the database missing from the GDS, on M2 at 3 nm wire ends of the nets
  ``_08365_``, ``net17494`` and ``_04862_``, which the pass's gcell cut had
  unrouted and the router had laid again.
* Cause, as read: the hold rounds (``vmu_eco_extract`` in
  ``flow/scripts/eco_route_lib.tcl``) run ``extract_parasitics`` on the routed
  database in the session that then writes it, so the final database lost
  the router's patches. The first two passes run no hold round, and r42's
  layout passed routing, DRC (but for the tool row) and LVS. The mend, an
  extraction apart from the database that is written, has not been made.
  The 3 LVS wire ends were not traced further.

``make hold-compare`` (the pass's own timing on its last extraction beside
sign-off's, every endpoint under 20 ps): at FF, in every mode, no endpoint is
1 ps or more worse at sign-off than in the pass (8,783 under 20 ps in func);
at SS 26 of 47 are, by up to 1.2 ps; TT has no corner in the pass.

Own netlist checks on the final netlists (``make own-checks-netlist``): scan
shift through every chain (bank 548 shifts, top 3,383), the four-state reset
run, the BIST run from the TAP (every macro reported) and the scan structure
check pass; the flat timing fails with setup -76.8 ps at SS in func, bist and
tap and hold met (+3.5 ps at FF); its paths were not read. The own layout
checks were not run.

.. image:: pictures/r43_top_routed.png
   :width: 100%

The top after the ECO stage's third pass (``eco/6_final.odb``).

.. image:: pictures/r43_top_rebuilt_routed.png
   :width: 100%

The rebuilt top after detailed routing, before the ECO stage
(``base/6_final.odb``).

==============================================  ==========================================
step                                            time
==============================================  ==========================================
bank flow to its views (14 threads)             1 h 48 min (21:26 to 23:14 UTC)
bank sign-off run (2 threads, beside the top)   1 h 5 min (23:15 to 00:20 UTC)
top synthesis to placement                      28 min (23:14 to 23:42 UTC)
top tree stage                                  23 min (to 00:05 UTC)
top global routing and its repair               37 min (to 00:42 UTC; ``grt_repair.tcl``
                                                26 min)
top detailed routing (14 threads)               1 h 15 min (00:43 to 01:58 UTC; 32 GB at
                                                most)
top final report and GDS                        11 min (to 02:09 UTC)
top ECO pass 1 (14 threads)                     65 min (03:25 to 04:30 UTC, route to 04:20)
top ECO pass 2                                  64 min (to 05:34 UTC)
top ECO pass 3, with one hold round             1 h 51 min (to 07:25 UTC; first route
                                                05:40 to about 06:40, the hold round's
                                                route to 07:14)
top whole sign-off run (11 threads)             48 min (07:25 to about 08:13 UTC)
==============================================  ==========================================
