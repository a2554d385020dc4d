include = ["signoff/vmu.limits.toml", "$bumps"]
design = "designs/vmu.json"

[vars]
# An IR analysis of another bump array names its own table with -D bumps=FILE.
bumps = "signoff/vmu_bumps.toml"
bank = "build/flow-bank/results/asap7/vmu_bank/base"

[files]
synth = "build/flow-top/results/asap7/vmu/base/1_2_yosys.v"
odb = "build/flow-top/results/asap7/vmu/eco/6_final.odb"
gds = "build/flow-top/results/asap7/vmu/eco/6_final.gds"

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
gds = "build/flow-bank/results/asap7/vmu_bank/eco/6_final.gds"
lib = { slow = "$bank/vmu_bank_slow.lib", typical = "$bank/vmu_bank_typical.lib", fast = "$bank/vmu_bank_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by the flow after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, transparent while the clock is low, where a chain changes clock tree"

[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_arid[*]", "axi_awid[*]", "axi_arlen[*]", "axi_awlen[*]", "axi_arsize[*]", "axi_awsize[*]", "axi_arburst[*]", "axi_awburst[*]", "axi_arcache[*]", "axi_awcache[*]", "axi_arprot[*]", "axi_awprot[*]", "axi_wlast"]
reason = "fixed AXI fields of the interface: line-aligned reads and 32-byte-aligned writes, ID 0, two 32-byte read beats and one write beat, INCR, cache 4'b0011, prot 3'b000"

[[allow]]
what = "unread_input"
names = ["axi_rid[*]", "axi_bid[*]", "axi_rlast", "reg_addr[0]", "reg_addr[1]", "reg_wdata[*]"]
reason = "every AXI ID is 0 and responses come in order, so IDs are not compared, and the two read beats are counted; the register port ignores address bits 1:0, and only CONTROL bits 1:0 are writable"

# Clock-domain crossings
# Registers are named as in the synthesised netlist, where a register that drives
# a module output takes the output's name (u_tap.mbist_status_req, u_bist.status).
[[crossing]]
scheme = "synchroniser"
from = ["u_bist.status_ack", "u_tap.mbist_status_req", "u_tap.mbist_start", "u_regs.u_port.xfer_req", "u_regs.u_file.xfer_ack"]
reason = "two-flop synchronisers: the BIST status handshake's acknowledge into tck and its request into clk, the TAP's start into clk, and the register port's request into clk and its acknowledge into reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_port.xfer_write", "u_regs.u_port.xfer_wdata", "u_regs.u_port.xfer_addr"]
reason = "held by the register port from the rise of xfer_req until the acknowledge; the clk side takes them on its synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_file.xfer_rdata"]
reason = "held by the clk side from the cycle it raises xfer_ack; the register port takes it on its synchronised acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_bist.status"]
reason = "the BIST controller's status word, held while the TAP's synchronised request is high; the TAP loads it on its synchronised acknowledge, so every bit comes from one clk cycle"

# Resets
[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_tap.dr_shift", "u_tap.instruction", "u_tap.ir_shift", "u_tap.mbist_start", "u_tap.state", "u_tap.mbist_status_req", "u_tap.status_word", "u_tap.tdo"]
reason = "the TAP's registers take trst_n as an asynchronous reset, so the TAP resets with tck stopped (IEEE 1149.1)"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
reason = "the TAP's synchroniser of the status acknowledge takes trst_n as its reset"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func", "bist"]
reason = "each reset is released through the synchroniser of its domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["tap", "shift"]
reason = "with test_mode at 1 the reset synchronisers pass their input straight through, so scan controls the resets"
