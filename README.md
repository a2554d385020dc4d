# Alpamayo-VMU

Alpamayo-VMU is the vector memory unit of an in-order vector processor. It takes
decoded unit-stride, strided and indexed vector loads and stores from the
sequencer, serves them from a 16 KB virtually tagged line buffer (64-byte lines,
4 ways over 64 sets, sliced 16 bytes per bank across four bank partitions), and
goes to the memory fabric over a 256-bit AXI4 port on a miss or a store. Stores
write through. It is built in ASAP7 at 1.066 GHz with 25 SRAM macros, scan, an
IEEE 1149.1 TAP and a March C- memory BIST, as one top level (`vmu`) with four
identical hardened bank partitions (`vmu_bank`) on a 397.44 x 198.72 um die.

![The top after routing and its ECO passes, run r34](runs/pictures/r34_top_routed.png)

## Status

The design is not signed off. The bank is: its whole sign-off run ends
`SIGNOFF PASS` (run r13, its whole run again on `7ade215`). The top's last
whole run, of run r34 (the frozen RTL `a5581d3` on the 2:1 outline, on the
branch `r34-signoff` at `ea0f3a9`, which is `main` at `99baa86` with that RTL),
ends `SIGNOFF FAIL` with 23 checks passing. Setup, IR, slew and the DRC tool
row fail under their rows in `signoff/pending`. Hold on one input port at SS,
one clock pin's slew at TT and the levels check (a bank report made on another
tree) failed without a row. The first two have rows now, and the levels check
needs both levels run on one tree, as `make signoff` does.

