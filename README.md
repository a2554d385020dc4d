# Alpamayo-VMU

Alpamayo-VMU is the vector memory unit of an in-order vector processor. It takes
decoded unit-stride, strided and indexed vector loads and stores from the
sequencer, serves them from a 16 KB virtually tagged line buffer (64-byte lines,
4 ways over 64 sets, sliced 16 bytes per bank across four bank partitions), and
goes to the memory fabric over a 256-bit AXI4 port on a miss or a store. Stores
write through. It is built in ASAP7 at 1.066 GHz with 25 SRAM macros, scan, an
IEEE 1149.1 TAP and a March C- memory BIST, as one top level (`vmu`) with four
identical hardened bank partitions (`vmu_bank`) on a 397.44 x 198.72 um die.

![The top after routing and its ECO passes, run r36](runs/pictures/r36_top_routed.png)

## Status

The design is not signed off, and release 1.0 has not been made.

- **Bank: signed off.** Its whole sign-off run ends `SIGNOFF PASS` on r13's
  databases (run again on this tree at `c231afb`), and on r38, the bank as the
  current flow builds it (r37's bank with the two repairs of `574f3ad`: the tree
  buffers' supplies connected and setup repaired by threshold swaps).
- **Top: not signed off.** The best database is r36 (`e775468`, built on r13's
  bank). Its whole sign-off run on `8640c9a` with `--record` ends `SIGNOFF OPEN`:
  26 checks pass (IR, clocks, LVS, routing and levels among them), and all that
  fails is on the rows of `signoff/pending`: slack, electrical and the DRC tool
  row. The run renewed `runs/signoff.csv`, which still held r34's figures.
- **`make signoff` from a clean checkout** was run once (r37, on `c231afb`) and
  stopped in the top's detailed routing: the bank it built failed sign-off on
  the two causes that r38 repairs, and the top's tree came out about 170 ps
  later than r36's, with -217.4 ps of setup at global routing. A clean build does
  not yet give the figures below, so there is no release.

Figures below come from r36's whole sign-off run and its own checks, and from the
bank's runs r13 and r38, unless a row says otherwise. The history is in
`runs/history.rst` and the run records beside it; `runs/README.rst` has the
table of runs.

### Open items

The first five are sign-off items, each with its row in `signoff/pending`; the
rest are the project's own targets and known limits.

| item | best figure | cause, and what was tried |
|---|---|---|
| top setup, SS | -88.0 ps on 274 of 22,414 endpoints, 5.57 ns in all (r36) | 122 of them start at the four `head_local` registers, which the ECO stage's clock slew step put behind copies of their leaf drivers at the far group's centre; the tree net feeding a copy was routed again longer (282.9 ps of slew at `eco_clksib_6`'s input), and they launch 60 to 70 ps after the median. 89 start at `read_pointer` in the receive units, whose select net fans out to 101 loads across the lane outputs (170 ps through the first gate at the end of its wire). Before the ECO stage: -75.9 ps. Tried: sizing in both ECO passes, RTL registered selects (`3be73e0`), chains by clock branch, hold repair at global routing. The copy beside its driver instead (`VMU_ECO_CLOCK_SIBLING_AT_DRIVER`, run r39) left 16 pins over the step's bar after the first pass and ended at -88.4 ps with -37.0 ps of hold in the flow's report, so it stays off; next, the far registers' slew fixed in the tree before routing |
| top hold, FF | -3.0 ps on one input port, `axi_wready` into `ring_count[0]` (r36); SS passes | a minimum input delay of 0 against the mean clock arrival; r34's miss was at SS on `lane3_st_data[80]`. The ECO stage's port margin (off) freed nets that were routed again longer in r35 |
| top output setup, SS | -3.9 ps on 7 of 966 outputs (`axi_wdata`), -4.3 ps on 8 in tap (r36) | not looked into; r34 passed it |
| top data slew | 6 pins over 320 ps at SS, 3 at TT, 38 at FF, worst 0.370 ns (r36) | long nets left after the ECO stage's design repair; a size-up of their drivers is in the code and off (r35's try) |
| top DRC | 525 `M4.W.3` markers on the kit macros' pins inside the bank (r36) | a `tool:` row: the deck leaves the macros inside the bank's GDS empty; tried again with signoff 1.6d, same markers. `scripts/checks/nested_pins.py` stands in and passes 525 of 525 |
| own targets | registers at the banks' pins 59.2 ps from the banks' port registers at SS against 47 ps; the bank's slow view 48.3 ps from its tree (r36 with r13's bank) | the banks' pins are fed by balance buffers against the top's median register, and the bank's tree spreads 98 ps at SS |
| own flat timing | setup -89.4 ps at SS, hold -1.3 ps at FF in every mode (r36) | the top's setup and port hold above |
| the tree's balance | r36's registers 100 to 150 ps later than r33's; r37's another 170 ps later | the tree builder balances gated branches against the registers' trunk with delay buffers at the root (81 in r35, 106 in r37); it also makes the top's result depend on small changes ahead of the tree, as r37 showed |
| store stream | 9.31 bytes per cycle against the fabric's 32 | a known limit of the write path (Integration notes, Store throughput) |

