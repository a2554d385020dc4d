# Alpamayo-VMU

Alpamayo-VMU is the vector memory unit of an in-order vector processor. It takes
decoded unit-stride, strided and indexed vector loads and stores from the
sequencer, serves them from a 16 KB virtually tagged line buffer (64-byte lines,
4 ways over 64 sets, sliced 16 bytes per bank across four bank partitions), and
goes to the memory fabric over a 256-bit AXI4 port on a miss or a store. Stores
write through. It is built in ASAP7 at 1.066 GHz with 25 SRAM macros, scan, an
IEEE 1149.1 TAP and a March C- memory BIST, as one top level (`vmu`) with four
identical hardened bank partitions (`vmu_bank`).

LAYOUT_PICTURE

## Status

STATUS_TEXT

## Targets and measured results

RESULTS_TABLE

## Using the repository

| command | what it does |
|---|---|
| `.ci/run` | the CI test command: `make ci` |
| `make ci` | locked limits, design and testbench checks of both levels (`signoff run --only lock,design,bench`), unit benches, the four-state reset run, the bank through global placement with its floorplan and scan checks, and `signoff run --early` on both levels |
| `make model` | the two Murphi protocol models (outside CI; needs the Debian package rumur) |
| `make bank-place`, `make top-place` | the flow of each level through placement |

The tools the project needs are the installed `signoff` command (the project's
sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`),
Verilator, Icarus Verilog, and rumur for the protocol models. `build/` holds every
result and starts empty.

## Documents

The specification is in `doc/`: `spec.rst` (the design, floorplan, clocking and
budgets), `interface.rst` (every port and register), `partition.rst` (the bank
edge), `ordering.rst` (ordering rules and the protocol models), `verification.rst`
(the test plan), `design_review.rst` and `integration.rst`. Run records are in
`runs/`.
