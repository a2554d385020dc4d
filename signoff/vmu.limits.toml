# Alpamayo-VMU top level: the specification's limits

kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 1.7

[timing]
max_delay_ns = 0.938

# core clock, scan shift
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# core clock, at speed
[[timing.clock]]
name = ["clk"]
modes = ["func", "bist", "tap"]
period_ns = 0.938
uncertainty_ns = [0.008, 0.028]

# register port clock; in shift and tap its domain runs on clk through the test clock mux
[[timing.clock]]
name = ["reg_clk"]
modes = ["func", "bist"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["tck"]
modes = ["func", "shift", "bist", "tap"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.028]

# memory fabric
[[timing.port]]
name = ["axi_*"]
modes = ["func", "shift", "bist", "tap"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# lane ports
[[timing.port]]
name = ["lane*"]
modes = ["func", "shift", "bist", "tap"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# command port
[[timing.port]]
name = ["cmd_*"]
modes = ["func", "shift", "bist", "tap"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# MMU miss port
[[timing.port]]
name = ["mmu_*"]
modes = ["func", "shift", "bist", "tap"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# register port, against reg_clk, and against clk at the shift period
[[timing.port]]
name = ["reg_*"]
modes = ["func", "shift", "bist"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# register port in TAP access: its domain runs on clk at speed, the host holds
# its inputs low and nothing samples its outputs, so it is timed without a budget
[[timing.port]]
name = ["reg_*"]
modes = ["tap"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# peak power: unit-stride hit stream with refills at full fabric rate
[power]
corner = "SS"
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"
macro_mw.fakeram7_64x256 = 4.0
macro_mw.fakeram7_64x28 = 1.0

# hit throughput, unit-stride
[[goal]]
figure = "bench_min_hit_bytes_per_cycle"
min = 64.0

# hit throughput, elements without bank conflicts
[[goal]]
figure = "bench_min_hit_elements_per_cycle"
min = 4.0

[[goal]]
figure = "bench_max_load_hit_latency_cycles"
max = 10.0

# miss with a TLB hit, command to AR
[[goal]]
figure = "bench_max_miss_address_latency_cycles"
max = 11.0

# March C- from the TAP, every macro reported
[[goal]]
figure = "bench_max_bist_cycles"
max = 4999.0

# outline: a 2:1 rectangle (400 x 200 um at most) around four banks at 56%
# starting utilization in a row, channels of at most 10 um
[[goal]]
figure = "die_area_um2"
max = 80000.0
