# Alpamayo-VMU

Alpamayo-VMU is the vector memory unit of an in-order vector processor. It takes
decoded unit-stride, strided and indexed vector loads and stores from the
sequencer, serves them from a 16 KB virtually tagged line buffer (64-byte lines,
4 ways over 64 sets, sliced 16 bytes per bank across four bank partitions), and
goes to the memory fabric over a 256-bit AXI4 port on a miss or a store. Stores
write through. It is built in ASAP7 at 1.066 GHz with 25 SRAM macros, scan, an
IEEE 1149.1 TAP and a March C- memory BIST, as one top level (`vmu`) with four
identical hardened bank partitions (`vmu_bank`).

![Top level after placement, placement density over the cells (run r07)](runs/pictures/r07_top_placed.png)

## Status

The figures below come from commit `86d5073`; the run records name the commit
of each run.

Both levels are built at full size through placement and meet their placed
timing target at SS: the bank with WNS -5.9 ps (run r02) and the top with -34.2
ps after a setup repair at the end of placement (run r07). Nothing has been routed
at the top.

Closed:

- The specification, interface, partition contract, ordering rules, test plan,
  design review table and integration notes in `doc/`.
- Two Murphi models (messages between the units, and the bank pipeline cycle by
  cycle), whose findings are in the specification and whose counterexamples are
  bench cases. `make model` passes (20.6 million and 13.8 million states, 88 s
  and 121 s), and each broken variant in `tests/cases/murphi/` fails.
- The whole RTL at full size, `REQ_DEPTH` 9, with all 25 macros behind wrappers
  with BIST muxes and comparators, and simulation models of the three macro types.
- The self-checking top-level testbench with its reference model: twelve runs,
  all passing on both levels' configurations, a four-state reset run in Icarus,
  and the unit benches of bank, memory side, front and peripherals. Both levels'
  mutant draws pass their bars in CI (the bank's catches 29 of 30).
- Constraints by level and mode, with every exception's reason. The early checks
  of both levels give SIGNOFF PARTIAL with sdc, constrained and exceptions passing.
- The flow of both levels through placement, with the project's synthesis,
  floorplan, macro, pin, power grid, scan swap and stitch, and placement repair
  scripts, and the CI checks of floorplan, supply and constraints, each seen to
  fail on a bad input in `tests/cases/`.
- The cases of the second review of the plan (S1 to S5 in `doc/design_review.rst`).

Open:

- Size. The top is 49,540 cells after synthesis, over its bar of 48,000, and
  55,750 after placement, so both levels together hold about 148,000 placed
  instances against the plan's 112,000. The front (24,898 cells) and the memory
  side (about 19,200) are far above the plan's estimates.
- Seven mutants of the top-level draw survive (in the miss queue, alias check,
  write path, bank queue and command queue; `runs/r07_top_placement.rst` lists
  them). Each needs a directed case or the reason it cannot be seen.
- Stores reach 16 bytes per cycle at the fabric, one slice per W beat, and the
  bench prints no store-stream figure.
- The designed clock trees, routing, GDS, the hand-off views, coverage, the
  netlist simulations and the whole sign-off run. Run r05 shows the bank with the
  stock tree only (213 ps of skew).
- `reg_clk` is defined in shift and tap mode by the limits, while the register
  port runs on `clk` there through the test clock mux. The early checks pass;
  the whole run's clock checks have not been run.

## Targets and measured results

Bench figures are from commit `86d5073`, whose CI run passed in 14.5 minutes. "bench" is
`signoff run --only lock,design,bench` on the top, whose figures both levels share.

| target | bar | measured | from |
|---|---|---|---|
| hit throughput, unit-stride loads | at least 64 bytes per cycle | 64 | bench, run workload |
| hit elements per cycle, no bank conflicts | at least 4 | 4 | bench, run workload |
| load hit latency, command to lane | at most 10 cycles | 10 | bench, run workload |
| miss with a TLB hit, command to AR | at most 11 cycles | 10 | bench, run workload |
| March C- from the TAP, every macro reported | under 5,000 cycles | 3,603 | bench, run bist |
| bench runs passing | 12 of 12 | 12 of 12 | bench |
| cells per bank after synthesis | about 24,000 | 23,482 at `REQ_DEPTH` 9 | r01 |
| bank starting utilization | 56% | 56.3% | r02 |
| top cells after synthesis | at most 48,000 | 49,540 (over) | r07 |
| placed instances, both levels | about 112,000 | about 148,000 (4 x 23,071 + 55,750) | r02, r07 |
| channels between banks | at most 10 um | 7.78 to 8.21 um | r07 |
| SLVT share of cells | at most 32% | bank 23.0%, top 9.8% | r02, r07 |
| scan chains | 8 per level, within 2% | bank 523 to 524 flops, top 1,303 to 1,305 own flops | r02, r07 |
| placed WNS, func, SS, with scan, gates, 5% OCV, 28 ps | about -47 ps or better | bank -5.9 ps, top -34.2 ps | r02, r07 |
| mutants caught | 26 of 30 and 14 of 20 | both levels pass (bank 29 of 30) | CI |
| timing in every mode at SS and FF, IR drop, DRC, LVS | as the limits give | not run | |

## Using the repository

| command | what it does |
|---|---|
| `.ci/run` | the CI test command: `make -j2 ci` |
| `make ci` | locked limits (`signoff lock`); design, testbench and mutants of both levels (`signoff run --only lock,design,bench` and `--only mutants`); the unit benches of bank, memory side, front and peripherals; the four-state reset run; the bank from synthesis through global placement with its floorplan, supply and constraint checks (`flow/ci_place.sh`); and `signoff run --early` on the placed bank and on the top's netlist |
| `make model` | the two Murphi protocol models (outside CI; needs the Debian package rumur) |
| `make bank-place`, `make bank-abstract`, `make top-place` | the flow of each level through placement, and the bank's views for the top |
| `make bank-cts`, `make bank-grt` | the bank's clock tree and global route (stock settings, not yet the project's own) |

The tools the project needs are the installed `signoff` command, which is the
project's sign-off; OpenROAD-flow-scripts with OpenROAD and Yosys (with
`read_slang`); Verilator; Icarus Verilog; and rumur for the protocol models.
`build/` holds every result and starts empty.

## Documents

The specification is in `doc/`: `spec.rst` (the design, floorplan, clocking and
budgets), `interface.rst` (every port and register), `partition.rst` (the bank
edge), `ordering.rst` (ordering rules and the protocol models), `verification.rst`
(the test plan), `design_review.rst` and `integration.rst`. Run records are in
`runs/`, with the table of runs in `runs/README.rst`.
