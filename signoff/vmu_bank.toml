include = "signoff/vmu_bank.limits.toml"
design = "designs/vmu_bank.json"

[files]
synth = "build/flow-bank/results/asap7/vmu_bank/base/1_synth.v"
odb = "build/flow-bank/results/asap7/vmu_bank/base/6_final.odb"
gds = "build/flow-bank/results/asap7/vmu_bank/base/6_final.gds"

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
