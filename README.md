# Alpamayo-VMU

Alpamayo-VMU is the vector memory unit of an in-order vector processor. It takes
decoded unit-stride, strided and indexed vector loads and stores from the
sequencer, serves them from a 16 KB virtually tagged line buffer (64-byte lines,
4 ways over 64 sets, sliced 16 bytes per bank across four bank partitions), and
goes to the memory fabric over a 256-bit AXI4 port on a miss or a store. Stores
write through. It is built in ASAP7 at 1.066 GHz with 25 SRAM macros, scan, an
IEEE 1149.1 TAP and a March C- memory BIST, as one top level (`vmu`) with four
identical hardened bank partitions (`vmu_bank`).

![The top after routing, run r22](runs/pictures/r22_top_routed.png)

## Status

The bank's figures come from run r13 (RTL of commit `4ed0f93`, flow of commit
`6c9571f`) and its whole sign-off run again on commit `4278cb9`. The top's come
from run r22 (flow of commits `2728d6f` to `f483313`, whole sign-off run on
branch `signoff-r22` at commit `f483313`), from r19 where r22 has no figure (own
checks on commit `867ec3e`), and from r24 (RTL of the merge `762349c`, through
global routing). The bench figures come from the merge `762349c`. The run records
in `runs/` name the commit of each run.

The bank (`vmu_bank`) is signed off: routed on M2 to M5 so that its view leaves
M6 to the top but for its supply pins, its whole sign-off run ends
`SIGNOFF PASS` (run r13): setup +0.09 ps and hold +6.2 ps at the worst mode and
corner, IR drop 0.69%, DRC, LVS and routing clean, 24 of 24 gate-level runs.

The top (`vmu`) has been through detailed routing, streaming and a whole sign-off
run twice (r19, r22). Since r19 its M8 and M9 carry supply only, in pairs every
5 um fed over each bump's pad, with denser straps over the SRAMs and the banks'
pins, and the IR drop fell from 15.8% to 2.60% (bar 1.7%, the alias tags on the
north edge are the worst place). The test clock mux is fed from the clk tree
beside its output cell, so the register port's domain comes within 33 ps of the
top's registers with `test_mode` at 1 (r19: 0.7 ns late); `test_mode` is
buffered; no scan lockup latch follows a synchroniser's first stage any more
(the crossings check passes but for its now stale pending row); and setup is
repaired after global routing. r22's whole sign-off run ends `SIGNOFF FAIL`
(18 checks pass): setup -130.8 ps at SS on 1,288 endpoints and hold -209.5 ps on
1,123 (the tree is balanced on M5's wire resistance and comes apart under routing
parasitics, and no ECO stage ran); slew and capacitance on the scan hops of the
lockup latches that now sit beside their launching flops; the merged GDS's clash
of one via cell that both levels generate (LVS passes on the GDS with the clash
undone, a step of the flow since); 66 DRC markers of M7's maximum width on the
banks' new 1.2 um M7 supply straps; the RTL match and one gate-level run, since
r20's netlist, which r22 reused, was synthesized before the AGU change was
committed and differs from commit `4f6ee15`; and the levels check, since the
bank's last whole run predates that change. The DRC markers of r19 turned
out to be the bank's via enclosures on the kit macros' supply pins, which the
deck leaves empty inside the bank's GDS; a `tool:` row in `signoff/pending` says
so, and an own check stands in (`scripts/checks/nested_pins.py`).

The size cuts of run r23 bring the top to 47,412 cells after synthesis, under its
bar of 48,000; r24 took that RTL through global routing (setup -66.9 ps after
repair, no overflow). Its layout, with the fixes that r22 calls for, the whole
sign-off run on it and RTL freeze are the next steps. `main`'s RTL is newer than
r22's layout, so a whole run of `main`'s top fails equivalence, the RTL match and
levels until the top is rebuilt.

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
  98th percentile of the registers, the tree builder's gate clones merged back,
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

Open:

- Top setup: -130.8 ps at SS on 1,288 endpoints (r22's sign-off run), from
  long data paths between the lanes' units and from clock gates hung on long leaf
  wires. r24, with the size-cut RTL, reaches -66.9 ps after global routing's
  repair; its worst are the AGU's store data registers, 40 cells from
  `record_size`, which want an RTL stage.
- Top hold: -209.5 ps at SS on 1,123 endpoints (r22). The tree is balanced on M5's
  wire resistance, where its registers lie within 72 ps; under routing parasitics
  it comes apart. The flow's hold repair after global routing did not converge
  and the ECO stage was not run on r22. Balancing on global-routing parasitics is
  the next step.
- Clock port skew 54.4 ps at SS (bar 46.9 ps) at 4 chain-end lockup latches, now
  early, and clock slew 126.5 ps at TT on 8 pins (r22; r19 had 0.69 ns of port
  skew in tap mode).
- Slew and capacitance on the scan hops (341 pins over 320 ps at SS, 6 over the
  capacitance limit) in r22: the lockup latches moved beside their launching flops
  drive the hop to the next band unbuffered. Repair after global routing now
  includes design repair, not yet run.
- IR drop at the top: 2.60% (VSS) and 2.37% (VDD) at the alias tags, against
  1.7%. The four tags draw 25 mA on the north edge between bumps 30 to 50 um away;
  without their current the worst point is 1.2% in an own analysis. They need
  spreading along the edge, which moves the alias checker's logic.
- The RTL match and one gate-level run (`stores` on the final netlist) fail in
  r22's sign-off run: r20's netlist, reused by r22, was synthesized 92 minutes
  before the AGU change was committed (`4f6ee15`) and differs from it. The next
  layout starts from a fresh synthesis of `main`.
- The limits give `reg_clk` and the `reg_` port budgets in shift and tap mode,
  where the plan runs the register port on `clk` (test_mode at 1); the row in
  `signoff/pending` says so.
- DRC at the top: 66 markers of M7.W.2 (the banks' M7 supply straps were 1.2 um
  wide, over M7's 0.64 um maximum; now 0.544 um, not yet run), 2 of M6.AUX.3 from
  the via clash, and the
  markers on the kit macros' pins inside the bank (tool row, own check standing
  in).
- The bank's whole run is to be made again on the current RTL (levels check).
- Flat timing across the levels and the own target check were last run on r19
  (func SS setup -148.7 ps, banks' registers 46 to 86 ps from the top's on their
  pins against 47 ps); not run on r22.
- RTL freeze is not declared: the store data path and the tree call for more.
- Placed cells. Both levels hold 192,024 placed cells (own target check, r19)
  against the plan's 112,000; the count has not been redone since r23's cuts.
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
| bench runs passing | 12 of 12 | 12 of 12, and on the synthesized and final netlists | bench, gatesim (r13, r19) |
| coverage of lines and branches | 90% | top 99.6% and 99.1%, bank 98.7% and 97.1% | coverage, sign-off runs on r23's RTL |
| cells per bank after synthesis | about 24,000 | 23,316 in Yosys's count, 21,062 in sign-off's, at `REQ_DEPTH` 9 | r13 |
| bank starting utilization | 56% | 56.4% | own targets, r19 |
| top cells after synthesis | at most 48,000 | 47,412 | r23 |
| placed cells, both levels | about 112,000 | 192,024 (over) | own targets, r19 |
| channels between banks | at most 10 um | 8.21 um | own targets, r19 |
| SLVT share of cells | at most 32% | bank 16.6%, top 9.3%, both 13.7% | own targets, r19 |
| scan chains | 8 per level, within 2% | bank 523 to 524 flops (0.19%), top 1,333 to 1,335 own flops (0.15%) | own targets, r19 |
| lockup latches where a chain changes clock tree | every such place | bank all; top 5 places on the cloned test clock mux without one | own targets, r19 |
| bank timing, SS and FF, every mode | 0 ps | setup +0.09 ps, hold +6.2 ps | r13 |
| bank IR drop | at most 0.7% | 0.69% | r13 |
| DRC, LVS, routing of the bank | no violation | none; `SIGNOFF PASS` | r13 |
| top global routing overflow | 0 | 0 | r18 to r22, r24 |
| top detailed routing | no violation | 0, 52 min on 11 threads | r22 |
| top setup, func, SS | 0 ps | -130.8 ps, 1,288 of 23,648 endpoints | r22 sign-off |
| top hold, every mode and corner | 0 ps | -209.5 ps at SS in every mode, no ECO stage | r22 sign-off |
| top IR drop | at most 1.7% at the top (2.4% with the bank) | 2.60% (VSS), 2.37% (VDD) | r22 sign-off |
| top DRC, LVS, routing | no violation | DRC: markers on the kit macros' pins inside the bank (tool row); LVS passes on the GDS with the via clash undone; routing passes | r19, r22 sign-off |
| registers on the banks' pins against the banks' port registers, SS | at most 47 ps apart | 46 to 86 ps | own targets, r19 |
| flat timing across the levels, func, SS | 0 ps | setup -148.7 ps, hold -56.0 ps | own flat timing, r19 |
| scan shift through every chain of the final netlists | passes | bank 548 shifts (r13), top 3,456 shifts over 27,443 scan flops, chains 0.15% apart (r22) | own netlist checks |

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
