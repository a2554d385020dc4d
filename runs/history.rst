Status up to run r33
====================

This is the README's status section as it stood before run r34 (commit
``14ec81a`` and the merges after it), kept here as the project's history. The
figures in it name their runs, and the run records beside this file give the
details.

The bank's figures come from run r13 (RTL of commit ``4ed0f93``, flow of commit
``6c9571f``) and its whole sign-off runs again on commits ``093f81f`` and ``b0ea7a8``.
The top's come from run r32 (r31's layout, RTL of the merge ``49ce8f1``, through a
second pass of the ECO stage as of ``93c1dc8``; whole sign-off run on ``main`` at
``d72992d``), from r31 (own checks on ``b0ea7a8``) where r32 has none, and from r28
or earlier where neither has one. Run r33, on the frozen RTL, is described
below with the flow's own figures. The bench figures come from r32's sign-off
run. The run records in ``runs/`` name the commit of each run.

The bank (``vmu_bank``) is signed off: routed on M2 to M5 so that its view leaves
M6 to the top but for its supply pins, its whole sign-off run ends
``SIGNOFF PASS`` (run r13, run again on ``093f81f`` and ``b0ea7a8``): setup +0.09 ps
and hold +6.2 ps at the worst mode and corner, IR drop 0.69%, DRC, LVS and
routing clean, 24 of 24 gate-level runs.

The top (``vmu``) has been through detailed routing, the ECO stage, streaming and
a whole sign-off run six times (r19, r22, r26, r28, r31, r32). r32 is r31's
layout taken through a second pass of the ECO stage from the first pass's own
extraction; the stage now always runs twice at the top, and a route that stops
on a pin without access starts again in a session of its own. r32's whole run
ends ``SIGNOFF OPEN``: 25 checks pass, and slack, IR, electrical and DRC fail
only under their rows in ``signoff/pending``. Setup is -47.0 ps at SS on 114 of
22,320 endpoints (r31: -89.4 ps on 1,524), hold passes (+1.5 ps; r31: -35.6
ps), 4 data pins are over the slew limit (r31: 25), IR drop is 1.76% and 1.86%
against 1.7%, and the DRC tool row stands. The whole run is not ``SIGNOFF PASS``,
so the top is not signed off.

The RTL is frozen at commit ``a5581d3`` (specification, "RTL freeze"): its last
change registers the return unit's closed lanes with the head, since 1,135 of
r31's 1,549 failing setup endpoints started at ``head_complete[0]``. Later RTL
changes need a reason from a report, a review or a failing test.

