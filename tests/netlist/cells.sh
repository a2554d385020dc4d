#!/usr/bin/env bash
# Kit cell models for the netlist simulations, in every threshold voltage that the flow uses
set -euo pipefail

output=$1
kit=${CELL_MODELS:-/opt/orfs/flow/platforms/asap7/verilog/stdcell}
mkdir -p "$(dirname "$output")"

# The kit has RVT models only, so the LVT and SLVT names are made from them. Flop and latch outputs get 20 ps,
# because every other cell has zero delay and a flop behind a deeper clock tree can otherwise see its
# neighbour's new state at the same edge.
{
  for threshold in R L SL; do
    for file in "$kit"/asap7sc7p5t_*.v "$kit"/empty.v; do
      [ -f "$file" ] || { echo "cells.sh: $file missing" >&2; exit 1; }
      sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$threshold/g" \
          -e 's/^\(\s*\)buf (\(QN\?\), int_fwire_\(IQN\?\));/\1buf #0.02 (\2, int_fwire_\3);/' "$file"
    done
  done
} > "$output.tmp"

delayed=$(grep -c 'buf #0.02' "$output.tmp" || true)
if [ "$delayed" -lt 69 ]; then
  echo "cells.sh: only $delayed flop and latch outputs delayed, the kit models have changed" >&2
  exit 1
fi
mv "$output.tmp" "$output"
