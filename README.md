# Alpamayo-VMU

Alpamayo-VMU is the vector memory unit of an in-order vector processor. It takes
decoded unit-stride, strided and indexed vector loads and stores from the
sequencer, serves them from a 16 KB virtually tagged line buffer (64-byte lines,
4 ways over 64 sets, sliced 16 bytes per bank across four bank partitions), and
goes to the memory fabric over a 256-bit AXI4 port on a miss or a store. Stores
write through. It is built in ASAP7 at 1.066 GHz with 25 SRAM macros, scan, an
IEEE 1149.1 TAP and a March C- memory BIST, as one top level (`vmu`) with four
identical hardened bank partitions (`vmu_bank`).

![The bank after routing, run r11](runs/pictures/r11_bank_routed.png)

## Status

The bank's figures below come from run r11 (RTL of commit `4ed0f93`, flow of
commit `6adee29`), the top's from run r12 (RTL of commit `0fc996e`, flow of
commit `11f72fb`), and the bench figures from commit `4ed0f93`. The run records
in `runs/` name the commit of each run.

The bank (`vmu_bank`) was rebuilt with the merge buffer's change and the
balanced clock tree and taken through routing and GDS (run r11). Its whole
sign-off run ends `SIGNOFF OPEN`: 26 checks pass, setup passes in every mode and
corner (+6.8 ps at SS), and hold misses by 6.7 ps at FF on two endpoints, the
first scan input of chain 1 fed straight from `scan_in[1]`, listed in
`signoff/pending`. The ECO stage that would buffer them is off for the bank,
because rerouting its final database stops on a pin without access points.

The top (`vmu`) was synthesized from the RTL with its timing changes and placed
three times (run r12): every placement met setup after the placement repair, but
after the clock tree the AGU's and the MMU port's clock-gate enables miss by up
to 107.5 ps, and global routing still overflowed (20,951 after 25 iterations),
so the top was not routed in detail. A global-routing probe with M6 free over the
banks took the nets that now cannot cross them. RTL freeze is not declared,
because the AGU's enables need RTL changes.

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
  top (commit `94e9983`) and 98.7% and 97.1% in the bank (r11), checked in CI
  against 90%.
  The top's mutant draw catches 30 of 30 and 18 of 20 in control logic, the
  bank's 29 of 30 and 15 of 20 (commit `4ed0f93`).
- Constraints by level and mode, with every exception's reason.
- The designed clock trees (clock wires on M5 and above, the SRAMs on the
  register tree, early branches delayed to the latest register, the banks fed
  from the clock port at the top), the ECO stage, and the bank's own power grid.
- The project's own checks: scan shift through every chain and the four-state
  reset run on the final netlists (`tests/netlist/`), flat timing across the
  hierarchy (`scripts/checks/flat_sta.sh`) and the targets that the sign-off
  tool does not measure (`scripts/checks/targets.sh`), each seen to fail on the
  bad inputs in `tests/cases/`.
- The cases of the second review of the plan (S1 to S5 in `doc/design_review.rst`).

Open:

- The top's clock-gate enables. After the tree, the gates on the AGU's address,
  request, saved-state and index registers and on the MMU port's answer register
  miss setup by up to 107.5 ps (r12): each gate's clock comes one subtree before
  its registers, and each enable is decided late, from the banks' `req_ready`
  through the AGU's issue choice or from the MMU port's input. They need RTL
  changes (the registers loaded a cycle later, or without a gate).
- The top's hold after the tree: 14,230 hold buffers, -42.4 ps left, the worst
  on a scan input (r12).
- The top's routing. Over the banks the top has M7 alone, which runs upright,
  since the banks route on M2 to M6 and their views block those layers. Global
  routing stood at 20,951 after 25 iterations (r12), and nets that join buffers in
  different channels cannot cross. With the bank view's M6 obstruction removed,
  no net crossed the banks at a tile of no capacity (r12). The next pass routes
  the bank on M2 to M5 and leaves M6 to the top but for the bank's straps.
- Detailed routing, GDS, the ECO stage and the whole sign-off run of the top,
  flat timing, the top's netlist checks and the hand-off views: not run.
- Size. The top is 50,396 cells after synthesis (buffers and ties aside, r12)
  against its bar of 48,000, and 69,070 after the tree with its hold buffers;
  with 30,813 a bank, both levels hold about 192,000 cells (the flow's counts,
  tap cells included) against the plan's 112,000.
- The bank's hold: two endpoints miss by up to 6.7 ps at FF (r11, listed in
  `signoff/pending`), and the ECO stage is off for the bank: rerouting its final
  database, even with no cell changed, leaves 332 spacing violations that the
  database itself does not have, and stops on a pin without access points.
- Mutant survivors without a directed case: two of the top's draw and six of the
  bank's (listed in `runs/r11_bank_third_pass.rst`).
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
| coverage of lines and branches | 90% | top 99.7% and 99.2% (commit `94e9983`), bank 98.7% and 97.1% | coverage, r11 |
| cells per bank after synthesis | about 24,000 | 23,321 at `REQ_DEPTH` 9 | r11 |
| bank starting utilization | 56% | 56.3% | r02 |
| top cells after synthesis | at most 48,000 | 50,396 (over) | r12 |
| placed cells, both levels | about 112,000 | about 192,000 (4 x 30,813 + 69,070 after the tree, tap cells included) | r11, r12 |
| channels between banks | at most 10 um | 7.78 to 8.21 um | r07 |
| SLVT share of cells | at most 32% | bank 18.9%, top 8.0% after the tree | r09, r10 |
| scan chains | 8 per level, within 2% | bank 523 to 524 flops (0.19%), top 1,329 to 1,330 own flops (0.08%) | r09, r12 |
| bank timing, SS and FF, every mode | 0 ps | setup +6.8 ps, hold -6.7 ps (2 endpoints) | r11 |
| bank registers' clock at SS after the tree | as the limits give (clocks check) | 323 to 372 ps after balancing, clocks check passes | r11 |
| bank IR drop | at most 0.7% | 0.69% | r11 |
| DRC, LVS, routing of the bank | no violation | none | r11 |
| top placed WNS, func, SS | about -47 ps or better | 0 ps after the placement repair (ideal clocks) | r12 |
| top setup after the tree, func, SS | 0 ps | -107.5 ps (147 endpoints, flow's estimate) | r12 |
| top global routing overflow | 0 | 20,951 after 25 iterations | r12 |
| top routing, IR drop, DRC, LVS, timing | as the limits give | not run (global routing overflowed) | r12 |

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
