# Flow notes

These notes collect what we learnt while setting up the constraints and the physical flow of both levels up to
global placement. They are raw material for the documents, and the run records at the end say what was run on what.

## Files

| file | purpose |
|---|---|
| `flow/Makefile.inc` | targets `bank-synth`, `bank-floorplan`, `bank-gp`, `bank-place`, `bank-abstract`, `top-synth`, `top-floorplan`, `top-gp`, `top-place`, `top-bumps`, and `bank-run`/`top-run` for a script in a level's flow settings |
| `flow/outline.mk` | every outline number of both levels, in one place |
| `flow/vmu_bank/config.mk`, `flow/vmu/config.mk` | ORFS settings by stage |
| `flow/scripts/synth.tcl` | our Yosys script, with clock-gate inference ahead of flop mapping |
| `flow/scripts/bank_pins.tcl`, `bank_macros.tcl`, `bank_pdn.tcl` | bank floorplan, macros and power grid |
| `flow/scripts/top_plan.tcl`, `top_pins.tcl`, `top_macros.tcl`, `top_pdn.tcl` | top floorplan, macros and power grid |
| `flow/scripts/scan_swap.tcl`, `scan_stitch.tcl` | scan flops after the floorplan, chains after global placement |
| `flow/scripts/bank_abstract.tcl` | bank LEF and Liberty for the top, one corner a session |
| `flow/scripts/bump_sources.tcl` | IR feed points at the bumps, as a TOML table |
| `flow/scripts/report_placed.tcl` | placed timing of one level and mode at the slow corner |
| `flow/scripts/post_cts.tcl`, `upper_layer_rc.tcl` | hooks for the stages after placement (not run yet) |
| `flow/ci_place.sh` | CI: bank from synthesis to global placement, then the checks below |
| `scripts/flow/check_floorplan.tcl` | utilization, macros, halos, pin sides, routing layers, chains |
| `scripts/flow/check_supply.tcl` | supply pins connected, and `check_power_grid` on both nets |
| `scripts/flow/check_setup.tcl` | one mode's SDC on the placed design: unconstrained pins and read warnings |
| `constraints/vmu_bank.tcl`, `constraints/vmu.tcl` | constraints of each level, shared by its mode files |
| `constraints/vmu_bank_{func,shift,bist,flow}.sdc`, `constraints/vmu_{func,shift,bist,tap,flow}.sdc` | one file per level and mode, plus the one that the flow reads |

The make targets run from any folder, since they change to the repository root before calling ORFS. Constraint files
source their shared part by a path relative to the root, so signoff and the flow must both run from there. The flow
reads the constraints once, at synthesis (ORFS writes them out again at each stage), so a change to
`constraints/vmu_bank.tcl` or `constraints/vmu.tcl` needs a run from synthesis.

`BANK_LIST` and `TOP_LIST` name the source lists (default `rtl/bank.f` and `rtl/top.f`). The top's synthesis leaves out
`rtl/bank/*` and any `vmu_bank.sv`, because the banks come in as views; when slang is given the bank's source it turns
the bank's genvars into parameters of the black box, and elaboration stops (seen with `g_tag[w]`).

## Constraints

