# Alpamayo-VMU

Alpamayo-VMU is the vector memory unit of an in-order vector processor. It takes
decoded unit-stride, strided and indexed vector loads and stores from the
sequencer, serves them from a 16 KB virtually tagged line buffer (64-byte lines,
4 ways over 64 sets, sliced 16 bytes per bank across four bank partitions), and
goes to the memory fabric over a 256-bit AXI4 port on a miss or a store. Stores
write through. It is built in ASAP7 at 1.066 GHz with 25 SRAM macros, scan, an
IEEE 1149.1 TAP and a March C- memory BIST, as one top level (`vmu`) with four
identical hardened bank partitions (`vmu_bank`).

![The top after routing, run r19](runs/pictures/r19_top_routed.png)

## Status

The bank's figures come from run r13 (RTL of commit `4ed0f93`, flow of commit
`6c9571f`) and its whole sign-off run again on commit `4278cb9`; the top's from
run r19 (RTL of commit `f6bc3d8`, flow of commit `391f1b4`, sign-off on commit
`4278cb9`, the own checks on commit `867ec3e`) and run r20 (RTL of commit
`4f6ee15`, through global routing). The bench figures come from commit
`4f6ee15`. The run records in `runs/` name the commit of each run.

The bank (`vmu_bank`) is signed off: routed on M2 to M5 so that its view leaves
M6 to the top but for its supply pins, its whole sign-off run ends
`SIGNOFF PASS` (run r13): setup +0.09 ps and hold +6.2 ps at the worst mode and
corner, IR drop 0.69%, DRC, LVS and routing clean, 24 of 24 gate-level runs.

The top (`vmu`) went through detailed routing, streaming and a whole sign-off run
for the first time (run r19). Global routing leaves no overflow since the alias
checker's tag macros sit above its logic and the clock nets route without the
tree builder's non-default rule (r18). Detailed routing ends with no violation.
The whole sign-off run (on commit `4278cb9`) ends `SIGNOFF FAIL` on DRC alone:
747 markers of rule M4.W.3 in the top cell near the banks' south edge (for
example 2.2 um inside bank 1), now listed in `signoff/pending`. Everything else that fails is
listed there too: setup at SS (-141.2 ps on 1,428 endpoints, long wires
between the lanes' units, since the flow does not repair after global routing),
hold (-56.0 ps in func mode, since the ECO stage's reroute stopped, and -750 ps
in shift and tap mode behind the test clock mux), clock skew and slew, slew on
the unbuffered `test_mode` net, IR drop (15.8%) and one scan lockup latch on a
synchroniser's first stage. The size cuts of run r23 bring the top to 47,412
cells after synthesis, under its bar of 48,000, but no layout has been made of
that RTL yet.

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

Open:

- Top setup after routing: -141.2 ps at SS on 1,428 endpoints (r19's sign-off
  run), mostly long wires between the lanes' receive, return and lane units. The
  flow skips repair after global routing (r20b, with it on, stopped with
  RSZ-3006 on the clock gates' `dont_touch`), and the ECO stage repairs hold only.
- Top hold: -56.0 ps in func mode on the register file's scan inputs; the ECO
  stage's incremental global route stopped with GRT-0116 on r19. A try that
  rerouted only the changed cells' nets passed it with congestion allowed.
- Test modes: with `test_mode` at 1 the register port's domain is clocked from
  `clk` through the test clock mux, whose branch arrives about 0.7 ns late, so
  hold fails by 750 ps in shift and tap mode and port skew by 0.69 ns. The tree
  builder also cloned the mux cell, and the target check finds five chain
  crossings onto the clone without a lockup latch.
- The limits give `reg_clk` and the `reg_` port budgets in shift and tap mode,
  where the plan runs the register port on `clk` (test_mode at 1). In tap mode
  `reg_rdata` misses its 1.8 ns budget against `clk` by 1.93 ns; the row in
  `signoff/pending` says so.
- `test_mode` runs unbuffered across the die (1.19 ns of slew), because the
  flow's constraints hold it constant.
- IR drop at the top: 15.8% (VSS) and 13.2% (VDD) at the tag macros, 3 to 8%
  over the north strip, fed at the bumps; the grid was not analysed yet.
- Scan lockup latch `scan_lockup_7_14` sits on the first stage of the register
  port's acknowledge synchroniser; the stitch needs to avoid it.
- Flat timing across the levels (own check, r19): func SS setup -148.7 ps and
  hold -56.0 ps, tap SS setup -1.91 ns. The banks' registers are 46 to 86 ps
  later than the top's registers on their pins at SS (bar 47 ps), and the bank's
  view differs from its tree by 48.3 ps at SS (bar 47 ps).
- DRC at the top: 747 markers of M4.W.3 (an M4 vertical width that is an even
  multiple of the minimum) in the top cell near the banks' south edge; not yet
  examined.
- The ECO stage, hand-off views and the whole sign-off run of the top with the
  AGU change (r20 reached global routing only) and the size cuts (r23, through
  synthesis only). `main`'s RTL differs from r19's layout in the front and the
  memory side, so a whole run of `main`'s top fails equivalence, the RTL match
  and levels until the top is rebuilt.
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
| top global routing overflow | 0 | 0 | r18, r19, r20 |
| top detailed routing | no violation | 0 after 8 passes, 53 min on 8 threads | r19 |
| top setup, func, SS | 0 ps | -141.2 ps, 1,428 of 23,623 endpoints | r19 sign-off |
| top hold, every mode and corner | 0 ps | -56.0 ps in func, -750 ps in shift and tap | r19 sign-off |
| top IR drop | IR of both levels at most 2.4% together | 15.8% at the top alone | r19 sign-off |
| top DRC, LVS, routing | no violation | DRC 747 markers of M4.W.3 near the banks' south edge; LVS and routing pass | r19 sign-off |
| registers on the banks' pins against the banks' port registers, SS | at most 47 ps apart | 46 to 86 ps | own targets, r19 |
| flat timing across the levels, func, SS | 0 ps | setup -148.7 ps, hold -56.0 ps | own flat timing, r19 |
| scan shift through every chain of the final netlists | passes | bank 548 shifts, top 3,455 shifts, both pass | own netlist checks, r19 |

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
