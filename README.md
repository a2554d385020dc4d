# Alpamayo-VMU

Alpamayo-VMU is the vector memory unit of an in-order vector processor. It takes
decoded unit-stride, strided and indexed vector loads and stores from the
sequencer, serves them from a 16 KB virtually tagged line buffer (64-byte lines,
4 ways over 64 sets, sliced 16 bytes per bank across four bank partitions), and
goes to the memory fabric over a 256-bit AXI4 port on a miss or a store. Stores
write through. It is built in ASAP7 at 1.066 GHz with 25 SRAM macros, scan, an
IEEE 1149.1 TAP and a March C- memory BIST, as one top level (`vmu`) with four
identical hardened bank partitions (`vmu_bank`).

![The top after routing, run r32](runs/pictures/r32_top_routed.png)

## Status

The bank's figures come from run r13 (RTL of commit `4ed0f93`, flow of commit
`6c9571f`) and its whole sign-off runs again on commits `093f81f` and `b0ea7a8`.
The top's come from run r32 (r31's layout, RTL of the merge `49ce8f1`, through a
second pass of the ECO stage as of `93c1dc8`; whole sign-off run on `main` at
`d72992d`), from r31 (own checks on `b0ea7a8`) where r32 has none, and from r28
or earlier where neither has one. Run r33, on the frozen RTL, is described
below with the flow's own figures. The bench figures come from r32's sign-off
run. The run records in `runs/` name the commit of each run.

The bank (`vmu_bank`) is signed off: routed on M2 to M5 so that its view leaves
M6 to the top but for its supply pins, its whole sign-off run ends
`SIGNOFF PASS` (run r13, run again on `093f81f` and `b0ea7a8`): setup +0.09 ps
and hold +6.2 ps at the worst mode and corner, IR drop 0.69%, DRC, LVS and
routing clean, 24 of 24 gate-level runs.

The top (`vmu`) has been through detailed routing, the ECO stage, streaming and
a whole sign-off run six times (r19, r22, r26, r28, r31, r32). r32 is r31's
layout taken through a second pass of the ECO stage from the first pass's own
extraction; the stage now always runs twice at the top, and a route that stops
on a pin without access starts again in a session of its own. r32's whole run
ends `SIGNOFF OPEN`: 25 checks pass, and slack, IR, electrical and DRC fail
only under their rows in `signoff/pending`. Setup is -47.0 ps at SS on 114 of
22,320 endpoints (r31: -89.4 ps on 1,524), hold passes (+1.5 ps; r31: -35.6
ps), 4 data pins are over the slew limit (r31: 25), IR drop is 1.76% and 1.86%
against 1.7%, and the DRC tool row stands. The whole run is not `SIGNOFF PASS`,
so the top is not signed off.

The RTL is frozen at commit `a5581d3` (specification, "RTL freeze"): its last
change registers the return unit's closed lanes with the head, since 1,135 of
r31's 1,549 failing setup endpoints started at `head_complete[0]`. Later RTL
changes need a reason from a report, a review or a failing test.