Both levels are in ps and fF. Every mode has uncertainty of 28 ps setup and 8 ps hold, 5% derates early and late on
cells and nets, and 10% on the SRAM macros, which have only a typical view. Inputs are driven by
`BUFx4_ASAP7_75t_R` (clock ports too, except in the bank's abstract) and outputs carry 4 fF. Port delays count from
the mean clock arrival (`at_mean_arrival`), with 0 ps on the hold side.

### Modes

| mode | level | clocks (ps) | held by case analysis |
|---|---|---|---|
| func | both | clk 938, reg_clk 4000, tck 20000 | test_mode 0, scan_en 0, BIST select 0 (bank) |
| shift | both | clk 10000, tck 20000 | test_mode 1, scan_en 1, reg_ inputs 0 (top) |
| bist | both | clk 938, reg_clk 4000, tck 20000 | test_mode 0, scan_en 0, BIST select 1 and rst_n 1 (bank) |
| tap | top | clk 938, tck 20000 | test_mode 1, scan_en 0, reg_ inputs 0 |
| flow | both | as func | test_mode 0 only |

The bank has only clk. The flow's own mode leaves scan_en and the BIST select free, so the flow repairs shift and BIST
paths at 938 ps as well.

The BIST select reaches the bank's macro muxes from its input register (`bist_sel_q`), and a constant does not pass a
flip-flop in OpenSTA. The bank's SDC therefore sets the port, reads the constant that this gives the register's D
pin (`sta::pin_sim_logic_value`), and holds the register's output at the matching value, inverted for a QN pin. In
bist mode rst_n is held at 1 as well, because the register has a synchronous reset and D would otherwise not be
constant. This is accepted by `signoff --early` (exceptions pass). Note that `sta::find_logic_constants` must not be
called before `pin_sim_logic_value`, since it left every value at X.

At the top the BIST select is a register of the BIST controller with nothing constant behind it, so it is not held:
func and bist time the same paths there. That is pessimistic, never optimistic, since bist also runs at 938 ps.

In shift and tap mode test_mode moves the register port's domain onto clk through the clock mux, so reg_clk is not
created, and the register port's inputs are held at 0 (its host keeps it idle). Its outputs keep their 1.8 ns budget,
now against clk. **This cannot be met in tap mode**: the limits ask for 1.8 ns on `reg_*` in tap mode, and the plan's
tap mode holds test_mode at 1, so those outputs are launched by clk at 938 ps. Either tap mode holds test_mode at 0
(the TAP itself does not need it), or tap is taken out of the `reg_*` and `reg_clk` entries. The early check does not
judge slack, so it passes today.

### Crossings and asynchronous inputs

The crossings between clk and reg_clk and between clk and tck are bounded as clock pairs with
`set_max_delay 938 -ignore_clock_latency` and `set_false_path -hold`, each with its reason. All paths between those
clocks go through the two-flop synchronisers on a request and acknowledge, or carry data held stable for the
handshake, so the pair covers exactly the synchroniser paths. rst_n, reg_rst_n and trst_n are asynchronous inputs,
bounded the same way from the port. No clock groups are used: with test_mode held in every mode, only one clock
passes the clock mux.

### Port budgets

The top's budgets are the limits' (axi_ 470, lane 375, cmd_ 420, mmu_ 470, reg_ 1800 against reg_clk). The test
ports have budgets of our own, which must go into the specification and into `[[timing.port]]` entries:

| ports | clock | input (ps) | output (ps) |
|---|---|---|---|
| scan_in, scan_out | clk | 0 to 300 | 0 to 300 |
| scan_en (timed by the flow only, held in every signoff mode) | clk | 0 to 300 | |
| tms, tdi, tdo (tdo launched on the falling edge) | tck | 0 to 5000 | 0 to 5000 |
| rst_n, reg_rst_n, trst_n | none, asynchronous | set_max_delay 938 | |

The 300 ps on scan ports fits the 938 ps modes, since the SI pins stay timed there.

The bank's pins face the top across a channel, one register on each side. Of the 910 ps left after uncertainty,
500 ps go to the top (its clock to output, the channel wire and repeaters) and 410 ps stay in the bank (a bank
output is a flop, an input is registered once). Scan is different: a bank chain ends on a lockup latch that opens at
the falling edge and crosses straight into the next bank, so scan_out keeps 200 ps outside and scan_in arrives 650 ps
into the cycle. The early check needs these as `[[timing.port]]` entries, which we tried in a draft configuration
(build folder only):

```toml
[[timing.port]]
name = ["req_*", "ld_*", "miss_*", "fill_*", "prot_*", "wr_*", "bist_*", "rst_n", "scan_en", "test_mode"]
modes = ["func", "shift", "bist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["scan_in*"]
modes = ["func", "shift", "bist"]
input_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "shift", "bist"]
output_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["clk"]
modes = ["func", "shift", "bist"]
driver = "BUFx4_ASAP7_75t_R"
```

The top needs the same kind of entry for the test ports above and a driver entry for the clocks and resets. These
passed the early check in a draft of `signoff/vmu.toml`:

```toml
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["tms", "tdi", "tdo"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["clk", "reg_clk", "tck", "rst_n", "reg_rst_n", "trst_n"]
driver = "BUFx4_ASAP7_75t_R"
```

## Synthesis

Yosys reads the sources with slang (the built-in reader rejects `import` in a module header). Our script runs
`clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 4` before `dfflibmap`, and ABC uses the
delay script with `ABC_AREA = 1`, an empty `ADDER_MAP_FILE` and `SYNTH_ARGS = -noabc`. `DONT_USE_CELLS` goes on make's
command line (the platform overwrites it) and adds `DFFHQx4_*`, which has no scan twin. Synthesis is flat.

A `$(shell ...)` in an exported recursive variable made every ORFS step start 24 s late, because make evaluates all
exported variables again for each shell. With `:=` a make call takes under a second.

## Floorplan

The bank was 78.084 x 128.25 um in `flow/outline.mk` until the first synthesis set it (74.736 x 125.28 um, run r02). Macro origins go on a
0.432 um grid in x and 2.16 um in y, which holds rows, sites and the M4 and M5 tracks, so the SRAMs' M4 pins are on
track. All macros are R0. In the bank the data macro sits in the south-east corner, flush with the core's east edge,
its read data pins toward the south and its address pins at its north end, and the four tag macros are stacked right
above it with 2 um or more between them. Rows keep 2.5 um from every macro, which is more than the power grid's 2 um
macro halo: with 2 um both, the first row above the TLB lost its M2 to M5 vias (PDN-0195) and `check_power_grid` failed.

Bank pins: req_ and ld_ south, miss_, fill_, wr_ and prot_ north with clk and rst_n at the middle of that edge, bist_,
scan_in, test_mode and scan_en west, scan_out east above the tag macros. Top pins: axi_ north with clk and rst_n at
the centre, each lane's pins under its own bank, cmd_ south at the west end, mmu_ and reg_ east, test and TAP west.

Top: banks in a row from x = 14 um (west column), 8 um channels, bottom edge on 45.36 um (south strip), the four
physical-tag macros in a row on the core's north edge from x = 30 um, 8 um apart, above the alias checker's logic (in
the middle of the strip, and then at x 149 to 226 um on the north edge, their wires crossed the strip: runs r16, r17),
and the TLB in the north-east corner, its pins facing west. The top outline follows from the bank size and the strips; with a 78.084 x 128.25 um bank it is
388.368 x 196.56 um.

## Power grid

Bank: M1 and M2 rails, M5 straps (0.12 um, 5.4 um pitch) and M6 straps (0.288 um, 5.4 um pitch), supply pins on M6.
Over each SRAM a macro grid puts M5 straps at 2.7 um pitch onto its M4 rails and up to M6.

Top: the same rails and M5/M6 straps outside the banks, M7 straps (0.544 um, 10.8 um pitch) over everything, landing on
the banks' M6 pins through a macro grid for `vmu_bank`, and pairs of M8 and M9 straps (1.6 um wide, 0.8 um apart, one
pair per 50 um) under the bump rows and columns, with supply pins on M9. M6 to M7 vias use `-cut_pitch 0.078` and M8
to M9 vias `-cut_pitch 0.114`. These pitches are from the tool notes, and no DRC has been run on them yet.

