# Alpamayo-VMU

Alpamayo-VMU is the vector memory unit of an in-order vector processor. It takes
decoded unit-stride, strided and indexed vector loads and stores from the
sequencer, serves them from a 16 KB virtually tagged line buffer (64-byte lines,
4 ways over 64 sets, sliced 16 bytes per bank across four bank partitions), and
goes to the memory fabric over a 256-bit AXI4 port on a miss or a store. Stores
write through. It is built in ASAP7 at 1.066 GHz with 25 SRAM macros, scan, an
IEEE 1149.1 TAP and a March C- memory BIST, as one top level (`vmu`) with four
identical hardened bank partitions (`vmu_bank`).

![The bank after routing, run r09](runs/pictures/r09_bank_routed.png)

## Status

The layout figures below come from the flow of commit `bae77fc` on the RTL of
commit `94e9983` (runs r09 and r10, the bank's ECO stage from commit `cac24ed`),
and the bench figures from commit `94e9983`.
The run records in `runs/` name the commit of each run.

The bank (`vmu_bank`) has been taken through the designed clock tree, routing,
an ECO stage and GDS, and its whole sign-off run ends `SIGNOFF OPEN`: every
check passes but setup at SS, where three clock-gate enables driven from the
`ld_ready` input miss by up to 77.9 ps and two more paths by under 1 ps, all
listed in `signoff/pending` (run r09). The top
(`vmu`) was placed and its tree built, but global routing did not converge and
its timing misses by 445 ps after placement, so it was not routed in detail
(run r10). RTL freeze is not declared, because the top's timing needs RTL
changes.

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
  synthesized netlists of both levels and the final netlist of the bank from
  random and all-ones starts. Coverage is 99.7% of lines and 99.2% of branches at
  the top and 98.7% and 97.1% in the bank, checked in CI against 90%. The top's
  mutant draw catches 30 of 30 and 18 of 20 in control logic, the bank's 29 of 30
  and 16 of 20.
- Constraints by level and mode, with every exception's reason.
- The designed clock trees (clock wires on M5 and above, the SRAMs on the
  register tree, the banks fed from the clock port at the top), the ECO stage,
  and the bank's own power grid, which meets its IR drop limit (0.69% of 0.7%).
- The project's own checks: scan shift through every chain and the four-state
  reset run on the final netlists (`tests/netlist/`), flat timing across the
  hierarchy (`scripts/checks/flat_sta.sh`) and the targets that the sign-off
  tool does not measure (`scripts/checks/targets.sh`), each seen to fail on the
  bad inputs in `tests/cases/`. On the bank's final netlist the scan shift passes
  (8 chains of 523 to 524 flops, every scan flop on one chain).
- The cases of the second review of the plan (S1 to S5 in `doc/design_review.rst`).

Open:

- The top's timing. After placement it misses by 445 ps at SS (717 endpoints):
  bank 3's outputs run across the die into some 20 gates of the miss queue, the
  fill scheduler and the write path, and the AGU and the miss queue have long
  paths of their own. These need RTL changes.
- The top's clock tree. The tree builder leaves 460 to 673 ps between the top's
  registers, and 8,200 hold misses down to -199 ps, so no repair was run on it.
- The top's routing. Global routing overflowed (24,446 after 10 iterations,
  mostly horizontal over the banks, whose views block M1 to M6, and in the north
  strip over banks 1 and 2). Detailed routing, GDS, the ECO stage and the
  whole sign-off run of the top, flat timing, the top's netlist checks and the
  hand-off views are not run.
- The bank's three clock gates whose enables come from `ld_ready` (r09, listed in
  `signoff/pending`). A gate on an enable straight from a port cannot meet the
  bank edge's budget, so the enable needs a register or its registers no gate.
- Size. The top is 50,048 cells after synthesis (buffers and ties aside) against
  its bar of 48,000, and 60,496 after placement. With 29,340 cells a bank, both
  levels hold about 178,000 placed cells against the plan's 112,000.
- Two mutants of the top-level draw survive with a written reason each
  (`runs/r07_top_placement.rst`), and five of the bank's.
- Stores reach 16 bytes per cycle at the fabric, and the bench prints no
  store-stream figure.
- The limits give `reg_clk` and the `reg_` port budgets in shift and tap mode,
  where the plan runs the register port on `clk` through the test clock mux
  (test_mode is 1 in both). The top's whole sign-off run, which would judge it,
  has not been made.

## Targets and measured results

| target | bar | measured | from |
|---|---|---|---|
| hit throughput, unit-stride loads | at least 64 bytes per cycle | 64 | bench, run workload |
| hit elements per cycle, no bank conflicts | at least 4 | 4 | bench, run workload |
| load hit latency, command to lane | at most 10 cycles | 10 | bench, run workload |
| miss with a TLB hit, command to AR | at most 11 cycles | 10 | bench, run workload |
| March C- from the TAP, every macro reported | under 5,000 cycles | 3,604 | bench, run bist |
| bench runs passing | 12 of 12 | 12 of 12, and on the synthesized netlists | bench, gatesim |
| coverage of lines and branches | 90% | top 99.7% and 99.2%, bank 98.7% and 97.1% | coverage |
| cells per bank after synthesis | about 24,000 | 23,477 at `REQ_DEPTH` 9 | r09 |
| bank starting utilization | 56% | 56.3% | r02 |
| top cells after synthesis | at most 48,000 | 50,048 (over) | r10 |
| placed cells, both levels | about 112,000 | about 178,000 (4 x 29,340 + 60,496) | r09, r10 |
| channels between banks | at most 10 um | 7.78 to 8.21 um | r07 |
| SLVT share of cells | at most 32% | bank 18.9%, top 8.0% after the tree | r09, r10 |
| scan chains | 8 per level, within 2% | bank 523 to 524 flops (0.19%), top 1,302 to 1,303 own flops | r09, r10 |
| bank timing, SS and FF, every mode | 0 ps | setup -77.9 ps (5 endpoints), hold +5.4 ps | r09 |
| bank clock skew, port skew, latency at SS | as the limits give | 71, 44, 292 ps | r09 |
| bank IR drop | at most 0.7% | 0.69% | r09 |
| top placed WNS, func, SS | about -47 ps or better | -444.9 ps | r10 |
| DRC, LVS, routing of the bank | no violation | none | r09 |
| top routing, IR drop, DRC, LVS, timing | as the limits give | not run (global routing overflowed) | r10 |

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
