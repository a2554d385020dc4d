# Alpamayo-VMU bank partition: the specification's limits

kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 0.7

# core clock, scan shift
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# core clock, at speed
[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 0.938
uncertainty_ns = [0.008, 0.028]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# peak power: unit-stride hit stream with refills at full fabric rate
[power]
corner = "SS"
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"
macro_mw.fakeram_256x128 = 5.0
macro_mw.fakeram7_64x28 = 1.0