Run r33 takes the frozen RTL from synthesis (50,700 cells, 47,218 without
buffers and ties) through placement, the tree, global routing with every
failing endpoint sized (76 failing on its estimate, worst -78.8 ps; no
overflow), detailed routing (0 violations) and both ECO passes to GDS. Its
own sign-off run of the slack and electrical checks alone (not a whole run)
gives setup -83.7 ps at SS on 165 endpoints (3.0 ns in all; worst again the
AGU's ``index_hit`` to ``element_low``), hold +2.8 ps and 22 slew pins: fewer
failing endpoints than r32 and a worse worst path. It has no whole sign-off
run yet (record ``runs/r33_top_frozen_rtl.rst``).

Closed:

- The specification, interface, partition contract, ordering rules, test plan,
  design review table and integration notes in ``doc/``.
- Two Murphi models (messages between the units, and the bank pipeline cycle by
  cycle), whose findings are in the specification and whose counterexamples are
  bench cases. ``make model`` passes, and each broken variant in
  ``tests/cases/murphi/`` fails.
- The whole RTL at full size, ``REQ_DEPTH`` 9, with all 25 macros behind wrappers
  with BIST muxes and comparators, and simulation models of the three macro types.
- The self-checking top-level testbench with its reference model, twelve runs,
  passing on both levels' configurations and, through the sign-off tool, on the
  synthesized and final netlists (24 of 24 at the top in r19's run). Coverage is
  checked in CI against 90%. The top's mutant draw catches 30 of 30 and 19 of 20
  in control logic, the bank's 30 of 30 and 18 of 20, after directed cases in run
  ``order`` for five survivors of r15's draws. The three left are argued to be
  equivalent in ``runs/r19_top_first_routed.rst``, from the RTL and not by proof.
- Constraints by level and mode, with every exception's reason.
- The designed clock trees (clock wires on M4 and M5 in the bank and on M5 and
  above at the top, the SRAMs on the register tree, early branches delayed to the
  98th percentile of the registers, the tree builder's gate clones merged back unless their registers lie far,
  the banks fed from the clock port at the top), the ECO stage, and the bank's
  own power grid.
- The bank partition, signed off (run r13), its views for the top written one
  corner a session with M6 left open.
- The top through global routing without overflow (r18, r19, r20), detailed
  routing without violations and a GDS with the banks drawn from their own (r19).
  LVS, routing, grid, placement, macros, structure, equivalence, RTL match,
  power, coverage, mutants, bench, gate-level runs, constraints, exceptions and
  levels pass in its whole run (22 checks).
- The project's own checks on both levels' final netlists (r19): the scan shift
  through the eight chains of each level passes (top 27,431 scan flops, 3,455
  shifts), and so does the four-state reset run. Flat timing and the targets
  that the sign-off tool does not measure ran and fail, as listed below.
- The AGU's first group formed from the command registers (commit ``4f6ee15``):
  no path from the command port fails after the tree in r20 (worst -22.9 ps).

- Top supply grid (r22): M8 and M9 in VDD and VSS pairs every 5 um, bump feeds
  along each 16 um pad, SRAM straps 0.216 um every 1.35 um with M6 and M7 over the
  SRAMs, and M7 straps of the banks' own; IR drop 2.60% (VSS) and 2.37% (VDD)
  against r19's 15.8% and 13.2%.
- Test clock (r22): the mux's clk gate beside its output cell, fed from the clk
  tree with measured correction, its placement clone merged back, and the
  register port's mid-chain lockup latches beside their launching flops; the
  domain at 567 ps against the top's median of 534 ps with ``test_mode`` at 1.
- ``test_mode`` buffered at placement; no gate cloning in any repair; chain-end
  lockup latches fed for the registers' mean (within 18 ps at SS); no lockup
  latch after a synchroniser's first stage.
- Top size after synthesis: 47,412 cells (run r23), under the bar of 48,000.
- Scan shift through the eight chains of r22's final netlist passes (27,443 scan
  flops, 3,456 shifts).
- The AGU's store data path (r24: -61.8 ps at global routing from ``record_size``):
  the rotation now follows the store data register, which holds the merged chunk
  and its rotate amount (commit ``462ae4b``); bench, coverage, mutant draws (30 of
  30, 19 of 20, the known survivor), unit bench and four-state run pass, 47,894
  cells after synthesis.
- Clock balance on global-routing parasitics (``grt_repair.tcl``, runs r25 and r26),
  with the feeds of the banks, chain-end lockup latches and test clock gate moved
  after it, and clock gates with a load over 10 um away upsized to ICGx3 after the
  tree (r22's worst hold sat behind such a gate).
- The ECO stage at the top (r26): hold repair on the routed database, 10 routing
  passes to 0 violations; hold -209.5 ps on 1,123 endpoints (r22) to -41.1 ps on 23.
  With setup sizing first (r27), failing setup endpoints 569 to 101 and output
  setup failures 191 to 10; levels passes.
- The top's clock port skew and insertion (r26), the DRC markers of the banks' M7
  straps and the via clash (r26: only the tool row's M4.W.3 markers are left), the
  scan hops' capacitance, LVS and the gate-level runs (24 of 24) on the final
  netlist.
- Supply pins of dont_touch cells added after the tree are connected
  (``flow/scripts/supplies.tcl``; r26's grid check found 284 open pins).
- The bank's whole run made again on the current RTL (commit ``093f81f``,
  ``SIGNOFF PASS``, 27 checks).

- The RTL match (r28): the top's synthesis keeps the RTL's registers
  (``SYNTH_KEEP_REGISTERS``: no FSM re-encoding, no merging of an unpacked array's
  words into one wide register), and sign-off's RTL match passes on the final
  netlist (33,486 compare points, 3 on random cycles); it failed on r26 and r27
  with the miss queue's ``entry_state`` words merged into one 32-bit register.
- The ECO stage's port budgets stand against the built tree as at sign-off, it
  repairs slew on the extracted wires, and it repairs hold again with
  ``test_mode`` at 1 (r27's -41.0 ps at FF in shift and tap on the register
  port's request synchroniser; r28: -0.5 ps at FF).
- A clock gate clone whose registers lie over 50 um from every leaf of its
  original stays (r28's first tree had hung 53 AGU request registers 200 um
  from their nearest leaf, hold -384 ps); the supplies of global routing's new
  clock buffers are connected before its parasitic estimates (EST-0104 in r28).
- Lockup latches stay DLLx1 through global routing's repair (commit ``6446c7f``,
  first run in r28; see the own targets below).
- RTL timing changes for r28's worst setup groups (merge ``49ce8f1``): the store
  miss's close in its own registers and compared against the scheduler's PPN
  and set, the banks' miss lines compared pairwise at the pins, the write path's
  way decoded at the tag grant, the AGU's store chunk select one-hot, and
  ``req_ready`` meeting per-choice masks; by the flow's synthesis timed without
  wires, 18 to 8 gates on the install path and 29 to 15 into ``store_merged_q``.
  Bench, unit benches, coverage, four-state run and mutant draws pass, and so
  does the RTL match in r31.
- The ECO stage (r29, r31): the flow's dont-use cells are set (r28's -338.0 ps
  came from an HB1xp67 that the stage's design repair put on a 155 um wire), its
  route retries around a pin without access points instead of routing the block
  again (r29 stopped on the same pin as r28 and went on), it writes its router
  markers and runs 40 passes, and clock pins over 50 ps at SS get a buffer near
  them. r31: route to 0 markers in 5 passes; clock slew passes at sign-off
  (r28: 176.3 ps at TT on 18 pins); LVS and routing pass.
- Bumps from (12.5, 45) um with the tags 5 um under the last row: IR drop from
  2.61% and 2.32% (r28) to 1.76% and 1.86% (r31), global routing still without
  overflow.
- The top's registers on the banks' pins within 43.8 ps of the banks' port
  registers at SS (own target, bar 47 ps; r28: 60 to 62 ps).

- The ECO stage at the top runs twice (r32): the second pass starts from the
  first one's final database and extraction, so its repairs see the first
  pass's new nets on their wires. On r31's layout: setup -89.4 to -47.0 ps,
  failing endpoints 1,524 to 114, hold -35.6 to +1.5 ps, slew pins 25 to 4.
- The ECO route's restart (r32): a route that stops on a pin without an access
  point (DRT-1231) leaves the database without the wires it took in (74,740
  nets without wires after one such stop), so the stage writes its database
  before the route and ``flow/scripts/eco_route.tcl`` starts the route again
  from it in a session of its own, with the pin's cell moved (r32: one row;
  0 violations in seven passes).
- Clock pins over the slew bar move onto a copy of their leaf's driver beside
  it in the tree, not a buffer behind the leaf (r31's buffer put
  ``head_complete[0]``'s clock at 707 ps at SS, against 656 ps before the stage).
- r32's whole sign-off run ends ``SIGNOFF OPEN`` (25 checks pass; r28's ended
  ``SIGNOFF OPEN`` with 25 at -338.0 ps).
- Global routing's stage sizes every failing setup endpoint after its repair
  of the worst 5% (``VMU_GRT_SIZE_ALL``; r33: 991 to 76 failing endpoints on
  global routing's estimate, r31's stage had left 1,044).
- RTL freeze at ``a5581d3`` with ``REQ_DEPTH``, cell counts and outlines in the
  specification; the last change (``head_closes``) passed the front unit bench,
  the top bench (17 of 17), coverage (99.58% and 99.16%), the mutant draw and
  the four-state run before the merge.

Open:

- Top setup (r32): -47.0 ps at SS on 114 of 22,320 endpoints, 1.1 ns in all,
  worst ``u_front.u_agu.index_hit`` to ``element_low[3][5]`` (the indexed group's
  pick and 6-bit add). In tap mode a scan hop from the register port's lockup
  latch ``scan_lockup_3_6`` into ``u_front.u_return.fifo[8][28]/SI`` misses by
  316.6 ps at SS: the SI pin's setup check is timed at the core clock in tap
  mode, where ``scan_en`` is held at 0.
- Output setup in tap mode: ``reg_rdata`` and ``reg_ack`` miss the ``reg_clk``
  budget that the limits set, which misstates the plan (row in
  ``signoff/pending``); func and bist pass in r32.
- 4 data pins over 320 ps of slew at SS (r32; worst 0.434 ns).
- IR drop at the top: 1.76% (VSS) and 1.86% (VDD) at the alias tags (r31,
  r32), against 1.7%; the worst point away from the tags is at 1.29%.
- DRC at the top: 868 markers of M4.W.3 on the kit macros' pins inside the bank
  (tool row; ``scripts/checks/nested_pins.py`` stands in and passes, 868 of 868
  on r32).
- r33 (frozen RTL) has no whole sign-off run yet: setup -83.7 ps on 165
  endpoints from its slack check, 22 slew pins; the pending rows stay at
  r32's figures.
- The ECO route stops on scan flops' SE and SI pins without access points
  (once in r32's second pass and once in each of r33's); the restart gets past
  them, the cause was not looked into.
- Own checks were last run on r31's final netlists (``make own-checks`` on
  ``b0ea7a8``): scan shift passes (top 3,374 shifts; bank 548), the four-state
  reset run passes, and the DRC tool row's stand-in passes; flat timing fails
  (func SS setup -124.9 ps, hold -8.9 ps; func FF hold -35.6 ps; tap SS setup
  -1,079.9 ps on the ``reg_clk`` budget); the targets fail on 188,014 placed
  cells at both levels (against the requirement's estimate of about 112,000,
  the bar then; the plan is now about 194,000), the bank's slow view 48.3 ps from
  its tree, and the IR shares of the two levels (2.55% against 2.4%). They were
  not run on r32.
- The bank's ECO stage stays off (``VMU_ECO_REPAIR = 0``): rerouting r11's final
  database with no cell changed left 332 spacing violations that the database
  itself does not have. r13 needed no ECO, so this was not looked at again.
- Store streams: the workload's store stream moves 9.31 bytes per cycle at
  the fabric (bench on ``6845fa1``), against the write path's cap of 16. Once a
  store hit's physical tag read is refused, the write path takes one slice
  every two cycles (Integration notes, Store throughput).
- The top's north strip is 36 um, not the plan's 22 um, and the die is
  374.976 x 207.36 um, after r10's overflow in the north strip.


Status from r34 to r36
======================

This is the README's status section as it stood at commit ``006e6a0``, after
run r36 and before r36's whole sign-off run, kept here as the project's history.
Its figures name their runs.

Closed between r33 and r36
--------------------------

- The 2:1 outline (397.44 x 198.72 um), held by the floorplan check; no
  overflow at global routing in r34 and r35.
- Tap mode: the register port's outputs timed with no external budget, and the
  lockup latches' scan hops cut there, backed by the scan structure check on
  the final netlists. Both pass in r34's whole run.
- The ECO route no longer stops on a pin without an access point: wires with a
  vertex on a gcell line inside an M2 pin are cleared before the route (r34:
  both passes routed without a restart).
- Hold buffers classed by cause; scan chains by clock branch (r35: 7,923 hold
  buffers after the tree, against 12,854 in r34 on the old order).
- BIST from the TAP and the scan structure on the final netlists in
  ``make own-checks``; the scan and BIST description (``make test-description``),
  the hand-off views (``make views``) and the integration notes.
- The size plan per unit in the specification, and the targets script held to
  the placed plan of about 194,000.
- The three mutants that the draws leave are proved equivalent under stated
  rules (``make formal``, in CI).
- Flat timing no longer fails shift and tap mode on endpoints that are timed
  by design: the clock gates' SE pins, which shift mode holds at 1 and through
  which OpenSTA then passes no edge (25,260 untimed endpoints on r34), are held
  at 0 in the timer, and in tap mode the endpoints that only the cut lockup
  latches reach are let through. On r34's final netlists shift shows sign-off's
  input port hold and tap only its setup; two more bad inputs fail it.
- The ECO stage's clock slew step counts every input of a net, so a register on
  a trunk net gets a copy of its driver beside it (r34's 95 ps pin); it is in
  the code and ran in r35's ECO tries, not yet on a signed-off database.

Open after r36
--------------

- Top setup at SS: -111.1 ps on 36 of 22,349 endpoints (0.865 ns in all), r34.
  The worst path runs from the return unit's ``head_local[1]`` into the enable
  of the clock gate ``_86440_``, whose clock comes ahead of its registers by its
  branch's insertion; neither ECO pass's sizing moved it. r35's RTL and chain
  order give -27.3 ps at global routing and -85.3 ps after detailed routing
  (flow's report; worst ``read_pointer`` into ``g_lane_out[0]``, its launch clock
  93 ps after its capture clock).
- Top hold at SS: -8.2 ps on one input port (``lane3_st_data[80]``) in r34, above
  the ECO stage's margin on its own view. FF passes. The stage's hold repair
  times its new nets as bare pins on the extracted wires; with r35's 473
  endpoints short of hold after routing (r34: 166) that gave 1,232 buffers and
  hold chains that broke setup once routed. Hold is now repaired at global
  routing as well: r36's ECO passes then had 245 and 171 endpoints to repair,
  and its hold at SS passes (-2.9 ps at FF on ``axi_wready``).
- The ECO stage's clock slew step puts a copy of a leaf driver beside its far
  registers, fed from the driver's input net, which the stage then routes
  again: r36's worst setup path starts at ``head_local[2]``, clocked through
  ``eco_clksib_6`` with 282.9 ps of slew and 93.9 ps of wire delay at its input.
- One clock pin at 95 ps of slew at TT (limit 60 ps) in r34, a register on a
  trunk net; see the clock slew step above. On r36 every clock pin passes.
- 10 data pins over 320 ps of slew at SS (up to 327 ps) in r34, outputs of
  placement's timing-driven buffers. A size-up of their drivers in the ECO
  stage is in the code and off: in r35's first try the nets that it and the
  port hold margin freed were routed again longer (``net1038``: 26.8 to 56.3 fF).
- Top IR drop 1.77% (VSS) and 1.78% (VDD) at the alias checker's tag macros
  against 1.7% (r34). Denser straps over the tags are in the floorplan from r35
  on and have been judged only by an own grid analysis.
- DRC: 525 ``M4.W.3`` markers on the kit macros' pins inside the bank in r34
  (tool row; ``scripts/checks/nested_pins.py`` passes, 525 of 525).
- Own checks on r34: flat timing fails (setup -111.1 ps, hold -3.3 ps at FF,
  and, before the change above, unconstrained endpoints in shift and tap), and the targets fail on the
  registers at the banks' pins (63.2 ps from the banks' port registers at SS
  against 47 ps) and the bank's slow view (48.3 ps); the IR of both levels was
  not read, since the run's report was not yet written. Scan shift, the four-state run, BIST from the TAP and the scan structure pass.
- The tree builder balances the gated branches against the registers' trunk
  with delay buffers (66 in r34, 79 in r35; 46 in r33), which puts the
  registers 100 to 150 ps later than in r33.
- The store stream reaches 9.31 bytes per cycle in the workload run, under the
  fabric's 32 and the write path's 16 (a known limit of the write path; see the
  integration notes).
- ``make signoff`` has not been run from a clean checkout on the current tree,
  and release 1.0 has not been made. From the stage logs it takes about an
  hour for the bank, near four hours for the top (detailed route 46 to 55 min
  on 12 threads, two ECO passes of about 50 min each) and over an hour of
  sign-off and own checks, one after another.
- The mutant proofs rest on three rules of the units' surroundings. The reset
  rule is proved in functional mode; the two broadcast rules are checked in every
  bench run (``make formal-rules``) and asserted in the Murphi models, but not proved
  on the miss queue's RTL.

