# Alpamayo-VMU

Alpamayo-VMU is the vector memory unit of an in-order vector processor. It takes
decoded unit-stride, strided and indexed vector loads and stores from the
sequencer, serves them from a 16 KB virtually tagged line buffer (64-byte lines,
4 ways over 64 sets, sliced 16 bytes per bank across four bank partitions), and
goes to the memory fabric over a 256-bit AXI4 port on a miss or a store. Stores
write through. It is built in ASAP7 at 1.066 GHz with 25 SRAM macros, scan, an
IEEE 1149.1 TAP and a March C- memory BIST, as one top level (`vmu`) with four
identical hardened bank partitions (`vmu_bank`).

![The top after routing, run r28](runs/pictures/r28_top_routed.png)

## Status

The bank's figures come from run r13 (RTL of commit `4ed0f93`, flow of commit
`6c9571f`) and its whole sign-off run again on commit `093f81f`. The top's come
from run r28 (RTL of commit `462ae4b`, synthesized again with the registers'
names kept; flow of commits `408216c` to `6b48c8d`; whole sign-off run on `main`
at `6b48c8d`, own checks on the same commit), from r27 (r26's routed database
through the ECO stage with setup sizing, whole sign-off run at `4be1777`), from
r26 and r25, and from r22 or r19 where none of these has a figure. The bench
figures come from the sign-off run of r28 (commit `6b48c8d`, whose RTL is
`462ae4b`'s). The run records in `runs/` name the commit of each run.

The bank (`vmu_bank`) is signed off: routed on M2 to M5 so that its view leaves
M6 to the top but for its supply pins, its whole sign-off run ends
`SIGNOFF PASS` (run r13, run again on `093f81f`): setup +0.09 ps and hold +6.2 ps
at the worst mode and corner, IR drop 0.69%, DRC, LVS and routing clean, 24 of 24
gate-level runs.

The top (`vmu`) has been through detailed routing, the ECO stage, streaming and
a whole sign-off run four times (r19, r22, r26, r28), and r26's routed database
once more through the ECO stage (r27). r28 was synthesized again so that its
registers keep the RTL's names and encoding, and its RTL match now passes. Its
ECO stage repairs slew, setup by sizing, and hold in func mode and with
`test_mode` at 1, against port budgets measured on the built tree: hold went to
-3.0 ps at worst (r27: -41.0 ps). But the stage's incremental routing stopped on
a pin without an access point, and its fallback, which routes every signal net
again, undid its setup and slew repairs: setup -338.0 ps on 268 endpoints
(before the stage -68.6 ps in the flow's report; r27: -120.8 ps on 101). r28's
whole run ended `SIGNOFF FAIL` with 23 checks passing, failed only on the RTL
match's pending row, which had nothing left to cover; with the rows brought up
to r28 the run made again on the same database ends `SIGNOFF OPEN` with 25 checks
passing (r27: 23). Open: setup and
output setup, hold of a few ps, clock slew 176 ps at TT on 18 pins, 79 data pins
over the slew limit and 7 over the capacitance limit, IR drop 2.61% at the alias
tags (bar 1.7%) and the DRC tool row. RTL freeze is not declared.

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
  `order` for five survivors of r15's draws. The three left are argued to be
  equivalent in `runs/r19_top_first_routed.rst`, from the RTL and not by proof.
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
Open:

- The ECO stage's routing (r28): its incremental detailed routing stopped on
  DRT-1231 (the D pin of `u_front.g_receive[0].u_receive.data_q[1][57]` without
  an access point), and the fallback routed every signal net again, ending with
  355 markers of the router that no pass removed (sign-off's routing check and
  its DRC run on 160 of 798 windows find none of them). The repairs made on the
  extracted wires do not hold on the new ones. Next: the stage again on its own
  result, and the cause of the pin without an access point.
- Top setup: -338.0 ps at SS on 268 endpoints, 9.2 ns in all (r28, after the
  fallback reroute), worst `u_front.u_agu.record_size[0]` to `req_mask[52]`
  through `wire29216` on 31.75 fF. Before the ECO stage the flow's report gave
  -68.6 ps, and the stage's sizing -40.7 ps on the extracted wires. r27 (r26's
  database, no reroute): -120.8 ps on 101, from `u_bank3/req_ready` into a clock
  gate's enable; the AGU's issue waits on the banks' `req_ready` in the same
  cycle (`vmu_agu.sv`, `req_free`), which a registered ready would take off the
  path (an RTL change not made). Tap mode at TT: -27.6 ps on a scan hop.
- Top output setup: -7.4 ps on 12 outputs (`axi_wdata`) in r28 (r27: -9.8 ps on
  10). In tap mode `reg_rdata` misses the `reg_clk` budget that the limits
  set, which misstates the plan (row in `signoff/pending`).
- Top hold after the ECO stage (r28): -1.5 ps at SS on 2 endpoints in func
  (`lane3_st_data[46]`), -3.0 ps in shift and tap, -0.5 ps at FF on a miss queue
  scan hop (r27: -41.0 ps at FF in shift and tap, -6.2 ps in func).
- Clock slew 176.3 ps at TT on 18 pins (bar 60 ps), worst
  `u_front.u_return.finish_slot[1]`, on tree nets where one buffer drives
  registers far apart; 79 data pins over 320 ps of slew at SS (worst 0.80 ns)
  and 7 over the capacitance limit, behind the reroute (r28; r27: 117 pins, no
  capacitance failure).
- IR drop at the top: 2.61% (VSS) and 2.32% (VDD) at the alias tags (r28), against
  1.7%. The tags sit on the north edge 25 to 30 um beyond the last row of bumps.
  Own probes (r25 record): spread along the edge 2.34%, lowered to y 183.6 um
  2.04%; wider M8 and M9 straps do not fit the spacing rule at the 5 um pitch. No
  layout that was probed reaches the bar.
- The limits give `reg_clk` and the `reg_` port budgets in shift and tap mode,
  where the plan runs the register port on `clk` (test_mode at 1); the row in
  `signoff/pending` says so.
- DRC at the top: 781 markers of M4.W.3 on the kit macros' pins inside the bank
  (r28; tool row; the own check `scripts/checks/nested_pins.py` stands in).
- RTL freeze is not declared: the setup path from the banks' `req_ready` through
  the AGU's issue calls for an RTL change, not yet made.
- Own checks on r28's final netlists (`make own-checks` on commit `6b48c8d`):
  scan shift passes (top 26,750 scan flops in chains of 1,248 to 1,249 own
  flops, 3,369 shifts; bank 548 shifts), the four-state reset run passes, and the
  DRC tool row's stand-in passes (781 of 781 markers); flat timing fails (func SS
  setup -338.0 ps, hold +6.2 ps; func FF hold -4.2 ps; shift FF hold -0.7 ps; tap
  SS setup -1,079 ps on the `reg_clk` budget); the targets fail on 186,530
  placed cells at both levels (plan about 112,000; the top alone 69,662 against
  the plan's 16,000), the top's registers on the banks' pins 60 to 62 ps from the
  banks' port registers at SS (bar 47 ps; r26: 59 to 80), the bank's slow view
  48.3 ps from its tree, and the IR shares of the two levels (3.30% against
  2.4%). The lockup latches target passes: all 16 at the top are DLLx1.
- The bank's ECO stage stays off (`VMU_ECO_REPAIR = 0`): rerouting r11's final
  database with no cell changed left 332 spacing violations that the database
  itself does not have. r13 needed no ECO, so this was not looked at again.
- Stores reach 16 bytes per cycle at the fabric, and the bench prints no
  store-stream figure.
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
| bench runs passing | 12 of 12 | 12 of 12, and on the synthesized and final netlists | bench, gatesim (r13 and the bank's run on `093f81f`, r28) |
| coverage of lines and branches | 90% | top 99.6% and 99.1%, bank 98.7% and 97.1% | coverage, sign-off runs on `6b48c8d` (top) and `093f81f` (bank) |
| cells per bank after synthesis | about 24,000 | 23,316 in Yosys's count, 21,062 in sign-off's, at `REQ_DEPTH` 9 | r13 |
| bank starting utilization | 56% | 56.4% | own targets, r28 |
| top cells after synthesis | at most 48,000 | 47,672 | r28 sign-off (r26: 47,894 with FSM re-encoding) |
| placed cells, both levels | about 112,000 | 186,530 (over) | own targets, r28 |
| channels between banks | at most 10 um | 8.21 um | own targets, r28 |
| SLVT share of cells | at most 32% | bank 16.6%, top 9.3%, both 13.9% | own targets, r28 |
| scan chains | 8 per level, within 2% | bank 523 to 524 flops (0.19%), top 1,248 to 1,249 own flops (0.08%) | own targets, r28 |
| lockup latches (DLLx1) where a chain changes clock tree | every such place | bank all 8, top all 16, all DLLx1 | own targets, r28 (r26: 8 sized up) |
| bank timing, SS and FF, every mode | 0 ps | setup +0.09 ps, hold +6.2 ps | r13 |
| bank IR drop | at most 0.7% | 0.69% | r13 |
| DRC, LVS, routing of the bank | no violation | none; `SIGNOFF PASS` | r13 |
| top global routing overflow | 0 | 0 | r18 to r22, r24 to r26, r28 |
| top detailed routing | no violation | 0, 38.9 min on 12 threads; after the ECO stage's fallback reroute 355 router markers, none found by sign-off's routing check | r28 (r26: 0 after the ECO stage) |
| top setup, func, SS | 0 ps | -338.0 ps, 268 of 22,249 endpoints, after the ECO stage's fallback reroute (-120.8 ps on 101 in r27) | r28 sign-off |
| top hold, every mode and corner | 0 ps | -3.0 ps (shift and tap, SS, 2 endpoints), -1.5 ps in func (r27: -41.0 ps) | r28 sign-off |
| top IR drop | at most 1.7% at the top (2.4% with the bank) | 2.61% (VSS), 2.32% (VDD); 3.30% with the bank | r28 sign-off, own targets |
| top DRC, LVS, routing | no violation | DRC: 781 markers on the kit macros' pins inside the bank (tool row, own stand-in passes); LVS and routing pass | r28 sign-off |
| registers on the banks' pins against the banks' port registers, SS | at most 47 ps apart | 60 to 62 ps (FF: 40 to 57 ps) | own targets, r28 |
| flat timing across the levels, func, SS | 0 ps | setup -338.0 ps, hold +6.2 ps (func FF hold -4.2 ps) | own flat timing, r28 |
| scan shift through every chain of the final netlists | passes | bank 548 shifts (r13), top 3,369 shifts over 26,750 scan flops (r28) | own netlist checks |

## Using the repository

| command | what it does |
|---|---|
| `.ci/run` | the CI test command: `make -j2 ci` |
| `make ci` | locked limits (`signoff lock`); design, testbench, coverage and mutants of both levels (`signoff run --only`); the unit benches of bank, memory side, front and peripherals; the four-state reset run; the bank from synthesis through global placement with its floorplan, supply and constraint checks (`flow/ci_place.sh`); and `signoff run --early` on the placed bank and on the top's netlist |
| `make signoff` | both levels from a clean checkout to GDS with their ECO stages, the whole sign-off run of each, and the project's own checks (netlist scan and reset runs, flat timing, targets); it fails at the end if any step failed |
| `make model` | the two Murphi protocol models (outside CI; needs the Debian package rumur) |
| `make bank-place`, `bank-cts`, `bank-grt`, `bank-route`, `bank-finish`, `bank-eco`, `bank-abstract` | the bank's flow by stage, its ECO stage and its views for the top |
| `make top-place`, `top-cts`, `top-grt`, `top-route`, `top-finish`, `top-eco` | the top's flow by stage |
| `make netlist-scan`, `netlist-xcheck`, `netlist-cases` | the netlist checks, and their bad inputs |
| `scripts/congestion_map.py` | an overflow map from a global routing congestion report |

The tools the project needs are the installed `signoff` command, which is the
project's sign-off; OpenROAD-flow-scripts with OpenROAD, OpenSTA and Yosys (with
`read_slang`); KLayout; Verilator; Icarus Verilog; ImageMagick for the pictures;
and rumur for the protocol models. `build/` holds every result and starts empty.

## Documents

The specification is in `doc/`: `spec.rst` (the design, floorplan, clocking and
budgets), `interface.rst` (every port and register), `partition.rst` (the bank
edge), `ordering.rst` (ordering rules and the protocol models), `verification.rst`
(the test plan), `design_review.rst` and `integration.rst`. Run records are in
`runs/`, with the table of runs in `runs/README.rst`.
