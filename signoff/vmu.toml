include = "signoff/vmu.limits.toml"
design = "designs/vmu.json"

[vars]
bank = "build/flow-bank/results/asap7/vmu_bank/base"

[files]
synth = "build/flow-top/results/asap7/vmu/base/1_2_yosys.v"
odb = "build/flow-top/results/asap7/vmu/base/6_final.odb"
gds = "build/flow-top/results/asap7/vmu/base/6_final.gds"

# Test ports, with budgets of the specification: scan data against clk, the TAP against tck
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
modes = ["func", "shift", "bist", "tap"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["tms", "tdi", "tdo"]
modes = ["func", "shift", "bist", "tap"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Clocks and asynchronous resets
[[timing.port]]
name = ["clk", "reg_clk", "tck", "rst_n", "reg_rst_n", "trst_n"]
modes = ["func", "shift", "bist", "tap"]
driver = "BUFx4_ASAP7_75t_R"

[[mode]]
name = "func"
sdc = ["constraints/vmu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vmu_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/vmu_bist.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/vmu_tap.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/ram/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/ram/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/ram/vmu_ram_fault_pkg.sv", "models/ram/fakeram7_64x256.sv"]

[[macro]]
name = "vmu_bank"
lef = "$bank/vmu_bank.lef"
gds = "$bank/6_final.gds"
lib = { slow = "$bank/vmu_bank_slow.lib", typical = "$bank/vmu_bank_typical.lib", fast = "$bank/vmu_bank_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by the flow after synthesis"
