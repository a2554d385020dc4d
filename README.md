# Alpamayo-VMU

Alpamayo-VMU is the vector memory unit of an in-order vector processor. It takes
decoded unit-stride, strided and indexed vector loads and stores from the
sequencer, serves them from a 16 KB virtually tagged line buffer (64-byte lines,
4 ways over 64 sets, sliced 16 bytes per bank across four bank partitions), and
goes to the memory fabric over a 256-bit AXI4 port on a miss or a store. Stores
write through. It is built in ASAP7 at 1.066 GHz with 25 SRAM macros, scan, an
IEEE 1149.1 TAP and a March C- memory BIST, as one top level (`vmu`) with four
identical hardened bank partitions (`vmu_bank`) on a 397.44 x 198.72 um die.

![The top after routing and its three ECO passes, run r43](runs/pictures/r43_top_routed.png)

## Status

The design is not signed off, and release 1.0 has not been made.

- **RTL.** Frozen at `8462822`, which stores the TAP's MBIST_START bit and its
  instruction on the falling `tck` edge in their update states and has the TAP
  fetch the BIST controller's status word whole, through a request and
  acknowledge handshake. The bench's `bist` run checks both (the start at two
  `tck` periods and with `tck` stopped low; MBIST_STATUS captured at 116
  offsets of `rst_n` around Capture-DR). Bench, coverage, mutants, the mutant
  proofs, the unit benches and the four-state reset run pass on `d6d0db6`.
- **Bank: signed off.** Runs r41 and r42 each built the bank from a clean clone.
  r42's bank, built on `7d908b3` (the RTL of `8462822`), ends its whole
  sign-off run with `--record` in `SIGNOFF PASS` (27 checks; setup +6.0 ps,
  hold +7.3 ps, IR 0.69%), the same figures as r41's.
- **Top: not signed off.** Run r43 is the last layout of the top that
  finished: the flow at `68f0652` rebuilt it from an empty build folder on the
  RTL of `8462822`, through detailed routing (0 violations) and the ECO stage's
  three passes (`make top-eco`; the third moves the late registers of split
  clock gates onto the copy beside them, feeds failing gate enables from their
  logic, and repairs hold on its own extraction after its route; Specification,
  Clock trees). Its whole sign-off run on `bc7ffa3` ends in `SIGNOFF FAIL`
  (record r43). Hold is met in every mode at every corner (+3.5 ps at FF, no
  pending row), and setup misses by -5.7 ps on 6 endpoints at SS (r40:
  -29.4 ps, r42: -185.1 ps); slew is over on 8 pins. Routing, DRC and LVS
  fail: the hold rounds extracted the routed database in the session that then
  wrote it, and the extraction drops the router's patches, so sign-off finds
  31,693 M2 minimum-area and 31,821 V1 enclosure markers in it, and 3 short
  wire ends on M2 that the GDS does not show. That layout is not usable. On
  its final netlists the BIST run from the TAP, the four-state reset run, the
  scan runs and the scan structure check pass; the own flat timing fails
  (setup -76.8 ps at SS).
- **Top: the new layout, r44.** The hold rounds now extract in a session of
  their own and read back only the SPEF (`731cf97`); on the new routed bank the
  patch probe keeps all 46,137 patches, where the extraction in the session
  left none (record r44). r43's build folder was lost with its machine, so
  r44 starts both levels from an empty build folder on the RTL of `8462822`:
  the bank was rebuilt through its ECO stage and views (1 h 48 min on 14
  threads), and its whole sign-off run ends in `SIGNOFF PASS` with r42's
  figures; the top was placed, clocked and routed with 0 violations, with
  r43's figures before the ECO stage (setup -128.1 ps, TNS -22,226 ps), and
  was stopped in its first ECO pass, in that pass's route. The new
  layout has no sign-off run yet; `make top-eco NUM_CORES=14` goes on from the
  build folder that it left, after `scripts/flow/stamp_sources.py` in a new
  checkout.
- **`make signoff` from a clean checkout:** r41 ran it on `23d337f` and was
  stopped in the top's detailed routing; r42 ran its steps one by one (record
  r42). There is no release.