`make -f flow/Makefile.inc top-bumps` writes `build/flow-top/bump_sources.toml` from the top's floorplan: the bumps of
`top_plan.tcl` on a 50 um checkerboard, VDD where column plus row is even, each 16 um pad feeding every M9 strap of its
net under it at points 1 um apart. It is the `[power.sources]` table of `signoff/vmu_bumps.toml`, which
`signoff/vmu.toml` includes. `top-bumps-shifted` writes the same with the whole array shifted by 25 um in x and in y,
for an IR analysis (`signoff run signoff/vmu.toml --only ir -D bumps=FILE`).

## Scan

`scan_replace` fails on this platform, so `scan_swap.tcl` (after the floorplan) swaps every `DFFHQNx1-3` and
`DFFLQNx1-3` for `SDFH`/`SDFL` of the same size and Vt in odb, except registers clocked by tck (the TAP is not
scanned), and joins SE of every clock gate to scan_en. `scan_stitch.tcl` (after global placement) builds eight
chains: each clock domain is cut into eight bands of equal count, walked in a serpentine, and chain k takes band k of
every domain, with a `DLLx1` lockup latch wherever the clock tree changes and at the end of every chain. At the top,
chain k runs scan_in[k], banks 0 to 3 (sorted by x), then the top's own bands, then scan_out[k]. A chain never ends on
a `sync_meta` flop. Each scan port gets a `BUFx2` at its pin. A band is walked region by region where its flops leave
a gap of `SCAN_REGION_GAP` (20 um at the top, over the banks).