The mutant proofs rest on three rules of the units' surroundings: the reset
rule is proved in functional mode; the two broadcast rules are checked in every
bench run (`make formal-rules`) and asserted in the Murphi models, not proved on
the miss queue's RTL.

## Targets and measured results

| target | bar | measured | from |
|---|---|---|---|
| hit throughput, unit-stride loads | at least 64 bytes per cycle | 64 | bench, r36 whole run |
| hit elements per cycle, no bank conflicts | at least 4 | 4 | bench, r36 whole run |
| load hit latency, command to lane | at most 10 cycles | 10 | bench, r36 whole run |
| miss with a TLB hit, command to AR | at most 11 cycles | 10 | bench, r36 whole run |
| store stream | (fabric 32 bytes per cycle) | 9.31 bytes per cycle | bench, r36 whole run |
| March C- from the TAP, every macro reported | under 5,000 cycles | 3,604 (bench), 3,658 on r36's final netlist | bench; own netlist BIST on r36 |
| bench runs passing | every run | 17 of 17, and 24 of 24 gate-level runs | r36 whole run |
| coverage of lines and branches | 90% | top 99.6% and 99.2%, bank 98.7% and 97.1% | r36 whole run, bank r38 |
| mutants | every one caught or shown equivalent | top 100% and 95% of the control mutants, bank 100% and 90%; the three survivors proved equivalent, each under one stated rule (`make formal`) | r36 whole run, bank r38; proofs on `e952757` |
| cells per bank after synthesis | about 24,000 | 23,316 (21,062 without buffers and ties) | r38 |
| top cells after synthesis, buffers and ties aside | at most 48,000 | 47,680 | r36 whole run |
| placed cells, both levels | about 194,000, within 10% (the requirement's estimate: about 112,000) | 183,366 | own targets, r36 with r13's bank |
| die | 2:1, at most 80,000 um2 | 397.44 x 198.72 um, 78,979 um2 | goals, r36 whole run |
| channels between banks | at most 10 um | 8.208 um | own targets, r36 |
| bank starting utilization | 56% | 56.4% | own targets, r36 |
| SLVT share of cells | at most 32% | bank 16.6%, top 7.9%, both 13.4% | own targets, r36 with r13's bank |
| scan chains | 8 per level, within 2% | bank 0.19%, top 0.08% apart | own targets, r36 |
| lockup latches where a chain changes clock tree | every such place | none missing at either level | own targets, r36 |
| bank timing, SS and FF, every mode | 0 ps | setup +8.2 ps, hold +6.8 ps (r13: +0.09 ps, +6.2 ps) | r38 whole run |
| bank IR drop | at most 0.7% | 0.688% | r38 whole run (r13: 0.69%) |
| bank DRC, LVS, routing | no violation | none; `SIGNOFF PASS` | r38; r13 run on `c231afb` |
| top global routing overflow | 0 | 0 | r36 |
| top detailed routing | no violation | 0 in 45.7 min on 12 threads; both ECO routes 0 without a restart | r36 |
| top setup, SS | 0 ps | -88.0 ps, 274 of 22,414 endpoints, 5.57 ns in all | r36 whole run |
| top hold, every mode and corner | 0 ps | -3.0 ps at FF on one input port; SS passes | r36 whole run |
| top output setup | 0 ps | -3.9 ps on 7 `axi_wdata` outputs (-4.3 ps on 8 in tap) | r36 whole run |
| top clock pin slew at TT | at most 60 ps | within the limit on every pin (43.0 ps, sign-off's clock slew figure) | r36 whole run |
| top data slew | at most 320 ps | 6 pins over at SS, 38 at FF, up to 370 ps | r36 whole run |
| top IR drop | at most 1.7% | 1.50% (9.47 mV) | r36 whole run |
| IR drop of both levels | at most 2.4% | 2.19% | own targets, r36 with r13's bank |
| top DRC, LVS, routing | no violation | DRC: 525 markers on the kit macros' pins inside the bank (tool row, own stand-in passes); LVS and routing pass | r36 whole run |
| registers on the banks' pins against the banks' port registers | at most 47 ps apart | 59.2 ps at SS, 45.6 ps at FF | own targets, r36 with r13's bank |
| flat timing across the levels | 0 ps | setup -89.4 ps at SS, hold -1.3 ps at FF in every mode | own flat timing, r36 |
| scan shift through every chain of the final netlists | passes | bank 548 shifts, top 3,380 | own netlist checks, r36 |

## Using the repository

| command | what it does |
|---|---|
| `.ci/run` | the CI test command: `make -j2 ci` |
| `make ci` | locked limits (`signoff lock`); design, testbench, coverage and mutants of both levels (`signoff run --only`); the mutant proofs (`make formal`); the unit benches of bank, memory side, front and peripherals; the four-state reset run; the bank from synthesis through global placement with its floorplan, supply and constraint checks (`flow/ci_place.sh`); and `signoff run --early` on the placed bank and on the top's netlist |
| `make signoff` | both levels from a clean checkout to GDS with their ECO stages, the whole sign-off run of each, and the project's own checks (netlist scan, reset and BIST runs, scan structure, flat timing, targets, the DRC stand-in); the bank's sign-off goes beside the top's flow and the netlist checks beside the top's sign-off, each step's times go to `build/signoff/status/times`, and it fails at the end if any step failed. r37 ran it with `NUM_CORES=14 SIGNOFF_BANK_CORES=2 SIGNOFF_TOP_CORES=12`: 42 min for the bank's flow, 28 min for its sign-off, about 33 min for the top to its tree and 31 min for its global routing before it was stopped |
| `make own-checks`, `own-checks-netlist`, `own-checks-layout` | the own checks on `make signoff`'s final databases: those of the netlists, and those that read the layout and the sign-off reports |
| `make formal` | the equivalence proofs of the three mutants that the draws leave (SymbiYosys with z3, about 40 s) |
| `make formal-rules` | the top-level bench with the rules that those proofs assume checked inside the RTL, all twelve runs (outside CI, about 2 min) |
| `make model` | the two Murphi protocol models (outside CI; needs the Debian package rumur) |
| `make bank-place`, `bank-cts`, `bank-grt`, `bank-route`, `bank-finish`, `bank-eco`, `bank-abstract` | the bank's flow by stage, its ECO stage and its views for the top |
| `make top-place`, `top-cts`, `top-grt`, `top-route`, `top-finish`, `top-eco` | the top's flow by stage |
| `make views` | the hand-off views of both levels (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, the SDC of each mode) into `build/views/`, from `make signoff`'s final databases |
| `make ir-offsets` | the top's IR check with the bump array as drawn and shifted by half a pitch in x and in y, an analysis |
| `make netlist-scan`, `netlist-xcheck`, `netlist-bist`, `netlist-cases` | the netlist checks, and their bad inputs |
| `make test-description` | the scan and BIST description of both levels from their final netlists, in `build/test-description/` |
| `scripts/congestion_map.py` | an overflow map from a global routing congestion report |

The tools the project needs are the installed `signoff` command, which is the
project's sign-off; OpenROAD-flow-scripts with OpenROAD, OpenSTA and Yosys (with
`read_slang`); SymbiYosys with z3; KLayout; Verilator; Icarus Verilog; ImageMagick for the pictures;
and rumur for the protocol models. `build/` holds every result and starts empty.

## Documents

The specification is in `doc/`: `spec.rst` (the design, floorplan, clocking and
budgets), `interface.rst` (every port and register), `partition.rst` (the bank
edge), `ordering.rst` (ordering rules and the protocol models), `verification.rst`
(the test plan), `test.rst` (scan and BIST for the integrator), `design_review.rst`
and `integration.rst`. Run records are in
`runs/`, with the table of runs in `runs/README.rst` and the status up to run
r33 in `runs/history.rst`.