Figures below come from r42's whole sign-off run on `1420554` (the layout of
`2cd5613`) and its own checks for the top, and from r41's whole run for the
bank (r42's gave the same figures), unless a row names r43 (whole sign-off run
on `bc7ffa3`, own netlist checks on the same layout). The history is
in `runs/history.rst` and the run records beside it; `runs/README.rst` has the
table of runs.

### Open items

The first five are sign-off items: setup, slew and the DRC rule of the kit's
macros have their rows in `signoff/pending`; routing, DRC and LVS of r43's
layout have none and fail its sign-off run; hold has none and passes. The rest are the project's own checks and targets, and
a known limit.

| item | best figure | cause, and what was tried |
|---|---|---|
| top setup, SS | -5.7 ps on 6 of 22,520 endpoints in func, bist and tap, 10.4 ps in all (r43); r40: -29.4 ps on 60; r42: -185.1 ps on 234 | r42's worst paths, from the return unit's registers to the split gate `_87893__split3`, are mended by the third ECO pass (record r43). The worst path now runs from `u_front.u_agu.store_amount_q[1]` to `u_bank3/req_wdata[50]`, through a placement buffer (`place12848`, BUFx3) that drives 36 fF over a long wire |
| top hold | met: +3.5 ps at FF on `u_front.u_return.head_bank[2][3]/SI`, +6.1 ps at TT, +5.6 ps at SS (r43) | the third pass repairs hold on its own extraction of the routed wires, read at each corner. `make hold-compare` sets its timing of every endpoint under 20 ps beside sign-off's: at FF none is 1 ps or more worse at sign-off, at SS 26 are, by up to 1.2 ps; the pass has no TT corner |
| top routing, DRC and LVS | routing: 31,693 `Min_Area` on M2, 2,371 on M3, corner spacing on M2 to M6; DRC: 31,821 `V1.M2.EN.2`, 3,322 `M3.S.6` and others; LVS: 3 wires of the database missing from the GDS (r43) | r43's hold rounds ran `extract_parasitics` on the routed database and then wrote it; the extraction drops the router's patches (sign-off's note). r42's layout, whose passes ran no such extraction, passed all three. Mended in `731cf97` (the extraction in a session of its own, `tests/cases/extract_patches/run.sh`), not yet on a finished layout; the 3 LVS wire ends, on wires that the extraction had rewritten, were not traced further (r43's database is gone) |
| top data slew | 8 pins over 320 ps at SS, worst 0.336 ns (r43; r42: 6 pins) | long nets left after the ECO stage's design repair; a size-up of their drivers is in the code and off (r35's try) |
| top DRC, kit macros | 525 `M4.W.3` markers on the kit macros' pins inside the bank (r43) | a `tool:` row: the deck leaves the macros inside the bank's GDS empty; tried again on r43's GDS, same markers. `scripts/checks/nested_pins.py` stands in; it was not run on r43 |
| own targets | the bank's slow view and the bank's tree differ by 47.7 ps at their latest sinks, against 47 ps (r42: the view 237.1 to 306.5 ps, the tree at its final stage 253.5 to 354.2 ps, latest sink `u_queue.entry_data[2][41]`); the registers at the banks' pins pass at 41.3 ps | not mended; the fast view is within 20.6 ps |
| own flat timing | setup -76.8 ps at SS in func, bist and tap, hold met (+3.5 ps at FF; r43) | against -5.7 ps at sign-off, which times the banks by their views; the paths were not read |
| BIST status handshake | no sign-off or bench check of the handshake at the pins beyond the captured words | the top draw's mutant 18 (the controller's synchronised request inverted) survives the top-level bench, since it only makes the TAP's copy fresher; the BIST unit bench checks the handshake cycle by cycle and catches it |
| store stream | 15.97 bytes per cycle with every line resident, every partner ready and B one cycle after W, against the fabric's 32 | a known limit of the write path, which takes one 16-byte drain per cycle; B latency and store misses lower the rate further (Integration notes, Store throughput) |

The mutant proofs rest on three rules of the units' surroundings: the reset
rule is proved in functional mode; the two broadcast rules are checked in every
bench run (`make formal-rules`) and asserted in the Murphi models, not proved on
the miss queue's RTL.

## Targets and measured results