At the top (`SCAN_CLOCK_GROUPS = 1`) each region is walked one clock branch after another. A flop's branch is the net
on its CLK pin when the stitch runs, before the tree exists: the output of its clock gate, of the test clock mux, or
clk itself. The flops of a branch are walked as a serpentine, the branches go in order of their mean x, and each is
entered from the end nearer the flop before it. The bands are cut as before, so chain lengths do not change, and a
lockup latch still goes only where the clock domain changes, since the branches of one domain share a tree root.
The reason is hold after the tree. In r33, scan hops between two flops on one leaf net never took a hold cell, while
85% of the hops between two clock gates and 95% of those between a gated and a free branch did, although these hops
are only 1 to 2 um long.

A branch's flops lie among those of the others, so a branch walked in the 2 um rows of the plain walk zigzags across
its whole bounding box. A branch of n flops over a box of area A is therefore walked in rows sqrt(3 A / n) high, but
at least 2 um, which is the strip height that gives the shortest serpentine through evenly spread points. For
example, a gate's 90 flops spread over 120 x 10 um are walked in rows of 6.3 um, so the chain crosses the box two or
three times instead of five or six. On r34's placement the walk gave 59 mm of scan wire with 2 um rows and 48 mm with
these (computed on the placed database, without stitching). Taking the branches in order of the nearest flop instead
of mean x saved about 2 mm more in the same kind of trial, and was left out to keep the order simple.

