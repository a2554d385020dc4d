# Alpamayo-VMU

Alpamayo-VMU is the vector memory unit of an in-order vector processor. It takes
decoded unit-stride, strided and indexed vector loads and stores from the
sequencer, serves them from a 16 KB virtually tagged line buffer (64-byte lines,
4 ways over 64 sets, sliced 16 bytes per bank across four bank partitions), and
goes to the memory fabric over a 256-bit AXI4 port on a miss or a store. Stores
write through. It is built in ASAP7 at 1.066 GHz with 25 SRAM macros, scan, an
IEEE 1149.1 TAP and a March C- memory BIST, as one top level (`vmu`) with four
identical hardened bank partitions (`vmu_bank`).

![The bank after routing, run r13](runs/pictures/r13_bank_routed.png)

## Status

The bank's figures below come from run r13 (RTL of commit `4ed0f93`, flow of
commit `6c9571f`, sign-off on commit `99a8bdb`), the top's from runs r14 (RTL of
commit `9f5b1bf`), r15 (RTL and flow of commit `f6bc3d8`) and r16 (RTL of
`f6bc3d8`, flow of `eb8ac99`) and r17 (r16 with the tag macros moved, flow of
`806bdda`), and the bench figures from commit `7312475`. The run records in `runs/` name the commit of each
run.

The bank (`vmu_bank`) is signed off: routed on M2 to M5 so that its view leaves
M6 to the top but for its supply pins, with hold from its input ports repaired 10
ps deeper, its whole sign-off run ends `SIGNOFF PASS` (run r13, recorded in
`runs/signoff.csv`): 27 checks pass, setup +0.09 ps and hold +6.2 ps at the
worst mode and corner, IR drop 0.69%, DRC, LVS and routing clean, 24 of 24
gate-level runs.

The top (`vmu`) was taken through global routing three more times (runs r14,
r15 and r16) and not routed in detail. With the banks' M6 open and two AGU
changes, setup after the clock tree is -35.2 ps on 95 endpoints (r16, the flow's
estimate), the worst on the AGU's first-group controls computed from the
command port, and global routing leaves 2,757 of overflow after 20 iterations,
in the north strip between the banks' top edges and the alias checker's tag
macros. RTL freeze is not declared.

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
  synthesized netlists. Coverage is 99.7% of lines and 99.2% of branches at the
  top (commit `f6bc3d8`) and 98.7% and 97.1% in the bank (r13's sign-off run),
  checked in CI against 90%.
  The top's mutant draw catches 29 of 30 and 18 of 20 in control logic (commit
  `f6bc3d8`), the bank's 29 of 30 and 16 of 20 (commit `7312475`, after a new
  directed case in run `order` caught the queue's `in_wait` survivor).
- Constraints by level and mode, with every exception's reason.
- The designed clock trees (clock wires on M4 and M5 in the bank and on M5 and
  above at the top, the SRAMs on the register tree, early branches delayed to the
  latest register, the banks fed from the clock port at the top), the ECO stage,
  and the bank's own power grid.
- The bank partition, signed off (run r13): `SIGNOFF PASS`, its views for the
  top written one corner a session with M6 left open, and the scan shift through
  its eight chains passing on its final netlist (548 shifts).
- The project's own checks: scan shift through every chain and the four-state
  reset run on the final netlists (`tests/netlist/`), flat timing across the
  hierarchy (`scripts/checks/flat_sta.sh`) and the targets that the sign-off
  tool does not measure (`scripts/checks/targets.sh`), each seen to fail on the
  bad inputs in `tests/cases/`. Only the bank's scan shift has run on final data;
  the rest need the top's final netlist.
- The cases of the second review of the plan (S1 to S5 in `doc/design_review.rst`).

Open:

- The top's setup after the tree: -35.2 ps on 95 endpoints after the tree's
  repair (r16, the flow's estimate; r15 had -107.5 ps, its worst at a clone of
  the TLB's lookup gate that the tree builder made for a scan lockup latch). The
  worst are the AGU's first-group controls (`unit_exists_q`, `unit_needed_q`,
  `unit_last_q`, `strided_exists_q`, up to -46 ps), computed from the command
  port in its acceptance cycle. The load-hit latency of 10 cycles, which is the
  limit, needs the command in the AGU in that cycle, so these need a shorter
  first-group computation rather than a register stage.
