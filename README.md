# Alpamayo-VMU

Alpamayo-VMU is the vector memory unit of an in-order vector processor. It takes
decoded unit-stride, strided and indexed vector loads and stores from the
sequencer, serves them from a 16 KB virtually tagged line buffer (64-byte lines,
4 ways over 64 sets, sliced 16 bytes per bank across four bank partitions), and
goes to the memory fabric over a 256-bit AXI4 port on a miss or a store. Stores
write through. It is built in ASAP7 at 1.066 GHz with 25 SRAM macros, scan, an
IEEE 1149.1 TAP and a March C- memory BIST, as one top level (`vmu`) with four
identical hardened bank partitions (`vmu_bank`) on a 397.44 x 198.72 um die.

![The top after routing and its ECO passes, run r40](runs/pictures/r40_top_routed.png)

## Status

The design is not signed off, and release 1.0 has not been made.

- **Bank: signed off.** Its whole sign-off run ends `SIGNOFF PASS` on r38, the
  bank as the current flow builds it (r37's bank with the two repairs of
  `574f3ad`), run again on `6533a2b` with `--record` (27 checks; setup +8.2 ps,
  hold +6.8 ps, IR 0.688%), and on r13's databases (on `c231afb`).
- **Top: not signed off.** The newest database is r40 (r37's placement with the
  tree of `fb783a0` and the clock slew step after global routing of `6533a2b`,
  on r38's bank). Its whole sign-off run on `6533a2b` with `--record` ends
  `SIGNOFF FAIL`: 25 checks pass (IR, LVS, routing, levels and goals among
  them); slack (setup -29.4 ps, against r36's -88.0 ps; hold passes), electrical
  and the DRC tool row are open on their rows; the clocks check failed on the
  chain-end lockup latches' clock feeds, and now has its row in
  `signoff/pending`, with a fix (`f738251`) that has been probed to global
  routing and not yet been through a whole run. r36 (`e775468`, on r13's bank) is the last top whose whole run ended
  `SIGNOFF OPEN` (setup -88.0 ps, hold -3.0 ps).
- **`make signoff` from a clean checkout** was run once (r37, on `c231afb`) and
  stopped in the top's detailed routing, with a tree 170 ps late (-217.4 ps at
  global routing). r40 found the cause (the chain-end lockup latches drew their
  clock gates away from their registers in the tree builder) and built the top
  that a clean build now makes, from r37's own placement, to a whole sign-off run.
  A clean `make signoff` on the current commit has not been run, so there is no
  release.

Figures below come from r40's whole sign-off run and its own checks on
`6533a2b`, and from the bank's run r38, unless a row says otherwise. The history is in
`runs/history.rst` and the run records beside it; `runs/README.rst` has the
table of runs.

### Open items

The first five are sign-off items, each with its row in `signoff/pending`; the
rest are the project's own checks and targets, and a known limit.

| item | best figure | cause, and what was tried |
|---|---|---|
| top setup, SS | -29.4 ps on 60 of 22,414 endpoints, 0.70 ns in all (r40) | worst `head_local[1]` to `next_group[1]` in the return unit. r36 had -88.0 ps on 274, behind the ECO stage's clock copies and the receive units' 101-load `read_pointer` net; r40's tree (chain-end latches off the gates' nets, `fb783a0`) and the clock slew step after global routing (`6533a2b`) took global routing's repair to -13.6 ps and the ECO stage's sizing to -31.0 ps on its view |
| top output setup, SS | -30.2 ps on 4 of 966 outputs, `scan_out[5]` (r40); r36: -3.9 ps on 7 `axi_wdata` | `scan_out[5]` comes from the chain-end latch `scan_lockup_5_out`, whose clock the ECO stage delayed (next row) |
| top clocks, port skew | chain-end lockup latches up to 96.4 ps after the port registers' mean at SS, 63.4 ps at TT (r40); r36 passed | their feeds' drivers stood 85 to 100 um away, and the ECO stage's clock slew step put a buffer behind four of them. Since `f738251` a feed reaches farther for an early enough tree net and puts a second buffer beside a far latch: on r37's placement (probe p7, record r40) the latches came within 25 ps of the mean after global routing's feed moves, with none over 50 ps of slew; not yet through a whole run |
| top data slew | 42 pins over 320 ps at SS, 23 at TT, 31 at FF, worst 0.349 ns (r40); r36: 6, 3 and 38, worst 0.370 ns | long nets left after the ECO stage's design repair; a size-up of their drivers is in the code and off (r35's try) |
| top DRC | 535 `M4.W.3` markers on the kit macros' pins inside the bank (r40) | a `tool:` row: the deck leaves the macros inside the bank's GDS empty; tried again with signoff 1.6d, same kind of markers. `scripts/checks/nested_pins.py` stands in and passes 535 of 535 |
| own scan structure | the mid-chain lockup latch `scan_lockup_0_0` is a `DLLx2` (r40); the plan has `DLLx1` | the tree stage's repair sized it up; since `f738251` that repair keeps latches from resizing, as the later stages do (p7: `DLLx1`) |
| own targets | the bank's slow view 47.1 ps from its tree against 47 (r40 with r38's bank); the registers at the banks' pins pass at 44.5 ps (r36: 59.2) | the bank's latest clock sink is its own chain-end latch `scan_lockup_4_out`, 9 ps after its latest register; its feed stands 36.5 um away, which `f738251` also takes (probe p8: the bank's latches within 19 ps of its mean after the tree; r38: 17 ps) |
| own flat timing | setup -92.0 ps at SS in func, bist and tap, hold -1.0 ps at FF (r40) | the worst path runs from `u_front.u_agu.store_amount_q[0]` into `u_bank3/in_wdata[93]`, which the top's run, timing the bank by its views, does not report among its misses; which view or extraction differs was not found |
| store stream | 9.31 bytes per cycle against the fabric's 32 | a known limit of the write path (Integration notes, Store throughput) |

The mutant proofs rest on three rules of the units' surroundings: the reset
rule is proved in functional mode; the two broadcast rules are checked in every
bench run (`make formal-rules`) and asserted in the Murphi models, not proved on
the miss queue's RTL.

## Targets and measured results

| target | bar | measured | from |
|---|---|---|---|
| hit throughput, unit-stride loads | at least 64 bytes per cycle | 64 | bench, r40 whole run |
| hit elements per cycle, no bank conflicts | at least 4 | 4 | bench, r40 whole run |
| load hit latency, command to lane | at most 10 cycles | 10 | bench, r40 whole run |
| miss with a TLB hit, command to AR | at most 11 cycles | 10 | bench, r40 whole run |
| store stream | (fabric 32 bytes per cycle) | 9.31 bytes per cycle, strobed bytes from the first W transfer to the last | bench, r40 whole run |
| March C- from the TAP, every macro reported | under 5,000 cycles | 3,604 (bench), 3,658 on r40's final netlist | bench; own netlist BIST on r40 |
| bench runs passing | every run | 17 of 17, and 24 of 24 gate-level runs | r40 whole run |
| coverage of lines and branches | 90% | top 99.6% and 99.2%, bank 98.7% and 97.1% | r40 whole run, bank r38 |
| mutants | every one caught or shown equivalent | top 100% and 95% of the control mutants, bank 100% and 90%; the three survivors proved equivalent, each under one stated rule (`make formal`) | r40 whole run, bank r38; proofs on `e952757` |
| cells per bank after synthesis | about 24,000 | 23,316 (21,062 without buffers and ties) | r38 |
| top cells after synthesis, buffers and ties aside | at most 48,000 | 47,680 | r40 whole run |
| placed cells, both levels | about 194,000, within 10% (the requirement's estimate: about 112,000) | 180,336 | own targets, r40 with r38's bank |
| die | 2:1, at most 80,000 um2 | 397.44 x 198.72 um, 78,979 um2 | goals, r40 whole run |
| channels between banks | at most 10 um | 8.208 um | own targets, r40 |
| bank starting utilization | 56% | 56.4% | own targets, r40 |
| SLVT share of cells | at most 32% | bank 16.6%, top 8.1%, both 13.6% | own targets, r40 with r38's bank |
| scan chains | 8 per level, within 2% | bank 0.19%, top 0.08% apart | own targets, r40 |
| lockup latches where a chain changes clock tree | every such place | bank: none missing; top: one not counted, `scan_lockup_0_0`, which the tree stage sized up to `DLLx2` | own targets, r40 |
| bank timing, SS and FF, every mode | 0 ps | setup +8.2 ps, hold +6.8 ps (r13: +0.09 ps, +6.2 ps) | r38 whole run |
| bank IR drop | at most 0.7% | 0.688% | r38 whole run (r13: 0.69%) |
| bank DRC, LVS, routing | no violation | none; `SIGNOFF PASS` | r38, run again on `6533a2b` |
| top global routing overflow | 0 | 0 | r40 |
| top detailed routing | no violation | 0 in 36.1 min on 12 threads; both ECO routes 0 without a restart | r40 |
| top setup, SS | 0 ps | -29.4 ps, 60 of 22,414 endpoints, 0.70 ns in all (r36: -88.0 ps, 274) | r40 whole run |
| top hold, every mode and corner | 0 ps | passes, +5.0 ps at FF (r36: -3.0 ps) | r40 whole run |
| top output setup | 0 ps | -30.2 ps on 4, `scan_out[5]` (r36: -3.9 ps on 7) | r40 whole run |
| top clock port skew | at most 46.9 ps | 96.4 ps at SS, the chain-end lockup latches (r36 passed) | r40 whole run |
| top clock pin slew at TT | at most 60 ps | within the limit on every pin (44.3 ps, sign-off's clock slew figure) | r40 whole run |
| top data slew | at most 320 ps | 42 pins over at SS, 31 at FF, up to 349 ps | r40 whole run |
| top IR drop | at most 1.7% | 1.50% (9.48 mV) | r40 whole run |
| IR drop of both levels | at most 2.4% | 2.19% | own targets, r40 with r38's bank |
| top DRC, LVS, routing | no violation | DRC: 535 markers on the kit macros' pins inside the bank (tool row, own stand-in passes); LVS and routing pass | r40 whole run |
| registers on the banks' pins against the banks' port registers | at most 47 ps apart | 44.5 ps at SS, 34.1 ps at FF | own targets, r40 with r38's bank |
| flat timing across the levels | 0 ps | setup -92.0 ps at SS in func, bist and tap, hold -1.0 ps at FF | own flat timing, r40 |
| scan shift through every chain of the final netlists | passes | bank 548 shifts, top 3,380 | own netlist checks, r40 |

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