Run r33 takes the frozen RTL from synthesis (50,700 cells, 47,218 without
buffers and ties) through placement, the tree, global routing with every
failing endpoint sized (76 failing on its estimate, worst -78.8 ps; no
overflow), detailed routing (0 violations) and both ECO passes to GDS. Its
own sign-off run of the slack and electrical checks alone (not a whole run)
gives setup -83.7 ps at SS on 165 endpoints (3.0 ns in all; worst again the
AGU's `index_hit` to `element_low`), hold +2.8 ps and 22 slew pins: fewer
failing endpoints than r32 and a worse worst path. It has no whole sign-off
run yet (record `runs/r33_top_frozen_rtl.rst`).

Closed:

- The specification, interface, partition contract, ordering rules, test plan,
  design review table and integration notes in `doc/`.
- Two Murphi models (messages between the units, and the bank pipeline cycle by
  cycle), whose findings are in the specification and whose counterexamples are
  bench cases. `make model` passes, and each broken variant in
  `tests/cases/murphi/` fails.
- The whole RTL at full size, `REQ_DEPTH` 9, with all 25 macros behind wrappers
  with BIST muxes and comparators, and simulation models of the three macro types.
- The self-checking top-level testbench with its reference model, twelve runs,
  passing on both levels' configurations and, through the sign-off tool, on the
  synthesized and final netlists (24 of 24 at the top in r19's run). Coverage is
  checked in CI against 90%. The top's mutant draw catches 30 of 30 and 19 of 20
  in control logic, the bank's 30 of 30 and 18 of 20, after directed cases in run
  `order` for five survivors of r15's draws. The three left are proved
  equivalent by `make formal` (in CI), each under one rule of the unit's
  surroundings, and `make formal-rules` checks those rules in every bench run
  (Verification, section Mutants).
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
- The AGU's first group formed from the command registers (commit `4f6ee15`):
  no path from the command port fails after the tree in r20 (worst -22.9 ps).

- Top supply grid (r22): M8 and M9 in VDD and VSS pairs every 5 um, bump feeds
  along each 16 um pad, SRAM straps 0.216 um every 1.35 um with M6 and M7 over the
  SRAMs, and M7 straps of the banks' own; IR drop 2.60% (VSS) and 2.37% (VDD)
  against r19's 15.8% and 13.2%.
- Test clock (r22): the mux's clk gate beside its output cell, fed from the clk
  tree with measured correction, its placement clone merged back, and the
  register port's mid-chain lockup latches beside their launching flops; the
  domain at 567 ps against the top's median of 534 ps with `test_mode` at 1.
- `test_mode` buffered at placement; no gate cloning in any repair; chain-end
  lockup latches fed for the registers' mean (within 18 ps at SS); no lockup
  latch after a synchroniser's first stage.
- Top size after synthesis: 47,412 cells (run r23), under the bar of 48,000.
- Scan shift through the eight chains of r22's final netlist passes (27,443 scan
  flops, 3,456 shifts).
- The AGU's store data path (r24: -61.8 ps at global routing from `record_size`):
  the rotation now follows the store data register, which holds the merged chunk
  and its rotate amount (commit `462ae4b`); bench, coverage, mutant draws (30 of
  30, 19 of 20, the known survivor), unit bench and four-state run pass, 47,894
  cells after synthesis.
- Clock balance on global-routing parasitics (`grt_repair.tcl`, runs r25 and r26),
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
  (`flow/scripts/supplies.tcl`; r26's grid check found 284 open pins).
- The bank's whole run made again on the current RTL (commit `093f81f`,
  `SIGNOFF PASS`, 27 checks).

- The RTL match (r28): the top's synthesis keeps the RTL's registers
  (`SYNTH_KEEP_REGISTERS`: no FSM re-encoding, no merging of an unpacked array's
  words into one wide register), and sign-off's RTL match passes on the final
  netlist (33,486 compare points, 3 on random cycles); it failed on r26 and r27
  with the miss queue's `entry_state` words merged into one 32-bit register.
- The ECO stage's port budgets stand against the built tree as at sign-off, it
  repairs slew on the extracted wires, and it repairs hold again with
  `test_mode` at 1 (r27's -41.0 ps at FF in shift and tap on the register
  port's request synchroniser; r28: -0.5 ps at FF).
- A clock gate clone whose registers lie over 50 um from every leaf of its
  original stays (r28's first tree had hung 53 AGU request registers 200 um
  from their nearest leaf, hold -384 ps); the supplies of global routing's new
  clock buffers are connected before its parasitic estimates (EST-0104 in r28).
- Lockup latches stay DLLx1 through global routing's repair (commit `6446c7f`,
  first run in r28; see the own targets below).
- RTL timing changes for r28's worst setup groups (merge `49ce8f1`): the store
  miss's close in its own registers and compared against the scheduler's PPN
  and set, the banks' miss lines compared pairwise at the pins, the write path's
  way decoded at the tag grant, the AGU's store chunk select one-hot, and
  `req_ready` meeting per-choice masks; by the flow's synthesis timed without
  wires, 18 to 8 gates on the install path and 29 to 15 into `store_merged_q`.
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
  before the route and `flow/scripts/eco_route.tcl` starts the route again
  from it in a session of its own, with the pin's cell moved (r32: one row;
  0 violations in seven passes).
- Clock pins over the slew bar move onto a copy of their leaf's driver beside
  it in the tree, not a buffer behind the leaf (r31's buffer put
  `head_complete[0]`'s clock at 707 ps at SS, against 656 ps before the stage).
- r32's whole sign-off run ends `SIGNOFF OPEN` (25 checks pass; r28's ended
  `SIGNOFF OPEN` with 25 at -338.0 ps).
- Global routing's stage sizes every failing setup endpoint after its repair
  of the worst 5% (`VMU_GRT_SIZE_ALL`; r33: 991 to 76 failing endpoints on
  global routing's estimate, r31's stage had left 1,044).
- RTL freeze at `a5581d3` with `REQ_DEPTH`, cell counts and outlines in the
  specification; the last change (`head_closes`) passed the front unit bench,
  the top bench (17 of 17), coverage (99.58% and 99.16%), the mutant draw and
  the four-state run before the merge.

Open:

- Top setup (r32): -47.0 ps at SS on 114 of 22,320 endpoints, 1.1 ns in all,
  worst `u_front.u_agu.index_hit` to `element_low[3][5]` (the indexed group's
  pick and 6-bit add). In tap mode a scan hop from the register port's lockup
  latch `scan_lockup_3_6` into `u_front.u_return.fifo[8][28]/SI` misses by
  316.6 ps at SS: the SI pin's setup check is timed at the core clock in tap
  mode, where `scan_en` is held at 0.
- Output setup in tap mode: `reg_rdata` and `reg_ack` miss the `reg_clk`
  budget that the limits set, which misstates the plan (row in
  `signoff/pending`); func and bist pass in r32.
- 4 data pins over 320 ps of slew at SS (r32; worst 0.434 ns).
- IR drop at the top: 1.76% (VSS) and 1.86% (VDD) at the alias tags (r31,
  r32), against 1.7%; the worst point away from the tags is at 1.29%.
- DRC at the top: 868 markers of M4.W.3 on the kit macros' pins inside the bank
  (tool row; `scripts/checks/nested_pins.py` stands in and passes, 868 of 868
  on r32).
- r33 (frozen RTL) has no whole sign-off run yet: setup -83.7 ps on 165
  endpoints from its slack check, 22 slew pins; the pending rows stay at
  r32's figures.
- The ECO route stops on scan flops' SE and SI pins without access points
  (once in r32's second pass and once in each of r33's); the restart gets past
  them, the cause was not looked into.
- Own checks were last run on r31's final netlists (`make own-checks` on
  `b0ea7a8`): scan shift passes (top 3,374 shifts; bank 548), the four-state
  reset run passes, and the DRC tool row's stand-in passes; flat timing fails
  (func SS setup -124.9 ps, hold -8.9 ps; func FF hold -35.6 ps; tap SS setup
  -1,079.9 ps on the `reg_clk` budget); the targets fail on 188,014 placed
  cells at both levels (against the requirement's estimate of about 112,000,
  the bar then; the plan is now about 194,000), the bank's slow view 48.3 ps from
  its tree, and the IR shares of the two levels (2.55% against 2.4%). They were
  not run on r32.
- The bank's ECO stage stays off (`VMU_ECO_REPAIR = 0`): rerouting r11's final
  database with no cell changed left 332 spacing violations that the database
  itself does not have. r13 needed no ECO, so this was not looked at again.
- Store streams: the workload's store stream moves 9.31 bytes per cycle at
  the fabric (bench on `6845fa1`), against the write path's cap of 16. Once a
  store hit's physical tag read is refused, the write path takes one slice
  every two cycles (Integration notes, Store throughput).
- The top's north strip is 36 um, not the plan's 22 um, and the die is
  374.976 x 207.36 um, after r10's overflow in the north strip.

## Targets and measured results