The figures below compare r34 with a run of the same synthesis (r34's netlist and SDC, 2:1 outline) through the tree
stage on 3 threads with this order. Global placement ended on the same HPWL (676,010 um), so only the chain order
differs. Hops are counted along the traced chains of the top, hold cells are the instances named `hold*` in
`4_cts.odb`, and timing is at SS (setup) and FF (hold) with placement parasitics and the clock wires on M5.

| item | r34 | by clock branch |
|---|---|---|
| chain lengths (top's own flops) | 8 x 1,255 | 8 x 1,255 |
| lockup latches | 16 | 16 |
| scan hops between clock branches at `3_3_place_gp` | 5,305 (482 to 836 per chain) | 216 (15 to 36 per chain) |
| scan wire, sum of the top's hop distances with its lockup latches (median hop) | 25.4 mm (1.47 um) | 51.1 mm (2.29 um) |
| hops over 20 um | 78 | 303 |
| scan hops between leaf nets at `4_cts` | 6,832 | 4,356 |
| hold-violating endpoints before repair | 8,172 | 3,919 |
| hold cells in `4_cts.odb`, on scan hops | 12,854, 8,412 | 5,739, 1,320 |
| hold repair's final line | -39.986 ps, TNS -2,079.9 ps | -16.423 ps, TNS -21.8 ps |
| setup repair's final line | -87.955 ps, 39 endpoints | -57.188 ps, 215 endpoints |
| setup at `4_cts` (after hold repair) | -85.7 ps, TNS -3,005.7 ps, 110 endpoints | -59.0 ps, TNS -1,771.0 ps, 157 endpoints |
| hold at `4_cts` | -40.0 ps, 192 endpoints (all SI) | -16.4 ps, 3 endpoints (all SI) |

The remaining scan hold cells sit mostly within a branch: 924 on hops between two leaves of the clk tree (760 of 1,740
hops) and 264 between two leaves of one gate (247 of 2,398 hops). The worst hold endpoint, `_86465_/SI`, is the same
in both runs. Of the failing setup endpoints after hold repair, one is a scan input (-11.3 ps), against none in r34,
and the rest are D and clock-gate enable pins as before.

The longer scan wire was not taken through global routing, so its cost in congestion is not known. The bank keeps
the plain walk, because it was not rerun with the new one. The chains of a netlist written from the run's `4_cts.odb` trace with `tests/netlist/chains.tcl` (CHAINS PASS, 26,800
scan flops on 8 chains of 3,347 to 3,351), but no shift was simulated on it.

Two traps: odb names carry escaped brackets (`tap_dr\[8\]`) and OpenSTA's do not, so domains must be matched through
`sta::sta_to_db_inst`. A first top run swapped the TAP's shift register and put 24 latches in 8 chains because of this.

## Checks

`flow/ci_place.sh` runs the bank to `3_3_place_gp` on 8 threads and then the three checks. It fails on any of them.
Each check was seen to fail on a bad input kept in `tests/cases/`:

| check | bad input | result |
|---|---|---|
| check_floorplan | `tests/cases/flow_rotated_macro.tcl` | macro, halo and east side FAIL |
| check_floorplan | `tests/cases/flow_broken_chain.tcl` | chain 4 FAIL (560 flops, no scan_out), balance FAIL |
| check_floorplan | `tests/cases/flow_pin_side.tcl` | pin sides FAIL (req_valid on top), exit 2 from make |
| check_supply | `tests/cases/flow_loose_supply.tcl` | 1 supply pin unconnected |
| check_setup | `tests/cases/flow_bad_names.sdc` | STA-0363 and STA-0473 while reading, 367 outputs without a delay |

The failing cases run on a placed bank (here from `flow/ci_place.sh`, so `BANK_WORK=$PWD/build/flow-ci`):

```
make -f flow/Makefile.inc bank-run BANK_WORK=... RUN_SCRIPT=$PWD/scripts/flow/check_floorplan.tcl \
  CHECK_STAGE=3_3_place_gp CHECK_EDIT=tests/cases/flow_pin_side.tcl
CHECK_DB=.../3_3_place_gp.odb CHECK_EDIT=tests/cases/flow_loose_supply.tcl \
  openroad -no_splash -exit scripts/flow/check_supply.tcl
make -f flow/Makefile.inc bank-run BANK_WORK=... RUN_SCRIPT=$PWD/scripts/flow/check_setup.tcl \
  CHECK_STAGE=3_3_place_gp CHECK_SDC=tests/cases/flow_bad_names.sdc
```

check_floorplan takes its targets from the level's flow settings (`DESIGN_NAME`, `MAX_ROUTING_LAYER`, `SCAN_CHAINS`,
`UTILIZATION_TARGET` and `EAST_COLUMN` from `flow/outline.mk`), so it runs through `bank-run` or `top-run`.

Limits of the checks: utilization is measured on the database given, so at global placement it includes the port
buffers. `check_power_grid` runs with `-floorplanning`, because cells are not on their rows after global placement and
every one of them would be reported. In shift mode check_setup only reads the SDC, because scan_en holds the clock
gates' SE at 1 and OpenSTA then passes no clock through them (signoff times these registers itself). Macro legality
is our own test (inside the core, on the manufacturing grid, no overlap, fixed), not `check_placement`, which would
also report the unlegalized cells at that stage.

