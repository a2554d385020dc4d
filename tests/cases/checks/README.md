# Bad inputs for the checks in scripts/checks

## Physical targets

Each input below makes one target of `scripts/checks/targets.tcl` fail, and was run once against the databases
of both levels as they stood (bank at `5_1_grt`, top at `3_place`). The `.tcl` files edit a level's database in
memory after it is read, and nothing is written back. The other folders hold reports and clock figures that the
script reads in place of the real ones.

```
openroad -no_splash -threads 2 -exit scripts/checks/targets.tcl        # with the settings below in the environment
```

| input | settings | line seen |
|---|---|---|
| `wide_channel.tcl` | `TOP_EDIT=tests/cases/checks/wide_channel.tcl` | `TARGET channel_vmu 11.208 <=10.0 FAIL` |
| `missing_lockup.tcl` | `BANK_EDIT=tests/cases/checks/missing_lockup.tcl` | `TARGET scan_lockups_vmu_bank 1 =0 FAIL` (a flop straight to `scan_out[3]`) |
| `missing_crossing_lockup.tcl` | `TOP_EDIT=tests/cases/checks/missing_crossing_lockup.tcl` | `TARGET scan_lockups_vmu 1 =0 FAIL` (a flop on the register port's clock mux to one on `clk`) |
| `long_chain.tcl` | `BANK_EDIT=tests/cases/checks/long_chain.tcl` | `TARGET scan_balance_vmu_bank 2.24 <=2.0 FAIL` (523 to 535 flops) |
| `slvt_swap.tcl` | `SLVT_STAGE=4_1_cts BANK_EDIT=tests/cases/checks/slvt_swap.tcl` | `TARGET slvt_vmu_bank 40.0 <=32.0 FAIL`, against 19.3 PASS without the edit |
| `ir/vmu_bank_over.json`, `ir/vmu.json` | `BANK_REPORT`, `TOP_REPORT` and `BANK_FINAL`, `TOP_FINAL=tests/cases/checks/ir/final_stand_in.txt` | `TARGET ir_drop_levels 2.600 <=2.4 FAIL`, against 2.300 PASS with `ir/vmu_bank.json` |
| `ir/vmu_cut.json` | as above, as `TOP_REPORT` | `TARGET ir_drop_levels none <=2.4 FAIL` (the report is not read) |
| `latency_skewed/` | `CORNERS=slow LATENCY_DIR=tests/cases/checks/latency_skewed BANK_VIEWS=tests/cases/checks/latency_skewed` | `TARGET clock_levels_slow 80.0 <=47.0 FAIL` and `TARGET bank_view_slow 60.0 <=47.0 FAIL`, against 2.0 and 0.0 PASS with `latency_aligned/` |
| `spare_bank_cells.tcl` | `BANK_EDIT=tests/cases/checks/spare_bank_cells.tcl`, with `BANK_RESULTS` and `TOP_RESULTS` at the ECO results of r13 and r33 | `TARGET cells_all_levels 221013 174600..213400 FAIL`, against 189013 PASS without the edit |
| a missing top | `TOP_RESULTS=build/checks/no_such_folder` | every target of the top `none ... FAIL` |

The IR reports name `ir/final_stand_in.txt` with its SHA-256 as the database that they judged, so the script
takes them as current. In `latency_skewed/` bank 2's clock pin is 80 ps late and the view's clock tree paths are
60 ps early.

## DRC markers on macro pins

`nested_pins_markers.txt` holds three of r19's `M4.W.3` markers and one at (10, 10) um, off every macro pin. With r19's
final GDS, `scripts/checks/nested_pins.py` reports `nested_pins: FAIL, 3 of 4 M4.W.3 markers on the M4 supply pins of
4 fakeram_256x128, 16 fakeram7_64x28` on it, against `PASS, 747 of 747` on the sign-off run's own markers.

## Scan structure

`scan_structure_edit.tcl` writes a copy of a final netlist with one fault, named by its first argument, and
`scripts/checks/scan_structure.tcl` must fail on that copy. Each case was run once on the bank's final netlist (r13) and
r33's top netlist, with the copies in `build/checks/`. A bank case is checked alone, and a top case with the bank's
netlist before it.

```
tclsh tests/cases/checks/scan_structure_edit.tcl CASE build/checks/CASE.v BANK_NETLIST [TOP_NETLIST]
tclsh scripts/checks/scan_structure.tcl [BANK_NETLIST] build/checks/CASE.v
```

| case | edit | line seen |
|---|---|---|
| `lockup_to_data` | top: D of the scan flop `_86457_` on the output net of `scan_lockup_0_0` | `SCAN_STRUCTURE ERROR vmu: scan_lockup_0_0 reaches _86457_/D (SDFHx1_ASAP7_75t_L)` |
| `scan_enable_inverted` | bank: SE of one scan flop through a new `INVx1` | `SCAN_STRUCTURE ERROR vmu_bank: u_queue.entry_data[0][9]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_L) comes from scan_enable_inverter/Y (INVx1_ASAP7_75t_R), not from scan_en through buffers (enable pins behind it: 1)` |
| `gate_enable_test_mode` | bank: SE of the clock gate `_41327_` on `test_mode` | `SCAN_STRUCTURE ERROR vmu_bank: _41327_/SE (ICGx1_ASAP7_75t_R) comes from port test_mode, ...` |
| `block_enable_tied` | top: `scan_en` of `u_bank3` on `1'b0` | `SCAN_STRUCTURE ERROR vmu: u_bank3/scan_en (vmu_bank) comes from the constant 1'b0, ...` |
| `positional_pin` | bank: SI of `_41380_` connected by position | `cannot parse the connections of _41380_ in module vmu_bank` |
| a truncated netlist | the first 1,000,000 bytes of the bank's netlist | `cannot parse in module vmu_bank: NOR2x1_ASAP7_75t_R _` |
| a missing netlist | `build/checks/no_such.v` | `cannot read netlist build/checks/no_such.v` |

Every case ends in `SCAN_STRUCTURE FAIL` with exit status 1. The same script gives `SCAN_STRUCTURE PASS` on the two
netlists as they are.