Since r34 the RTL has moved to `3be73e0` (specification, "RTL freeze"), with
registered selects for the startpoints of r33's failing setup paths, and the
flow has two changes that r34 does not carry: scan chains stitched one clock
branch after another, and denser supply straps over the tag macros. Run r35
takes all three through detailed routing (0 violations; setup -85.3 ps in the
flow's report). Its ECO stage was tried three times and stopped each time,
since its hold repair on the extracted wires put in 1,232 buffers, timed its
new nets as bare pins and strung five on one input lane, and the nets that it
routes again come out longer (setup -356.2 ps after the first pass). No
database after r34 has been signed off; `runs/r35_top_new_rtl.rst` has the
figures and causes. Run r36 (`e775468`) repairs hold at global routing instead, on r35's
tree: the 1,196 endpoints under the margin there met it with 1,189 buffers and
setup stayed at -27.3 ps. It went through routing and both ECO passes (0
violations each). Sign-off's slack, clocks and electrical checks alone on it give setup
-88.0 ps on 274 endpoints, hold -2.9 ps at FF on one input, 7 write data
outputs up to 3.9 ps short and slew at FF on 38 pins; every clock pin is within
its slew limit. Its own checks pass scan shift, the four-state run, BIST from
the TAP and the scan structure; flat timing gives setup -89.4 ps at SS and
hold -1.3 ps at FF, with no untimed endpoint in shift or tap mode. r34 stays
the reference (`runs/r36_top_grt_hold.rst`).

Figures below come from r34 (flow of `main` as of `99baa86`; the ECO stage as of
`9d3f25a`), r35 and r36 where said, and the bank's r13 with its run on `7ade215`. The
history of earlier runs is in `runs/history.rst` and the records beside it.

### Closed since r33

- The 2:1 outline (397.44 x 198.72 um), held by the floorplan check; no
  overflow at global routing in r34 and r35.
- Tap mode: the register port's outputs timed with no external budget, and the
  lockup latches' scan hops cut there, backed by the scan structure check on
  the final netlists. Both pass in r34's whole run.
- The ECO route no longer stops on a pin without an access point: wires with a
  vertex on a gcell line inside an M2 pin are cleared before the route (r34:
  both passes routed without a restart).
- Hold buffers classed by cause; scan chains by clock branch (r35: 7,923 hold
  buffers after the tree, against 12,854 in r34 on the old order).
- BIST from the TAP and the scan structure on the final netlists in
  `make own-checks`; the scan and BIST description (`make test-description`),
  the hand-off views (`make views`) and the integration notes.
- The size plan per unit in the specification, and the targets script held to
  the placed plan of about 194,000.
- The three mutants that the draws leave are proved equivalent under stated
  rules (`make formal`, in CI).
- Flat timing no longer fails shift and tap mode on endpoints that are timed
  by design: the clock gates' SE pins, which shift mode holds at 1 and through
  which OpenSTA then passes no edge (25,260 untimed endpoints on r34), are held
  at 0 in the timer, and in tap mode the endpoints that only the cut lockup
  latches reach are let through. On r34's final netlists shift shows sign-off's
  input port hold and tap only its setup; two more bad inputs fail it.
- The ECO stage's clock slew step counts every input of a net, so a register on
  a trunk net gets a copy of its driver beside it (r34's 95 ps pin); it is in
  the code and ran in r35's ECO tries, not yet on a signed-off database.

### Open

- Top setup at SS: -111.1 ps on 36 of 22,349 endpoints (0.865 ns in all), r34.
  The worst path runs from the return unit's `head_local[1]` into the enable
  of the clock gate `_86440_`, whose clock comes ahead of its registers by its
  branch's insertion; neither ECO pass's sizing moved it. r35's RTL and chain
  order give -27.3 ps at global routing and -85.3 ps after detailed routing
  (flow's report; worst `read_pointer` into `g_lane_out[0]`, its launch clock
  93 ps after its capture clock).
- Top hold at SS: -8.2 ps on one input port (`lane3_st_data[80]`) in r34, above
  the ECO stage's margin on its own view. FF passes. The stage's hold repair
  times its new nets as bare pins on the extracted wires; with r35's 473
  endpoints short of hold after routing (r34: 166) that gave 1,232 buffers and
  hold chains that broke setup once routed. Hold is now repaired at global
  routing as well: r36's ECO passes then had 245 and 171 endpoints to repair,
  and its hold at SS passes (-2.9 ps at FF on `axi_wready`).
- The ECO stage's clock slew step puts a copy of a leaf driver beside its far
  registers, fed from the driver's input net, which the stage then routes
  again: r36's worst setup path starts at `head_local[2]`, clocked through
  `eco_clksib_6` with 282.9 ps of slew and 93.9 ps of wire delay at its input.
- One clock pin at 95 ps of slew at TT (limit 60 ps) in r34, a register on a
  trunk net; see the clock slew step above. On r36 every clock pin passes.
- 10 data pins over 320 ps of slew at SS (up to 327 ps) in r34, outputs of
  placement's timing-driven buffers. A size-up of their drivers in the ECO
  stage is in the code and off: in r35's first try the nets that it and the
  port hold margin freed were routed again longer (`net1038`: 26.8 to 56.3 fF).
- Top IR drop 1.77% (VSS) and 1.78% (VDD) at the alias checker's tag macros
  against 1.7% (r34). Denser straps over the tags are in the floorplan from r35
  on and have been judged only by an own grid analysis.
- DRC: 525 `M4.W.3` markers on the kit macros' pins inside the bank in r34
  (tool row; `scripts/checks/nested_pins.py` passes, 525 of 525).
- Own checks on r34: flat timing fails (setup -111.1 ps, hold -3.3 ps at FF,
  and, before the change above, unconstrained endpoints in shift and tap), and the targets fail on the
  registers at the banks' pins (63.2 ps from the banks' port registers at SS
  against 47 ps) and the bank's slow view (48.3 ps); the IR of both levels was
  not read, since the run's report was not yet written. Scan shift, the four-state run, BIST from the TAP and the scan structure pass.
- The tree builder balances the gated branches against the registers' trunk
  with delay buffers (66 in r34, 79 in r35; 46 in r33), which puts the
  registers 100 to 150 ps later than in r33.
- The store stream reaches 9.31 bytes per cycle in the workload run, under the
  fabric's 32 and the write path's 16 (a known limit of the write path; see the
  integration notes).
- `make signoff` has not been run from a clean checkout on the current tree,
  and release 1.0 has not been made. From the stage logs it takes about an
  hour for the bank, near four hours for the top (detailed route 46 to 55 min
  on 12 threads, two ECO passes of about 50 min each) and over an hour of
  sign-off and own checks, one after another.
- The mutant proofs rest on three rules of the units' surroundings. The reset
  rule is proved in functional mode; the two broadcast rules are checked in every
  bench run (`make formal-rules`) and asserted in the Murphi models, but not proved
  on the miss queue's RTL.

## Targets and measured results

| target | bar | measured | from |
|---|---|---|---|
| hit throughput, unit-stride loads | at least 64 bytes per cycle | 64 | bench, r34 whole run |
| hit elements per cycle, no bank conflicts | at least 4 | 4 | bench, r34 whole run |
| load hit latency, command to lane | at most 10 cycles | 10 | bench, r34 whole run; 10 on `3be73e0` |
| miss with a TLB hit, command to AR | at most 11 cycles | 10 | bench, r34 whole run; 10 on `3be73e0` |
| store stream | (fabric 32 bytes per cycle) | 9.31 bytes per cycle | bench, r34 whole run |
| March C- from the TAP, every macro reported | under 5,000 cycles | 3,604 (bench), 3,658 on r34's final netlist | bench; own netlist BIST on r34 |
| bench runs passing | every run | 17 of 17, and 24 of 24 gate-level runs | r34 whole run |
| coverage of lines and branches | 90% | top 99.6% and 99.2%, bank 98.7% and 97.1% | r34 whole run, bank run on `7ade215` |
| mutants | every one caught or shown equivalent | top 30/30 and 19/20, bank 30/30 and 18/20; the three survivors proved equivalent, each under one stated rule (`make formal`) | r34 whole run, bank run on `7ade215`; proofs on `e952757` |
| cells per bank after synthesis | about 24,000 | 23,316 (21,062 without buffers and ties) | r13 |
| top cells after synthesis, buffers and ties aside | at most 48,000 | 47,218 (frozen RTL, r34); 47,680 on `3be73e0` (r35) | size check |
| placed cells, both levels | about 194,000, within 10% (the requirement's estimate: about 112,000) | 188,008 | own targets, r34 and r13 |
| die | 2:1, at most 80,000 um2 | 397.44 x 198.72 um, 78,979 um2 | goals, r34 whole run |
| channels between banks | at most 10 um | 8.208 um | own targets, r34 |
| bank starting utilization | 56% | 56.4% | own targets, r34 |
| SLVT share of cells | at most 32% | bank 16.6%, top 9.1%, both 13.7% | own targets, r34 |
| scan chains | 8 per level, within 2% | bank 0.19%, top 0.00% apart | own targets, r34 |
| lockup latches where a chain changes clock tree | every such place | none missing at either level | own targets, r34 |
| bank timing, SS and FF, every mode | 0 ps | setup +0.09 ps, hold +6.2 ps | r13 |
| bank IR drop | at most 0.7% | 0.69% | r13 |
| bank DRC, LVS, routing | no violation | none; `SIGNOFF PASS` | r13, run on `7ade215` |
| top global routing overflow | 0 | 0 | r34, r35 |
| top detailed routing | no violation | 0 in 53.1 min on 10 threads; both ECO routes 0 without a restart | r34 |
| top setup, SS | 0 ps | -111.1 ps, 36 of 22,349 endpoints, 0.865 ns in all | r34 whole run |
| top hold, every mode and corner | 0 ps | -8.2 ps at SS on one input port; FF passes | r34 whole run |
| top clock pin slew at TT | at most 60 ps | 95.0 ps on 1 of 10,127 pins | r34 whole run |
| top data slew | at most 320 ps | 10 pins over, up to 327 ps | r34 whole run |
| top IR drop | at most 1.7% (2.4% with the bank) | 1.77% (VSS), 1.78% (VDD) | r34 whole run |
| top DRC, LVS, routing | no violation | DRC: 525 markers on the kit macros' pins inside the bank (tool row, own stand-in passes); LVS and routing pass | r34 whole run |
| registers on the banks' pins against the banks' port registers, SS | at most 47 ps apart | 63.2 ps (FF: 35.6 ps) | own targets, r34 |
| flat timing across the levels | 0 ps | setup -111.1 ps at SS, hold -3.3 ps at FF | own flat timing, r34 |
| scan shift through every chain of the final netlists | passes | bank 548 shifts, top 3,375 | own netlist checks, r34 |

## Using the repository

| command | what it does |
|---|---|
| `.ci/run` | the CI test command: `make -j2 ci` |
| `make ci` | locked limits (`signoff lock`); design, testbench, coverage and mutants of both levels (`signoff run --only`); the mutant proofs (`make formal`); the unit benches of bank, memory side, front and peripherals; the four-state reset run; the bank from synthesis through global placement with its floorplan, supply and constraint checks (`flow/ci_place.sh`); and `signoff run --early` on the placed bank and on the top's netlist |
| `make signoff` | both levels from a clean checkout to GDS with their ECO stages, the whole sign-off run of each, and the project's own checks (netlist scan, reset and BIST runs, scan structure, flat timing, targets); it fails at the end if any step failed |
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