## Runs

The flow's own make rules list some of the scripts that a stage reads (`PDN_TCL` for the floorplan's grid stage,
for one), so a change to such a script that lands while a run is at a later stage makes the next `make` of that run
start again from that stage. In r34 this restarted the grid and placement after the tree; the rest of r34 went on
through the flow's `do-` targets, which skip the rules. Change flow scripts in a worktree of their own while a run
uses the checkout.

All runs below are on this machine, 8 threads unless said, from a clean folder. Timing is from
`flow/scripts/report_placed.tcl` at `3_3_place_gp` (after global placement, scan stitched, no repair yet), in func
mode at the slow corner with placement parasitics and ideal clocks. Figures that rest on the SRAMs' typical-only
views or on the bank's placed abstract are estimates.

### Stand-in bank (before the RTL existed)

A stand-in from `doc/partition.rst` (26,865 cells, in the build folder only) took the bank through placement at
78.084 x 128.25 um. It found most of the flow faults above: the 24 s start of every ORFS step, unescaped names in the
scan scripts, the lockup latch at the end of a chain placed by the last flop (scan_out missed by 295 ps at
placement, so the latch now sits at the pin), and the QN polarity of the BIST select. Its figures are not kept.

### Bank from rtl/bank.f (REQ_DEPTH 16)

The first run used the RTL as it stood, with the outline set on the command line. The second is `flow/ci_place.sh`
from a clean folder a little later, on slightly newer RTL (one more pin), with the outline now in `flow/outline.mk`.
Both timing reports use today's constraints.

| item | first run | ci_place.sh |
|---|---|---|
| cells after synthesis | 33,171 (plan: about 24,000) | |
| area after synthesis | 5,800 um2, of which 1,756 um2 macros | |
| Vt mix after synthesis | RVT 63.1%, SLVT 18.9%, LVT 18.0% | |
| Vt mix after global placement | RVT 62.1%, SLVT 12.0%, LVT 25.9% (limit 32% SLVT) | |
| clock gates | 74 | |
| scan flops swapped | 5,541 | |
| utilization at 78.084 x 128.25 um, floorplan | 65.6% | |
| utilization at 82.512 x 138.24 um, global placement | 57.2% | 57.4% |
| synthesis to global placement | 10 min 15 s | 10 min 21 s, with the checks |
| chains | 8, 692 to 693 flops, 8 lockup latches | 8, 694 to 695 flops |
| check_floorplan, check_supply, check_setup | | pass (28 items, 0, 0 findings in func, bist and flow) |
| WNS / TNS (func, SS) | -17.2 ps / -54.8 ps | -16.3 ps / -93.6 ps |
| worst register to register | +72.5 ps (`u_data.stage_kind` to `u_queue.entry_state`) | |
| tag macro inputs / data macro inputs | +177 ps / +132 ps | |

The outline in `flow/outline.mk` is now 82.512 x 138.24 um, which gives 57.2% with this RTL. With REQ_DEPTH at 16
the bank is 38% over the planned cell count, so the choice of REQ_DEPTH moved this again (runs r01 and r02).

Every failing endpoint starts at the input `ld_ready`, which feeds the merge buffer's counters and slot state
(`u_merge.count`, `u_merge.slot_issued`, `u_merge.slot_merged`) and `u_queue.count` through about 340 ps of logic.
The bank's rule is that every input is registered once, so `ld_ready` should be. `rst_n` comes next at +13.4 ps
(+23.7 ps in the second run): it is a synchronous reset into the queue state and needs a local register or
replication. scan_in is at +20 ps.