| target | bar | measured | from |
|---|---|---|---|
| hit throughput, unit-stride loads | at least 64 bytes per cycle | 64 | bench, r41's bank run |
| hit elements per cycle, no bank conflicts | at least 4 | 4 | bench, r41's bank run |
| load hit latency, command to lane | at most 10 cycles | 10, for a first beat looked up in one cycle (Specification, Pipeline) | bench, r41's bank run |
| miss with a TLB hit, command to AR | at most 11 cycles | 10 | bench, r41's bank run |
| store stream | (fabric 32 bytes per cycle) | 15.97 bytes per cycle with every line resident, every partner ready and B one cycle after W, strobed bytes from the first W transfer to the last; under other conditions in Integration notes, Store throughput | store stream probe (`tests/cases/store_stream/run.sh`) on the RTL of `8462822` |
| March C- from the TAP, every macro reported | under 5,000 cycles | met in the bench (Integration notes, Test) and on r42's final netlists (Test, Memory BIST) | bench in r42's whole sign-off run; own netlist BIST on r42 |
| bench runs passing | every run | 17 of 17 on the RTL; gate-level runs: every one in r41's bank run, 24 of 24 in r42's top run | `d6d0db6`, r41 bank, r42 whole run |
| coverage of lines and branches | 90% | top 99.6% and 99.1%, bank 98.7% and 97.1% | top r42 whole run, bank r41 |
| mutants | every one caught or shown equivalent | top 96.7% (29 of 30, and 2 that the check proved equivalent) and 95% of the control mutants, bank 100% and 90%; survivors 100 (top), 94 and 102 (bank) proved equivalent, each under one stated rule (`make formal`); the top's survivor 18 is caught by the BIST unit bench, not by the top-level bench. In r42's whole run the check's own proof of mutant 29 (the reset of `u_bank1`'s data wrapper fail flag held inactive) wrote an empty log under its 20 s CPU limit, so that run counted 29 as a survivor (93.3%) | top in the clean-clone CI run on `f56bbab` and r42 whole run, bank r41; proofs in CI on `f56bbab` |
| cells per bank after synthesis | about 24,000 | 23,316 (21,062 without buffers and ties) | r41 |
| top cells after synthesis, buffers and ties aside | at most 48,000 | 47,916 | r42 whole run |
| placed cells, both levels | about 194,000, within 10% (the requirement's estimate: about 112,000) | 180,907 | own targets, r42 |
| die | 2:1, at most 80,000 um2 | 397.44 x 198.72 um, 78,979 um2 | goals, r42 whole run |
| channels between banks | at most 10 um | 8.208 um | own targets, r42 |
| bank starting utilization | 56% | 56.4% | own targets, r42 |
| SLVT share of cells | at most 32% | bank 16.5%, top 7.6%, both 13.3% | own targets, r42 |
| scan chains | 8 per level, within 2% | bank 0.19%, top 0.00% apart | own targets, r42 |
| lockup latches where a chain changes clock tree | every such place | none missing at either level; every lockup latch a `DLLx1` | own targets and scan structure, r42 |
| bank timing, SS and FF, every mode | 0 ps | setup +6.0 ps, hold +7.3 ps (r38: +8.2 ps, +6.8 ps) | r41 whole run |
| bank IR drop | at most 0.7% | 0.688% | r41 whole run |
| bank DRC, LVS, routing | no violation | none; `SIGNOFF PASS` | r41 whole run |
| top global routing overflow | 0 | 0 | r42 |
| top detailed routing | no violation | 0 after 7 iterations in 82.6 min on 14 threads; both ECO routes 0 | r42 |
| top setup, SS | 0 ps | -5.7 ps, 6 of 22,520 endpoints, 10.4 ps in all (r40: -29.4 ps, 60; r42: -185.1 ps) | r43 whole run |
| top hold, every mode and corner | 0 ps | +3.5 ps at FF (r42: -7.3 ps) | r43 whole run |
| top output setup | 0 ps | passes (r40: -30.2 ps on 4) | r42 whole run |
| top clock port skew | at most 46.9 ps | 36.9 ps at SS, `scan_lockup_3_out` (r40: 96.4 ps) | r42 whole run |
| top clock pin slew at TT | at most 60 ps | within the limit on every pin (44.2 ps, sign-off's clock slew figure) | r42 whole run |
| top data slew | at most 320 ps | 8 pins over at SS, up to 336 ps | r43 whole run |
| top IR drop | at most 1.7% | 1.50% (9.46 mV) | r42 whole run |
| IR drop of both levels | at most 2.4% | 2.19% | own targets, r42 |
| top DRC, LVS, routing | no violation | fail: the router's patches are missing (Open items; mended in `731cf97`, not yet on a finished layout); r42's layout passed LVS and routing, with 525 DRC markers on the kit macros' pins inside the bank | r43 whole run |
| registers on the banks' pins against the banks' port registers | at most 47 ps apart | 41.3 ps at SS, 25.5 ps at FF | own targets, r42 |
| flat timing across the levels | 0 ps | setup -76.8 ps at SS in func, bist and tap, hold met | own flat timing, r43 |
| scan shift through every chain of the final netlists | passes | bank 548 shifts, top 3,383 | own netlist checks, r42 |

## Using the repository

| command | what it does |
|---|---|
| `.ci/run` | the CI test command: `make -j2 ci` |
| `make ci` | locked limits (`signoff lock`); design, testbench, coverage and mutants of both levels (`signoff run --only`); the mutant proofs (`make formal`); the unit benches of bank, memory side, front and peripherals; the four-state reset run; the bank from synthesis through global placement with its floorplan, supply and constraint checks (`flow/ci_place.sh`); and `signoff run --early` on the placed bank and on the top's netlist |
| `make signoff` | both levels from a clean checkout to GDS with their ECO stages, the whole sign-off run of each, and the project's own checks (netlist scan, reset and BIST runs, scan structure, flat timing, targets, the DRC stand-in); the bank's sign-off goes beside the top's flow and the netlist checks beside the top's sign-off, each step's times go to `build/signoff/status/times`, and it fails at the end if any step failed. `SIGNOFF_RECORD=--record` has both sign-off runs record their figures in `runs/signoff.csv`. r41 ran it with `NUM_CORES=14 SIGNOFF_BANK_CORES=2 SIGNOFF_TOP_CORES=12`, with other work on the machine: 1 h 55 min for the bank's flow, 1 h 15 min for its sign-off, 39 min for the top to placement, 37 min for its tree, 43 min for its global routing, and 77 min of detailed routing before it was stopped |
| `make own-checks`, `own-checks-netlist`, `own-checks-layout` | the own checks on `make signoff`'s final databases: those of the netlists, and those that read the layout and the sign-off reports |
| `make formal` | the equivalence proofs of the three mutants that the draws leave (SymbiYosys with z3, about 40 s) |
| `make formal-rules` | the top-level bench with the rules that those proofs assume checked inside the RTL, all twelve runs (outside CI, about 2 min) |
| `make model` | the two Murphi protocol models (outside CI; needs the Debian package rumur) |
| `make bank-place`, `bank-cts`, `bank-grt`, `bank-route`, `bank-finish`, `bank-eco`, `bank-abstract` | the bank's flow by stage, its ECO stage and its views for the top |
| `make top-place`, `top-cts`, `top-grt`, `top-route`, `top-finish`, `top-eco` | the top's flow by stage |
| `make views` | the hand-off views of both levels (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, the SDC of each mode) into `build/views/`, from `make signoff`'s final databases |
| `make ir-offsets` | the top's IR check with the bump array as drawn and shifted by half a pitch in x and in y, an analysis |
| `make hold-compare` | after the top's whole sign-off run: the ECO stage's hold slack of every endpoint on its last extraction beside sign-off's, by mode and corner, into `build/signoff/hold_compare.txt` (a report for the run records) |
| `make netlist-scan`, `netlist-xcheck`, `netlist-bist`, `netlist-cases` | the netlist checks, and their bad inputs |
| `make test-description` | the scan and BIST description of both levels from their final netlists, in `build/test-description/` |
| `scripts/congestion_map.py` | an overflow map from a global routing congestion report |
| `scripts/flow/stamp_sources.py` | dates each tracked file by its last commit, so that `make` in a new checkout beside a kept `build/` redoes only the stages whose inputs were committed since they ran, or are changed and not committed |
| `tests/cases/extract_patches/run.sh ODB` | counts the router's patches of a routed database through the ECO stage's extraction and in the database written after it; fails where they are lost (`--inline` extracts as the hold rounds once did) |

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