- The top's hold after the tree: -23.8 ps left after repair, the worst on a scan
  input (r16).
- The top's routing. With the banks' M6 open the overflow left the banks:
  9,809 after 25 iterations at the platform's adjustment (r14), 3,370 with 0.15
  of M4 to M7 kept back (r14), 2,590 and 2,757 after 20 iterations with 0.10
  (r15, r16), in the 15 um of the north strip between the banks' top edges and
  the alias checker's tag macros. With the tags moved to the north edge it fell
  to 1,872 after 20 iterations (r17), most of it in two tiles above bank 1, 20 um
  west of the central channel. Detailed routing was not started, since the
  overflow is not zero.
- Run-to-run spread of the top's setup after the tree: the same RTL gave -107.5
  (r15), -35.2 (r16) and -133.2 ps (r17); in r17 the worst is `element_low`'s
  clock gate, whose enable waits for the issue choice behind `req_ready`.
- Detailed routing, GDS, the ECO stage and the whole sign-off run of the top,
  flat timing, the top's netlist checks and the hand-off views: not run.
- Size. The top is 50,824 cells after synthesis (buffers and ties aside, r15)
  against its bar of 48,000 (`signoff/pending`); both levels hold about 187,000
  placed cells against the plan's 112,000.
- The bank's ECO stage stays off (`VMU_ECO_REPAIR = 0`): rerouting r11's final
  database with no cell changed left 332 spacing violations that the database
  itself does not have. r13 needed no ECO, so this was not looked at again.
- Mutant survivors without a directed case: three of the top's draw and five of
  the bank's (listed in `runs/r15_top_fourth_pass.rst`). A first attempt at the
  queue's wait survivors, a load hit behind a store held at B, was wrong by the
  ordering rules (answers are taken in command order, so the hit waits for the
  store's answer) and was not kept; the kept case catches `in_wait` only.
- Stores reach 16 bytes per cycle at the fabric, and the bench prints no
  store-stream figure.
- The limits give `reg_clk` and the `reg_` port budgets in shift and tap mode,
  where the plan runs the register port on `clk` through the test clock mux
  (test_mode is 1 in both). The top's whole sign-off run, which would judge it,
  has not been made.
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
| bench runs passing | 12 of 12 | 12 of 12, and on the synthesized netlists | bench, gatesim |
| coverage of lines and branches | 90% | top 99.7% and 99.2% (commit `f6bc3d8`), bank 98.7% and 97.1% | coverage, r13 |
| cells per bank after synthesis | about 24,000 | 23,316 in Yosys's count, 21,062 in sign-off's, at `REQ_DEPTH` 9 | r13 |
| bank starting utilization | 56% | 56.3% | r02 |
| top cells after synthesis | at most 48,000 | 50,824 (over) | r15 |
| placed cells, both levels | about 112,000 | about 187,000 (4 x 29,217 placed in the bank, 70,078 at the top after the tree, tap cells included) | r13, r16 |
| channels between banks | at most 10 um | 7.78 to 8.21 um | r07 |
| SLVT share of cells | at most 32% | bank 18.9%, top 8.0% after the tree | r09, r10 |
| scan chains | 8 per level, within 2% | bank 523 to 524 flops (0.19%), top 1,333 to 1,335 own flops (0.15%) | r13, r15 |
| bank timing, SS and FF, every mode | 0 ps | setup +0.09 ps, hold +6.2 ps | r13 |
| bank registers' clock at SS after the tree | as the limits give (clocks check) | 296 to 345 ps after balancing, clocks check passes | r13 |
| bank IR drop | at most 0.7% | 0.69% | r13 |
| DRC, LVS, routing of the bank | no violation | none; `SIGNOFF PASS` | r13 |
| top placed WNS, func, SS | about -47 ps or better | -164.0 ps before and -0.3 ps after the placement repair (ideal clocks) | r16 |
| top setup after the tree, func, SS | 0 ps | -35.2 ps (95 endpoints, flow's estimate) | r16 |
| top global routing overflow | 0 | 1,872 after 20 iterations (tags on the north edge) | r17 |
| top routing, IR drop, DRC, LVS, timing | as the limits give | not run (global routing overflowed, setup after the tree short) | r16 |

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