`signoff run --early` with the first `signoff/vmu_bank.toml` fails sdc only for want of `[[timing.port]]` entries
for the bank's pins (and it failed exceptions until each case analysis had its own comment). With the entries listed
under Port budgets, in a draft copy of the configuration, it gave SIGNOFF PARTIAL: lock, placement, constrained,
exceptions and sdc pass. The effective SDC holds `bist_sel_q$_SDFF_PN0_/QN` at 1 in func and 0 in bist. (A first
version looked for that register after setting the port's constant, which hid it behind the reset gate, so nothing was
held and nothing complained. It now looks first.)

```
PASS  constrained  26 of 26 items passed, 65 s
PASS  exceptions   3 of 3 items passed, 65 s
PASS  sdc          29 of 29 items passed, 66 s
SIGNOFF PARTIAL vmu_draft
```

### Top from rtl/top.f, on the bank above

| item | value |
|---|---|
| cells after synthesis | 55,554 (plan: about 16,000) |
| scan flops swapped, TAP registers left out, clock gates | 9,734, 62, 290 |
| Vt mix after global placement | RVT 54.5%, SLVT 6.6%, LVT 38.9% |
| outline | 406.08 x 207.36 um, channels 7.78 to 8.21 um |
| synthesis to global placement | 14 min 19 s |
| chains | 8, 1,215 to 1,217 own flops each after the 4 banks' chains |
| check_floorplan, check_supply | pass (28 items; 0 loose supply pins, both grids connected) |
| WNS / TNS (func, SS) | -1,046.5 ps / -815,792 ps |

The worst paths, grouped by start and end with the number of failing endpoints:

| start | end | endpoints | worst (ps) |
|---|---|---|---|
| `u_core_reset.reset_q` (clk) | `reg_ack` (reg_clk output) | 1 | -1,047 |
| `u_mem.u_tlb.hit` | `u_mem.u_miss_queue.stage3_write_match` | 1 | -529 |
| `u_front.g_receive[*].u_receive.read_pointer` | `u_front.g_lane_out[*].u_lane_out.room`, `.entry` | 1,540 | -492 |
| `u_front.g_lane_in[*].u_lane_in.read_pointer` | `u_front.u_agu.req_*`, `u_return`, `u_cmd_queue` | over 400 | -462 |
| `u_front.u_agu.record_size` | `u_front.u_agu.req_*` | over 380 | -448 |
| `u_regs.u_port.xfer_addr` (reg_clk) | `u_regs.u_file.*` counters and error address (clk) | over 150 | about -175 |
| `u_core_reset.reset_q` | TLB valid bits, miss queue and command queue state | over 100 | |

`reg_ack` is gated by the clk domain's synchronised reset, which is a crossing into a reg_clk output with no
synchroniser. It can never meet a 938 ps bound after a 1.8 ns output budget and must be changed in the RTL. The
register file decodes `xfer_addr` inside the crossing's bound; registering the address on the clk side first would
leave only a wire there. The front-end paths (lane read pointers into the AGU and the lane output buffers) are far
beyond what repair can recover and need another pipeline stage.

`signoff run --early` on the placed top, with the bank's views from this run and the draft test-port entries, gave
SIGNOFF PARTIAL (sdc 44 of 44, constrained 33 of 33, exceptions 3 of 3). It needs a typical view of the bank as well
as the slow and fast ones ("a macro's lib has no entry for TT"), so `bank-abstract` now writes three, and the `lib`
of `vmu_bank` in `signoff/vmu.toml` needs `typical = ".../vmu_bank_typical.lib"`. Its note "timed by set_max_delay
alone: scan_out[0], scan_out[1]" came from chains that ended in the reg_clk domain; the stitch now puts the clk domain
last, which has not been rerun yet.

### What was not run

Clock tree, routing and everything after placement, so `post_cts.tcl` and `upper_layer_rc.tcl` are untested. No DRC
has been run on the power grids (in particular the M6 to M7 and M8 to M9 cut pitches). IR drop was not analysed, so
the bump feed points are written but unused. Timing in the shift, bist and tap modes was not reported, and the fast
corner not at all. The chain order has not been simulated.