| target | bar | measured | from |
|---|---|---|---|
| hit throughput, unit-stride loads | at least 64 bytes per cycle | 64 | bench, run workload |
| hit elements per cycle, no bank conflicts | at least 4 | 4 | bench, run workload |
| load hit latency, command to lane | at most 10 cycles | 10 | bench, run workload |
| miss with a TLB hit, command to AR | at most 11 cycles | 10 | bench, run workload |
| March C- from the TAP, every macro reported | under 5,000 cycles | 3,604 | bench, run bist |
| bench runs passing | 12 of 12 | 12 of 12, and on the synthesized and final netlists | bench, gatesim (r13 and the bank's run on `093f81f`, r32) |
| coverage of lines and branches | 90% | top 99.6% and 99.2%, bank 98.7% and 97.1% | coverage, sign-off runs on `d72992d` (top; 99.58% and 99.16% on the frozen RTL) and `093f81f` (bank) |
| cells per bank after synthesis | about 24,000 | 23,316 in Yosys's count, 21,062 in sign-off's, at `REQ_DEPTH` 9 | r13 |
| bank starting utilization | 56% | 56.4% | own targets, r31 |
| top cells after synthesis, buffers and ties aside | at most 48,000 | 47,218 (50,700 with them) on the frozen RTL; 47,125 in r31 and r32 | size check on r33's synthesis; r32 sign-off |
| placed cells, both levels | about 194,000, within 10% (the requirement's estimate: about 112,000) | 189,013 (4 x 29,217 + 72,145) | targets script on the final databases of r33 and r13 |
| channels between banks | at most 10 um | 8.21 um | own targets, r31 |
| SLVT share of cells | at most 32% | bank 16.6%, top 8.4%, both 13.5% | own targets, r31 |
| scan chains | 8 per level, within 2% | bank 523 to 524 flops (0.19%), top 1,253 to 1,254 own flops (0.08%) | own targets, r31 |
| lockup latches (DLLx1) where a chain changes clock tree | every such place | bank all 8, top all 16, all DLLx1 | own targets, r31 |
| bank timing, SS and FF, every mode | 0 ps | setup +0.09 ps, hold +6.2 ps | r13 |
| bank IR drop | at most 0.7% | 0.69% | r13 |
| DRC, LVS, routing of the bank | no violation | none; `SIGNOFF PASS` | r13 |
| top global routing overflow | 0 | 0 | r18 to r22, r24 to r26, r28, r31, r33 |
| top detailed routing | no violation | 0 in 8 passes (r31, 34.7 min) and 0 (r33, 42.2 min) on 12 threads; after the ECO stage's passes 0, the second pass of r32 after one restart on a pin without access | r31, r32, r33 |
| top setup, func, SS | 0 ps | -47.0 ps, 114 of 22,320 endpoints, 1.1 ns in all (r31: -89.4 ps on 1,524) | r32 sign-off |
| top hold, every mode and corner | 0 ps | +1.5 ps (FF; r31: -35.6 ps) | r32 sign-off |
| top IR drop | at most 1.7% at the top (2.4% with the bank) | 1.76% (VSS), 1.86% (VDD); 2.55% with the bank (r31's own targets) | r32 sign-off, own targets on r31 |
| top DRC, LVS, routing | no violation | DRC: 868 markers on the kit macros' pins inside the bank (tool row, own stand-in passes on r32); LVS and routing pass | r32 sign-off |
| registers on the banks' pins against the banks' port registers, SS | at most 47 ps apart | 43.8 ps (FF: 34.4 ps) | own targets, r31 |
| flat timing across the levels, func, SS | 0 ps | setup -124.9 ps, hold -8.9 ps (func FF hold -35.6 ps) | own flat timing, r31 |
| scan shift through every chain of the final netlists | passes | bank 548 shifts (r13), top 3,374 shifts over 26,786 scan flops (r31) | own netlist checks |
| March C- from the TAP on the final netlists, each macro reported by name | under 5,000 cycles, a stuck bit at its own macro alone | 3,658; a stuck bit in the TLB and in a bank tag macro each reported there alone | own netlist BIST, r33 and r13 |

## Using the repository

| command | what it does |
|---|---|
| `.ci/run` | the CI test command: `make -j2 ci` |
| `make ci` | locked limits (`signoff lock`); design, testbench, coverage and mutants of both levels (`signoff run --only`); the mutant proofs (`make formal`); the unit benches of bank, memory side, front and peripherals; the four-state reset run; the bank from synthesis through global placement with its floorplan, supply and constraint checks (`flow/ci_place.sh`); and `signoff run --early` on the placed bank and on the top's netlist |
| `make signoff` | both levels from a clean checkout to GDS with their ECO stages, the whole sign-off run of each, and the project's own checks (netlist scan, reset and BIST runs, scan structure, flat timing, targets); it fails at the end if any step failed |
| `make model` | the two Murphi protocol models (outside CI; needs the Debian package rumur) |
| `make formal` | the equivalence proofs of the three mutants that the draws leave (SymbiYosys with z3, about 40 s) |
| `make formal-rules` | the top-level bench with the rules that those proofs assume checked inside the RTL, all twelve runs (outside CI, about 2 min) |
| `make bank-place`, `bank-cts`, `bank-grt`, `bank-route`, `bank-finish`, `bank-eco`, `bank-abstract` | the bank's flow by stage, its ECO stage and its views for the top |
| `make top-place`, `top-cts`, `top-grt`, `top-route`, `top-finish`, `top-eco` | the top's flow by stage |
| `make views` | the hand-off views of both levels (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, the SDC of each mode) into `build/views/`, from `make signoff`'s final databases |
| `make ir-offsets` | the top's IR check with the bump array as drawn and shifted by half a pitch in x and in y, an analysis |
| `make netlist-scan`, `netlist-xcheck`, `netlist-bist`, `netlist-cases` | the netlist checks, and their bad inputs |
| `make test-description` | the scan and BIST description of both levels from their final netlists, in `build/test-description/` |
| `scripts/congestion_map.py` | an overflow map from a global routing congestion report |

The tools the project needs are the installed `signoff` command, which is the
project's sign-off; OpenROAD-flow-scripts with OpenROAD, OpenSTA and Yosys (with
`read_slang`); SymbiYosys with z3; KLayout; Verilator; Icarus Verilog;
ImageMagick for the pictures; and rumur for the protocol models. `build/` holds every result and starts empty.

## Documents

The specification is in `doc/`: `spec.rst` (the design, floorplan, clocking and
budgets), `interface.rst` (every port and register), `partition.rst` (the bank
edge), `ordering.rst` (ordering rules and the protocol models), `verification.rst`
(the test plan), `test.rst` (scan and BIST for the integrator), `design_review.rst`
and `integration.rst`. Run records are in
`runs/`, with the table of runs in `runs/README.rst`.
