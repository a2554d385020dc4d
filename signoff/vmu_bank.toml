include = "signoff/vmu_bank.limits.toml"
design = "designs/vmu_bank.json"

[files]
synth = "build/flow-bank/results/asap7/vmu_bank/base/1_2_yosys.v"
odb = "build/flow-bank/results/asap7/vmu_bank/eco/6_final.odb"
gds = "build/flow-bank/results/asap7/vmu_bank/eco/6_final.gds"

# Port budgets of the bank edge: of the 910 ps after uncertainty, 500 go to the top's side of the channel
[[timing.port]]
name = ["req_*", "ld_*", "miss_*", "fill_*", "prot_*", "wr_*", "bist_*", "rst_n", "scan_en", "test_mode"]
modes = ["func", "shift", "bist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# A bank chain ends on a lockup latch that opens on the falling edge, so scan_in arrives late and scan_out leaves early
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

[[mode]]
name = "func"
sdc = ["constraints/vmu_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vmu_bank_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/vmu_bank_bist.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/ram/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/ram/fakeram7_64x28.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by the flow after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, transparent while the clock is low, one where each chain leaves the bank"

[[allow]]
what = "unread_input"
names = ["fill_mask", "test_mode"]
reason = "fill_mask is held at 0 by the top and unused (partition contract), and the bank has no test clocking of its own, so test_mode only stands in the contract for a later use"
