include = "signoff/vmu.limits.toml"
design = "designs/vmu.json"

[vars]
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
[[crossing]]
scheme = "synchroniser"
from = ["u_bist.done", "u_bist.refused", "u_bist.running", "u_tap.mbist_start", "u_regs.u_port.xfer_req", "u_regs.u_file.xfer_ack"]
reason = "two-flop synchronisers: the BIST status into tck, the TAP's start into clk, and the register port's request into clk and its acknowledge into reg_clk"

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
from = ["u_bist.pass"]
reason = "the BIST results settle before done rises and are held through the next run; the TAP takes them only while its synchronised done bit is high"

# Resets
[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_tap.dr_shift", "u_tap.instruction", "u_tap.ir_shift", "u_tap.mbist_start", "u_tap.state", "u_tap.tdo"]
reason = "the TAP's registers take trst_n as an asynchronous reset, so the TAP resets with tck stopped (IEEE 1149.1)"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
reason = "the TAP's status synchroniser takes trst_n as its reset"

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

# Bump feed points of the checkerboard at 50 um pitch, written by flow/scripts/bump_sources.tcl from the top's
# floorplan (make -f flow/Makefile.inc top-bumps)
[power.sources]
VDD = [["M9", 20.500, 18.000], ["M9", 20.500, 19.000], ["M9", 20.500, 20.000], ["M9", 20.500, 21.000], ["M9", 20.500, 22.000], ["M9", 20.500, 23.000], ["M9", 20.500, 24.000], ["M9", 20.500, 25.000], ["M9", 20.500, 26.000], ["M9", 20.500, 27.000], ["M9", 20.500, 28.000], ["M9", 20.500, 29.000], ["M9", 20.500, 30.000], ["M9", 20.500, 31.000], ["M9", 20.500, 32.000], ["M9", 25.500, 18.000], ["M9", 25.500, 19.000], ["M9", 25.500, 20.000], ["M9", 25.500, 21.000], ["M9", 25.500, 22.000], ["M9", 25.500, 23.000], ["M9", 25.500, 24.000], ["M9", 25.500, 25.000], ["M9", 25.500, 26.000], ["M9", 25.500, 27.000], ["M9", 25.500, 28.000], ["M9", 25.500, 29.000], ["M9", 25.500, 30.000], ["M9", 25.500, 31.000], ["M9", 25.500, 32.000], ["M9", 30.500, 18.000], ["M9", 30.500, 19.000], ["M9", 30.500, 20.000], ["M9", 30.500, 21.000], ["M9", 30.500, 22.000], ["M9", 30.500, 23.000], ["M9", 30.500, 24.000], ["M9", 30.500, 25.000], ["M9", 30.500, 26.000], ["M9", 30.500, 27.000], ["M9", 30.500, 28.000], ["M9", 30.500, 29.000], ["M9", 30.500, 30.000], ["M9", 30.500, 31.000], ["M9", 30.500, 32.000], ["M9", 20.500, 118.000], ["M9", 20.500, 119.000], ["M9", 20.500, 120.000], ["M9", 20.500, 121.000], ["M9", 20.500, 122.000], ["M9", 20.500, 123.000], ["M9", 20.500, 124.000], ["M9", 20.500, 125.000], ["M9", 20.500, 126.000], ["M9", 20.500, 127.000], ["M9", 20.500, 128.000], ["M9", 20.500, 129.000], ["M9", 20.500, 130.000], ["M9", 20.500, 131.000], ["M9", 20.500, 132.000], ["M9", 25.500, 118.000], ["M9", 25.500, 119.000], ["M9", 25.500, 120.000], ["M9", 25.500, 121.000], ["M9", 25.500, 122.000], ["M9", 25.500, 123.000], ["M9", 25.500, 124.000], ["M9", 25.500, 125.000], ["M9", 25.500, 126.000], ["M9", 25.500, 127.000], ["M9", 25.500, 128.000], ["M9", 25.500, 129.000], ["M9", 25.500, 130.000], ["M9", 25.500, 131.000], ["M9", 25.500, 132.000], ["M9", 30.500, 118.000], ["M9", 30.500, 119.000], ["M9", 30.500, 120.000], ["M9", 30.500, 121.000], ["M9", 30.500, 122.000], ["M9", 30.500, 123.000], ["M9", 30.500, 124.000], ["M9", 30.500, 125.000], ["M9", 30.500, 126.000], ["M9", 30.500, 127.000], ["M9", 30.500, 128.000], ["M9", 30.500, 129.000], ["M9", 30.500, 130.000], ["M9", 30.500, 131.000], ["M9", 30.500, 132.000], ["M9", 70.500, 68.000], ["M9", 70.500, 69.000], ["M9", 70.500, 70.000], ["M9", 70.500, 71.000], ["M9", 70.500, 72.000], ["M9", 70.500, 73.000], ["M9", 70.500, 74.000], ["M9", 70.500, 75.000], ["M9", 70.500, 76.000], ["M9", 70.500, 77.000], ["M9", 70.500, 78.000], ["M9", 70.500, 79.000], ["M9", 70.500, 80.000], ["M9", 70.500, 81.000], ["M9", 70.500, 82.000], ["M9", 75.500, 68.000], ["M9", 75.500, 69.000], ["M9", 75.500, 70.000], ["M9", 75.500, 71.000], ["M9", 75.500, 72.000], ["M9", 75.500, 73.000], ["M9", 75.500, 74.000], ["M9", 75.500, 75.000], ["M9", 75.500, 76.000], ["M9", 75.500, 77.000], ["M9", 75.500, 78.000], ["M9", 75.500, 79.000], ["M9", 75.500, 80.000], ["M9", 75.500, 81.000], ["M9", 75.500, 82.000], ["M9", 80.500, 68.000], ["M9", 80.500, 69.000], ["M9", 80.500, 70.000], ["M9", 80.500, 71.000], ["M9", 80.500, 72.000], ["M9", 80.500, 73.000], ["M9", 80.500, 74.000], ["M9", 80.500, 75.000], ["M9", 80.500, 76.000], ["M9", 80.500, 77.000], ["M9", 80.500, 78.000], ["M9", 80.500, 79.000], ["M9", 80.500, 80.000], ["M9", 80.500, 81.000], ["M9", 80.500, 82.000], ["M9", 70.500, 168.000], ["M9", 70.500, 169.000], ["M9", 70.500, 170.000], ["M9", 70.500, 171.000], ["M9", 70.500, 172.000], ["M9", 70.500, 173.000], ["M9", 70.500, 174.000], ["M9", 70.500, 175.000], ["M9", 70.500, 176.000], ["M9", 70.500, 177.000], ["M9", 70.500, 178.000], ["M9", 70.500, 179.000], ["M9", 70.500, 180.000], ["M9", 70.500, 181.000], ["M9", 70.500, 182.000], ["M9", 75.500, 168.000], ["M9", 75.500, 169.000], ["M9", 75.500, 170.000], ["M9", 75.500, 171.000], ["M9", 75.500, 172.000], ["M9", 75.500, 173.000], ["M9", 75.500, 174.000], ["M9", 75.500, 175.000], ["M9", 75.500, 176.000], ["M9", 75.500, 177.000], ["M9", 75.500, 178.000], ["M9", 75.500, 179.000], ["M9", 75.500, 180.000], ["M9", 75.500, 181.000], ["M9", 75.500, 182.000], ["M9", 80.500, 168.000], ["M9", 80.500, 169.000], ["M9", 80.500, 170.000], ["M9", 80.500, 171.000], ["M9", 80.500, 172.000], ["M9", 80.500, 173.000], ["M9", 80.500, 174.000], ["M9", 80.500, 175.000], ["M9", 80.500, 176.000], ["M9", 80.500, 177.000], ["M9", 80.500, 178.000], ["M9", 80.500, 179.000], ["M9", 80.500, 180.000], ["M9", 80.500, 181.000], ["M9", 80.500, 182.000], ["M9", 120.500, 18.000], ["M9", 120.500, 19.000], ["M9", 120.500, 20.000], ["M9", 120.500, 21.000], ["M9", 120.500, 22.000], ["M9", 120.500, 23.000], ["M9", 120.500, 24.000], ["M9", 120.500, 25.000], ["M9", 120.500, 26.000], ["M9", 120.500, 27.000], ["M9", 120.500, 28.000], ["M9", 120.500, 29.000], ["M9", 120.500, 30.000], ["M9", 120.500, 31.000], ["M9", 120.500, 32.000], ["M9", 125.500, 18.000], ["M9", 125.500, 19.000], ["M9", 125.500, 20.000], ["M9", 125.500, 21.000], ["M9", 125.500, 22.000], ["M9", 125.500, 23.000], ["M9", 125.500, 24.000], ["M9", 125.500, 25.000], ["M9", 125.500, 26.000], ["M9", 125.500, 27.000], ["M9", 125.500, 28.000], ["M9", 125.500, 29.000], ["M9", 125.500, 30.000], ["M9", 125.500, 31.000], ["M9", 125.500, 32.000], ["M9", 130.500, 18.000], ["M9", 130.500, 19.000], ["M9", 130.500, 20.000], ["M9", 130.500, 21.000], ["M9", 130.500, 22.000], ["M9", 130.500, 23.000], ["M9", 130.500, 24.000], ["M9", 130.500, 25.000], ["M9", 130.500, 26.000], ["M9", 130.500, 27.000], ["M9", 130.500, 28.000], ["M9", 130.500, 29.000], ["M9", 130.500, 30.000], ["M9", 130.500, 31.000], ["M9", 130.500, 32.000], ["M9", 120.500, 118.000], ["M9", 120.500, 119.000], ["M9", 120.500, 120.000], ["M9", 120.500, 121.000], ["M9", 120.500, 122.000], ["M9", 120.500, 123.000], ["M9", 120.500, 124.000], ["M9", 120.500, 125.000], ["M9", 120.500, 126.000], ["M9", 120.500, 127.000], ["M9", 120.500, 128.000], ["M9", 120.500, 129.000], ["M9", 120.500, 130.000], ["M9", 120.500, 131.000], ["M9", 120.500, 132.000], ["M9", 125.500, 118.000], ["M9", 125.500, 119.000], ["M9", 125.500, 120.000], ["M9", 125.500, 121.000], ["M9", 125.500, 122.000], ["M9", 125.500, 123.000], ["M9", 125.500, 124.000], ["M9", 125.500, 125.000], ["M9", 125.500, 126.000], ["M9", 125.500, 127.000], ["M9", 125.500, 128.000], ["M9", 125.500, 129.000], ["M9", 125.500, 130.000], ["M9", 125.500, 131.000], ["M9", 125.500, 132.000], ["M9", 130.500, 118.000], ["M9", 130.500, 119.000], ["M9", 130.500, 120.000], ["M9", 130.500, 121.000], ["M9", 130.500, 122.000], ["M9", 130.500, 123.000], ["M9", 130.500, 124.000], ["M9", 130.500, 125.000], ["M9", 130.500, 126.000], ["M9", 130.500, 127.000], ["M9", 130.500, 128.000], ["M9", 130.500, 129.000], ["M9", 130.500, 130.000], ["M9", 130.500, 131.000], ["M9", 130.500, 132.000], ["M9", 170.500, 68.000], ["M9", 170.500, 69.000], ["M9", 170.500, 70.000], ["M9", 170.500, 71.000], ["M9", 170.500, 72.000], ["M9", 170.500, 73.000], ["M9", 170.500, 74.000], ["M9", 170.500, 75.000], ["M9", 170.500, 76.000], ["M9", 170.500, 77.000], ["M9", 170.500, 78.000], ["M9", 170.500, 79.000], ["M9", 170.500, 80.000], ["M9", 170.500, 81.000], ["M9", 170.500, 82.000], ["M9", 175.500, 68.000], ["M9", 175.500, 69.000], ["M9", 175.500, 70.000], ["M9", 175.500, 71.000], ["M9", 175.500, 72.000], ["M9", 175.500, 73.000], ["M9", 175.500, 74.000], ["M9", 175.500, 75.000], ["M9", 175.500, 76.000], ["M9", 175.500, 77.000], ["M9", 175.500, 78.000], ["M9", 175.500, 79.000], ["M9", 175.500, 80.000], ["M9", 175.500, 81.000], ["M9", 175.500, 82.000], ["M9", 180.500, 68.000], ["M9", 180.500, 69.000], ["M9", 180.500, 70.000], ["M9", 180.500, 71.000], ["M9", 180.500, 72.000], ["M9", 180.500, 73.000], ["M9", 180.500, 74.000], ["M9", 180.500, 75.000], ["M9", 180.500, 76.000], ["M9", 180.500, 77.000], ["M9", 180.500, 78.000], ["M9", 180.500, 79.000], ["M9", 180.500, 80.000], ["M9", 180.500, 81.000], ["M9", 180.500, 82.000], ["M9", 170.500, 168.000], ["M9", 170.500, 169.000], ["M9", 170.500, 170.000], ["M9", 170.500, 171.000], ["M9", 170.500, 172.000], ["M9", 170.500, 173.000], ["M9", 170.500, 174.000], ["M9", 170.500, 175.000], ["M9", 170.500, 176.000], ["M9", 170.500, 177.000], ["M9", 170.500, 178.000], ["M9", 170.500, 179.000], ["M9", 170.500, 180.000], ["M9", 170.500, 181.000], ["M9", 170.500, 182.000], ["M9", 175.500, 168.000], ["M9", 175.500, 169.000], ["M9", 175.500, 170.000], ["M9", 175.500, 171.000], ["M9", 175.500, 172.000], ["M9", 175.500, 173.000], ["M9", 175.500, 174.000], ["M9", 175.500, 175.000], ["M9", 175.500, 176.000], ["M9", 175.500, 177.000], ["M9", 175.500, 178.000], ["M9", 175.500, 179.000], ["M9", 175.500, 180.000], ["M9", 175.500, 181.000], ["M9", 175.500, 182.000], ["M9", 180.500, 168.000], ["M9", 180.500, 169.000], ["M9", 180.500, 170.000], ["M9", 180.500, 171.000], ["M9", 180.500, 172.000], ["M9", 180.500, 173.000], ["M9", 180.500, 174.000], ["M9", 180.500, 175.000], ["M9", 180.500, 176.000], ["M9", 180.500, 177.000], ["M9", 180.500, 178.000], ["M9", 180.500, 179.000], ["M9", 180.500, 180.000], ["M9", 180.500, 181.000], ["M9", 180.500, 182.000], ["M9", 220.500, 18.000], ["M9", 220.500, 19.000], ["M9", 220.500, 20.000], ["M9", 220.500, 21.000], ["M9", 220.500, 22.000], ["M9", 220.500, 23.000], ["M9", 220.500, 24.000], ["M9", 220.500, 25.000], ["M9", 220.500, 26.000], ["M9", 220.500, 27.000], ["M9", 220.500, 28.000], ["M9", 220.500, 29.000], ["M9", 220.500, 30.000], ["M9", 220.500, 31.000], ["M9", 220.500, 32.000], ["M9", 225.500, 18.000], ["M9", 225.500, 19.000], ["M9", 225.500, 20.000], ["M9", 225.500, 21.000], ["M9", 225.500, 22.000], ["M9", 225.500, 23.000], ["M9", 225.500, 24.000], ["M9", 225.500, 25.000], ["M9", 225.500, 26.000], ["M9", 225.500, 27.000], ["M9", 225.500, 28.000], ["M9", 225.500, 29.000], ["M9", 225.500, 30.000], ["M9", 225.500, 31.000], ["M9", 225.500, 32.000], ["M9", 230.500, 18.000], ["M9", 230.500, 19.000], ["M9", 230.500, 20.000], ["M9", 230.500, 21.000], ["M9", 230.500, 22.000], ["M9", 230.500, 23.000], ["M9", 230.500, 24.000], ["M9", 230.500, 25.000], ["M9", 230.500, 26.000], ["M9", 230.500, 27.000], ["M9", 230.500, 28.000], ["M9", 230.500, 29.000], ["M9", 230.500, 30.000], ["M9", 230.500, 31.000], ["M9", 230.500, 32.000], ["M9", 220.500, 118.000], ["M9", 220.500, 119.000], ["M9", 220.500, 120.000], ["M9", 220.500, 121.000], ["M9", 220.500, 122.000], ["M9", 220.500, 123.000], ["M9", 220.500, 124.000], ["M9", 220.500, 125.000], ["M9", 220.500, 126.000], ["M9", 220.500, 127.000], ["M9", 220.500, 128.000], ["M9", 220.500, 129.000], ["M9", 220.500, 130.000], ["M9", 220.500, 131.000], ["M9", 220.500, 132.000], ["M9", 225.500, 118.000], ["M9", 225.500, 119.000], ["M9", 225.500, 120.000], ["M9", 225.500, 121.000], ["M9", 225.500, 122.000], ["M9", 225.500, 123.000], ["M9", 225.500, 124.000], ["M9", 225.500, 125.000], ["M9", 225.500, 126.000], ["M9", 225.500, 127.000], ["M9", 225.500, 128.000], ["M9", 225.500, 129.000], ["M9", 225.500, 130.000], ["M9", 225.500, 131.000], ["M9", 225.500, 132.000], ["M9", 230.500, 118.000], ["M9", 230.500, 119.000], ["M9", 230.500, 120.000], ["M9", 230.500, 121.000], ["M9", 230.500, 122.000], ["M9", 230.500, 123.000], ["M9", 230.500, 124.000], ["M9", 230.500, 125.000], ["M9", 230.500, 126.000], ["M9", 230.500, 127.000], ["M9", 230.500, 128.000], ["M9", 230.500, 129.000], ["M9", 230.500, 130.000], ["M9", 230.500, 131.000], ["M9", 230.500, 132.000], ["M9", 270.500, 68.000], ["M9", 270.500, 69.000], ["M9", 270.500, 70.000], ["M9", 270.500, 71.000], ["M9", 270.500, 72.000], ["M9", 270.500, 73.000], ["M9", 270.500, 74.000], ["M9", 270.500, 75.000], ["M9", 270.500, 76.000], ["M9", 270.500, 77.000], ["M9", 270.500, 78.000], ["M9", 270.500, 79.000], ["M9", 270.500, 80.000], ["M9", 270.500, 81.000], ["M9", 270.500, 82.000], ["M9", 275.500, 68.000], ["M9", 275.500, 69.000], ["M9", 275.500, 70.000], ["M9", 275.500, 71.000], ["M9", 275.500, 72.000], ["M9", 275.500, 73.000], ["M9", 275.500, 74.000], ["M9", 275.500, 75.000], ["M9", 275.500, 76.000], ["M9", 275.500, 77.000], ["M9", 275.500, 78.000], ["M9", 275.500, 79.000], ["M9", 275.500, 80.000], ["M9", 275.500, 81.000], ["M9", 275.500, 82.000], ["M9", 280.500, 68.000], ["M9", 280.500, 69.000], ["M9", 280.500, 70.000], ["M9", 280.500, 71.000], ["M9", 280.500, 72.000], ["M9", 280.500, 73.000], ["M9", 280.500, 74.000], ["M9", 280.500, 75.000], ["M9", 280.500, 76.000], ["M9", 280.500, 77.000], ["M9", 280.500, 78.000], ["M9", 280.500, 79.000], ["M9", 280.500, 80.000], ["M9", 280.500, 81.000], ["M9", 280.500, 82.000], ["M9", 270.500, 168.000], ["M9", 270.500, 169.000], ["M9", 270.500, 170.000], ["M9", 270.500, 171.000], ["M9", 270.500, 172.000], ["M9", 270.500, 173.000], ["M9", 270.500, 174.000], ["M9", 270.500, 175.000], ["M9", 270.500, 176.000], ["M9", 270.500, 177.000], ["M9", 270.500, 178.000], ["M9", 270.500, 179.000], ["M9", 270.500, 180.000], ["M9", 270.500, 181.000], ["M9", 270.500, 182.000], ["M9", 275.500, 168.000], ["M9", 275.500, 169.000], ["M9", 275.500, 170.000], ["M9", 275.500, 171.000], ["M9", 275.500, 172.000], ["M9", 275.500, 173.000], ["M9", 275.500, 174.000], ["M9", 275.500, 175.000], ["M9", 275.500, 176.000], ["M9", 275.500, 177.000], ["M9", 275.500, 178.000], ["M9", 275.500, 179.000], ["M9", 275.500, 180.000], ["M9", 275.500, 181.000], ["M9", 275.500, 182.000], ["M9", 280.500, 168.000], ["M9", 280.500, 169.000], ["M9", 280.500, 170.000], ["M9", 280.500, 171.000], ["M9", 280.500, 172.000], ["M9", 280.500, 173.000], ["M9", 280.500, 174.000], ["M9", 280.500, 175.000], ["M9", 280.500, 176.000], ["M9", 280.500, 177.000], ["M9", 280.500, 178.000], ["M9", 280.500, 179.000], ["M9", 280.500, 180.000], ["M9", 280.500, 181.000], ["M9", 280.500, 182.000], ["M9", 320.500, 18.000], ["M9", 320.500, 19.000], ["M9", 320.500, 20.000], ["M9", 320.500, 21.000], ["M9", 320.500, 22.000], ["M9", 320.500, 23.000], ["M9", 320.500, 24.000], ["M9", 320.500, 25.000], ["M9", 320.500, 26.000], ["M9", 320.500, 27.000], ["M9", 320.500, 28.000], ["M9", 320.500, 29.000], ["M9", 320.500, 30.000], ["M9", 320.500, 31.000], ["M9", 320.500, 32.000], ["M9", 325.500, 18.000], ["M9", 325.500, 19.000], ["M9", 325.500, 20.000], ["M9", 325.500, 21.000], ["M9", 325.500, 22.000], ["M9", 325.500, 23.000], ["M9", 325.500, 24.000], ["M9", 325.500, 25.000], ["M9", 325.500, 26.000], ["M9", 325.500, 27.000], ["M9", 325.500, 28.000], ["M9", 325.500, 29.000], ["M9", 325.500, 30.000], ["M9", 325.500, 31.000], ["M9", 325.500, 32.000], ["M9", 330.500, 18.000], ["M9", 330.500, 19.000], ["M9", 330.500, 20.000], ["M9", 330.500, 21.000], ["M9", 330.500, 22.000], ["M9", 330.500, 23.000], ["M9", 330.500, 24.000], ["M9", 330.500, 25.000], ["M9", 330.500, 26.000], ["M9", 330.500, 27.000], ["M9", 330.500, 28.000], ["M9", 330.500, 29.000], ["M9", 330.500, 30.000], ["M9", 330.500, 31.000], ["M9", 330.500, 32.000], ["M9", 320.500, 118.000], ["M9", 320.500, 119.000], ["M9", 320.500, 120.000], ["M9", 320.500, 121.000], ["M9", 320.500, 122.000], ["M9", 320.500, 123.000], ["M9", 320.500, 124.000], ["M9", 320.500, 125.000], ["M9", 320.500, 126.000], ["M9", 320.500, 127.000], ["M9", 320.500, 128.000], ["M9", 320.500, 129.000], ["M9", 320.500, 130.000], ["M9", 320.500, 131.000], ["M9", 320.500, 132.000], ["M9", 325.500, 118.000], ["M9", 325.500, 119.000], ["M9", 325.500, 120.000], ["M9", 325.500, 121.000], ["M9", 325.500, 122.000], ["M9", 325.500, 123.000], ["M9", 325.500, 124.000], ["M9", 325.500, 125.000], ["M9", 325.500, 126.000], ["M9", 325.500, 127.000], ["M9", 325.500, 128.000], ["M9", 325.500, 129.000], ["M9", 325.500, 130.000], ["M9", 325.500, 131.000], ["M9", 325.500, 132.000], ["M9", 330.500, 118.000], ["M9", 330.500, 119.000], ["M9", 330.500, 120.000], ["M9", 330.500, 121.000], ["M9", 330.500, 122.000], ["M9", 330.500, 123.000], ["M9", 330.500, 124.000], ["M9", 330.500, 125.000], ["M9", 330.500, 126.000], ["M9", 330.500, 127.000], ["M9", 330.500, 128.000], ["M9", 330.500, 129.000], ["M9", 330.500, 130.000], ["M9", 330.500, 131.000], ["M9", 330.500, 132.000]]
VSS = [["M9", 18.000, 68.000], ["M9", 18.000, 69.000], ["M9", 18.000, 70.000], ["M9", 18.000, 71.000], ["M9", 18.000, 72.000], ["M9", 18.000, 73.000], ["M9", 18.000, 74.000], ["M9", 18.000, 75.000], ["M9", 18.000, 76.000], ["M9", 18.000, 77.000], ["M9", 18.000, 78.000], ["M9", 18.000, 79.000], ["M9", 18.000, 80.000], ["M9", 18.000, 81.000], ["M9", 18.000, 82.000], ["M9", 23.000, 68.000], ["M9", 23.000, 69.000], ["M9", 23.000, 70.000], ["M9", 23.000, 71.000], ["M9", 23.000, 72.000], ["M9", 23.000, 73.000], ["M9", 23.000, 74.000], ["M9", 23.000, 75.000], ["M9", 23.000, 76.000], ["M9", 23.000, 77.000], ["M9", 23.000, 78.000], ["M9", 23.000, 79.000], ["M9", 23.000, 80.000], ["M9", 23.000, 81.000], ["M9", 23.000, 82.000], ["M9", 28.000, 68.000], ["M9", 28.000, 69.000], ["M9", 28.000, 70.000], ["M9", 28.000, 71.000], ["M9", 28.000, 72.000], ["M9", 28.000, 73.000], ["M9", 28.000, 74.000], ["M9", 28.000, 75.000], ["M9", 28.000, 76.000], ["M9", 28.000, 77.000], ["M9", 28.000, 78.000], ["M9", 28.000, 79.000], ["M9", 28.000, 80.000], ["M9", 28.000, 81.000], ["M9", 28.000, 82.000], ["M9", 18.000, 168.000], ["M9", 18.000, 169.000], ["M9", 18.000, 170.000], ["M9", 18.000, 171.000], ["M9", 18.000, 172.000], ["M9", 18.000, 173.000], ["M9", 18.000, 174.000], ["M9", 18.000, 175.000], ["M9", 18.000, 176.000], ["M9", 18.000, 177.000], ["M9", 18.000, 178.000], ["M9", 18.000, 179.000], ["M9", 18.000, 180.000], ["M9", 18.000, 181.000], ["M9", 18.000, 182.000], ["M9", 23.000, 168.000], ["M9", 23.000, 169.000], ["M9", 23.000, 170.000], ["M9", 23.000, 171.000], ["M9", 23.000, 172.000], ["M9", 23.000, 173.000], ["M9", 23.000, 174.000], ["M9", 23.000, 175.000], ["M9", 23.000, 176.000], ["M9", 23.000, 177.000], ["M9", 23.000, 178.000], ["M9", 23.000, 179.000], ["M9", 23.000, 180.000], ["M9", 23.000, 181.000], ["M9", 23.000, 182.000], ["M9", 28.000, 168.000], ["M9", 28.000, 169.000], ["M9", 28.000, 170.000], ["M9", 28.000, 171.000], ["M9", 28.000, 172.000], ["M9", 28.000, 173.000], ["M9", 28.000, 174.000], ["M9", 28.000, 175.000], ["M9", 28.000, 176.000], ["M9", 28.000, 177.000], ["M9", 28.000, 178.000], ["M9", 28.000, 179.000], ["M9", 28.000, 180.000], ["M9", 28.000, 181.000], ["M9", 28.000, 182.000], ["M9", 68.000, 18.000], ["M9", 68.000, 19.000], ["M9", 68.000, 20.000], ["M9", 68.000, 21.000], ["M9", 68.000, 22.000], ["M9", 68.000, 23.000], ["M9", 68.000, 24.000], ["M9", 68.000, 25.000], ["M9", 68.000, 26.000], ["M9", 68.000, 27.000], ["M9", 68.000, 28.000], ["M9", 68.000, 29.000], ["M9", 68.000, 30.000], ["M9", 68.000, 31.000], ["M9", 68.000, 32.000], ["M9", 73.000, 18.000], ["M9", 73.000, 19.000], ["M9", 73.000, 20.000], ["M9", 73.000, 21.000], ["M9", 73.000, 22.000], ["M9", 73.000, 23.000], ["M9", 73.000, 24.000], ["M9", 73.000, 25.000], ["M9", 73.000, 26.000], ["M9", 73.000, 27.000], ["M9", 73.000, 28.000], ["M9", 73.000, 29.000], ["M9", 73.000, 30.000], ["M9", 73.000, 31.000], ["M9", 73.000, 32.000], ["M9", 78.000, 18.000], ["M9", 78.000, 19.000], ["M9", 78.000, 20.000], ["M9", 78.000, 21.000], ["M9", 78.000, 22.000], ["M9", 78.000, 23.000], ["M9", 78.000, 24.000], ["M9", 78.000, 25.000], ["M9", 78.000, 26.000], ["M9", 78.000, 27.000], ["M9", 78.000, 28.000], ["M9", 78.000, 29.000], ["M9", 78.000, 30.000], ["M9", 78.000, 31.000], ["M9", 78.000, 32.000], ["M9", 68.000, 118.000], ["M9", 68.000, 119.000], ["M9", 68.000, 120.000], ["M9", 68.000, 121.000], ["M9", 68.000, 122.000], ["M9", 68.000, 123.000], ["M9", 68.000, 124.000], ["M9", 68.000, 125.000], ["M9", 68.000, 126.000], ["M9", 68.000, 127.000], ["M9", 68.000, 128.000], ["M9", 68.000, 129.000], ["M9", 68.000, 130.000], ["M9", 68.000, 131.000], ["M9", 68.000, 132.000], ["M9", 73.000, 118.000], ["M9", 73.000, 119.000], ["M9", 73.000, 120.000], ["M9", 73.000, 121.000], ["M9", 73.000, 122.000], ["M9", 73.000, 123.000], ["M9", 73.000, 124.000], ["M9", 73.000, 125.000], ["M9", 73.000, 126.000], ["M9", 73.000, 127.000], ["M9", 73.000, 128.000], ["M9", 73.000, 129.000], ["M9", 73.000, 130.000], ["M9", 73.000, 131.000], ["M9", 73.000, 132.000], ["M9", 78.000, 118.000], ["M9", 78.000, 119.000], ["M9", 78.000, 120.000], ["M9", 78.000, 121.000], ["M9", 78.000, 122.000], ["M9", 78.000, 123.000], ["M9", 78.000, 124.000], ["M9", 78.000, 125.000], ["M9", 78.000, 126.000], ["M9", 78.000, 127.000], ["M9", 78.000, 128.000], ["M9", 78.000, 129.000], ["M9", 78.000, 130.000], ["M9", 78.000, 131.000], ["M9", 78.000, 132.000], ["M9", 118.000, 68.000], ["M9", 118.000, 69.000], ["M9", 118.000, 70.000], ["M9", 118.000, 71.000], ["M9", 118.000, 72.000], ["M9", 118.000, 73.000], ["M9", 118.000, 74.000], ["M9", 118.000, 75.000], ["M9", 118.000, 76.000], ["M9", 118.000, 77.000], ["M9", 118.000, 78.000], ["M9", 118.000, 79.000], ["M9", 118.000, 80.000], ["M9", 118.000, 81.000], ["M9", 118.000, 82.000], ["M9", 123.000, 68.000], ["M9", 123.000, 69.000], ["M9", 123.000, 70.000], ["M9", 123.000, 71.000], ["M9", 123.000, 72.000], ["M9", 123.000, 73.000], ["M9", 123.000, 74.000], ["M9", 123.000, 75.000], ["M9", 123.000, 76.000], ["M9", 123.000, 77.000], ["M9", 123.000, 78.000], ["M9", 123.000, 79.000], ["M9", 123.000, 80.000], ["M9", 123.000, 81.000], ["M9", 123.000, 82.000], ["M9", 128.000, 68.000], ["M9", 128.000, 69.000], ["M9", 128.000, 70.000], ["M9", 128.000, 71.000], ["M9", 128.000, 72.000], ["M9", 128.000, 73.000], ["M9", 128.000, 74.000], ["M9", 128.000, 75.000], ["M9", 128.000, 76.000], ["M9", 128.000, 77.000], ["M9", 128.000, 78.000], ["M9", 128.000, 79.000], ["M9", 128.000, 80.000], ["M9", 128.000, 81.000], ["M9", 128.000, 82.000], ["M9", 118.000, 168.000], ["M9", 118.000, 169.000], ["M9", 118.000, 170.000], ["M9", 118.000, 171.000], ["M9", 118.000, 172.000], ["M9", 118.000, 173.000], ["M9", 118.000, 174.000], ["M9", 118.000, 175.000], ["M9", 118.000, 176.000], ["M9", 118.000, 177.000], ["M9", 118.000, 178.000], ["M9", 118.000, 179.000], ["M9", 118.000, 180.000], ["M9", 118.000, 181.000], ["M9", 118.000, 182.000], ["M9", 123.000, 168.000], ["M9", 123.000, 169.000], ["M9", 123.000, 170.000], ["M9", 123.000, 171.000], ["M9", 123.000, 172.000], ["M9", 123.000, 173.000], ["M9", 123.000, 174.000], ["M9", 123.000, 175.000], ["M9", 123.000, 176.000], ["M9", 123.000, 177.000], ["M9", 123.000, 178.000], ["M9", 123.000, 179.000], ["M9", 123.000, 180.000], ["M9", 123.000, 181.000], ["M9", 123.000, 182.000], ["M9", 128.000, 168.000], ["M9", 128.000, 169.000], ["M9", 128.000, 170.000], ["M9", 128.000, 171.000], ["M9", 128.000, 172.000], ["M9", 128.000, 173.000], ["M9", 128.000, 174.000], ["M9", 128.000, 175.000], ["M9", 128.000, 176.000], ["M9", 128.000, 177.000], ["M9", 128.000, 178.000], ["M9", 128.000, 179.000], ["M9", 128.000, 180.000], ["M9", 128.000, 181.000], ["M9", 128.000, 182.000], ["M9", 168.000, 18.000], ["M9", 168.000, 19.000], ["M9", 168.000, 20.000], ["M9", 168.000, 21.000], ["M9", 168.000, 22.000], ["M9", 168.000, 23.000], ["M9", 168.000, 24.000], ["M9", 168.000, 25.000], ["M9", 168.000, 26.000], ["M9", 168.000, 27.000], ["M9", 168.000, 28.000], ["M9", 168.000, 29.000], ["M9", 168.000, 30.000], ["M9", 168.000, 31.000], ["M9", 168.000, 32.000], ["M9", 173.000, 18.000], ["M9", 173.000, 19.000], ["M9", 173.000, 20.000], ["M9", 173.000, 21.000], ["M9", 173.000, 22.000], ["M9", 173.000, 23.000], ["M9", 173.000, 24.000], ["M9", 173.000, 25.000], ["M9", 173.000, 26.000], ["M9", 173.000, 27.000], ["M9", 173.000, 28.000], ["M9", 173.000, 29.000], ["M9", 173.000, 30.000], ["M9", 173.000, 31.000], ["M9", 173.000, 32.000], ["M9", 178.000, 18.000], ["M9", 178.000, 19.000], ["M9", 178.000, 20.000], ["M9", 178.000, 21.000], ["M9", 178.000, 22.000], ["M9", 178.000, 23.000], ["M9", 178.000, 24.000], ["M9", 178.000, 25.000], ["M9", 178.000, 26.000], ["M9", 178.000, 27.000], ["M9", 178.000, 28.000], ["M9", 178.000, 29.000], ["M9", 178.000, 30.000], ["M9", 178.000, 31.000], ["M9", 178.000, 32.000], ["M9", 168.000, 118.000], ["M9", 168.000, 119.000], ["M9", 168.000, 120.000], ["M9", 168.000, 121.000], ["M9", 168.000, 122.000], ["M9", 168.000, 123.000], ["M9", 168.000, 124.000], ["M9", 168.000, 125.000], ["M9", 168.000, 126.000], ["M9", 168.000, 127.000], ["M9", 168.000, 128.000], ["M9", 168.000, 129.000], ["M9", 168.000, 130.000], ["M9", 168.000, 131.000], ["M9", 168.000, 132.000], ["M9", 173.000, 118.000], ["M9", 173.000, 119.000], ["M9", 173.000, 120.000], ["M9", 173.000, 121.000], ["M9", 173.000, 122.000], ["M9", 173.000, 123.000], ["M9", 173.000, 124.000], ["M9", 173.000, 125.000], ["M9", 173.000, 126.000], ["M9", 173.000, 127.000], ["M9", 173.000, 128.000], ["M9", 173.000, 129.000], ["M9", 173.000, 130.000], ["M9", 173.000, 131.000], ["M9", 173.000, 132.000], ["M9", 178.000, 118.000], ["M9", 178.000, 119.000], ["M9", 178.000, 120.000], ["M9", 178.000, 121.000], ["M9", 178.000, 122.000], ["M9", 178.000, 123.000], ["M9", 178.000, 124.000], ["M9", 178.000, 125.000], ["M9", 178.000, 126.000], ["M9", 178.000, 127.000], ["M9", 178.000, 128.000], ["M9", 178.000, 129.000], ["M9", 178.000, 130.000], ["M9", 178.000, 131.000], ["M9", 178.000, 132.000], ["M9", 218.000, 68.000], ["M9", 218.000, 69.000], ["M9", 218.000, 70.000], ["M9", 218.000, 71.000], ["M9", 218.000, 72.000], ["M9", 218.000, 73.000], ["M9", 218.000, 74.000], ["M9", 218.000, 75.000], ["M9", 218.000, 76.000], ["M9", 218.000, 77.000], ["M9", 218.000, 78.000], ["M9", 218.000, 79.000], ["M9", 218.000, 80.000], ["M9", 218.000, 81.000], ["M9", 218.000, 82.000], ["M9", 223.000, 68.000], ["M9", 223.000, 69.000], ["M9", 223.000, 70.000], ["M9", 223.000, 71.000], ["M9", 223.000, 72.000], ["M9", 223.000, 73.000], ["M9", 223.000, 74.000], ["M9", 223.000, 75.000], ["M9", 223.000, 76.000], ["M9", 223.000, 77.000], ["M9", 223.000, 78.000], ["M9", 223.000, 79.000], ["M9", 223.000, 80.000], ["M9", 223.000, 81.000], ["M9", 223.000, 82.000], ["M9", 228.000, 68.000], ["M9", 228.000, 69.000], ["M9", 228.000, 70.000], ["M9", 228.000, 71.000], ["M9", 228.000, 72.000], ["M9", 228.000, 73.000], ["M9", 228.000, 74.000], ["M9", 228.000, 75.000], ["M9", 228.000, 76.000], ["M9", 228.000, 77.000], ["M9", 228.000, 78.000], ["M9", 228.000, 79.000], ["M9", 228.000, 80.000], ["M9", 228.000, 81.000], ["M9", 228.000, 82.000], ["M9", 218.000, 168.000], ["M9", 218.000, 169.000], ["M9", 218.000, 170.000], ["M9", 218.000, 171.000], ["M9", 218.000, 172.000], ["M9", 218.000, 173.000], ["M9", 218.000, 174.000], ["M9", 218.000, 175.000], ["M9", 218.000, 176.000], ["M9", 218.000, 177.000], ["M9", 218.000, 178.000], ["M9", 218.000, 179.000], ["M9", 218.000, 180.000], ["M9", 218.000, 181.000], ["M9", 218.000, 182.000], ["M9", 223.000, 168.000], ["M9", 223.000, 169.000], ["M9", 223.000, 170.000], ["M9", 223.000, 171.000], ["M9", 223.000, 172.000], ["M9", 223.000, 173.000], ["M9", 223.000, 174.000], ["M9", 223.000, 175.000], ["M9", 223.000, 176.000], ["M9", 223.000, 177.000], ["M9", 223.000, 178.000], ["M9", 223.000, 179.000], ["M9", 223.000, 180.000], ["M9", 223.000, 181.000], ["M9", 223.000, 182.000], ["M9", 228.000, 168.000], ["M9", 228.000, 169.000], ["M9", 228.000, 170.000], ["M9", 228.000, 171.000], ["M9", 228.000, 172.000], ["M9", 228.000, 173.000], ["M9", 228.000, 174.000], ["M9", 228.000, 175.000], ["M9", 228.000, 176.000], ["M9", 228.000, 177.000], ["M9", 228.000, 178.000], ["M9", 228.000, 179.000], ["M9", 228.000, 180.000], ["M9", 228.000, 181.000], ["M9", 228.000, 182.000], ["M9", 268.000, 18.000], ["M9", 268.000, 19.000], ["M9", 268.000, 20.000], ["M9", 268.000, 21.000], ["M9", 268.000, 22.000], ["M9", 268.000, 23.000], ["M9", 268.000, 24.000], ["M9", 268.000, 25.000], ["M9", 268.000, 26.000], ["M9", 268.000, 27.000], ["M9", 268.000, 28.000], ["M9", 268.000, 29.000], ["M9", 268.000, 30.000], ["M9", 268.000, 31.000], ["M9", 268.000, 32.000], ["M9", 273.000, 18.000], ["M9", 273.000, 19.000], ["M9", 273.000, 20.000], ["M9", 273.000, 21.000], ["M9", 273.000, 22.000], ["M9", 273.000, 23.000], ["M9", 273.000, 24.000], ["M9", 273.000, 25.000], ["M9", 273.000, 26.000], ["M9", 273.000, 27.000], ["M9", 273.000, 28.000], ["M9", 273.000, 29.000], ["M9", 273.000, 30.000], ["M9", 273.000, 31.000], ["M9", 273.000, 32.000], ["M9", 278.000, 18.000], ["M9", 278.000, 19.000], ["M9", 278.000, 20.000], ["M9", 278.000, 21.000], ["M9", 278.000, 22.000], ["M9", 278.000, 23.000], ["M9", 278.000, 24.000], ["M9", 278.000, 25.000], ["M9", 278.000, 26.000], ["M9", 278.000, 27.000], ["M9", 278.000, 28.000], ["M9", 278.000, 29.000], ["M9", 278.000, 30.000], ["M9", 278.000, 31.000], ["M9", 278.000, 32.000], ["M9", 268.000, 118.000], ["M9", 268.000, 119.000], ["M9", 268.000, 120.000], ["M9", 268.000, 121.000], ["M9", 268.000, 122.000], ["M9", 268.000, 123.000], ["M9", 268.000, 124.000], ["M9", 268.000, 125.000], ["M9", 268.000, 126.000], ["M9", 268.000, 127.000], ["M9", 268.000, 128.000], ["M9", 268.000, 129.000], ["M9", 268.000, 130.000], ["M9", 268.000, 131.000], ["M9", 268.000, 132.000], ["M9", 273.000, 118.000], ["M9", 273.000, 119.000], ["M9", 273.000, 120.000], ["M9", 273.000, 121.000], ["M9", 273.000, 122.000], ["M9", 273.000, 123.000], ["M9", 273.000, 124.000], ["M9", 273.000, 125.000], ["M9", 273.000, 126.000], ["M9", 273.000, 127.000], ["M9", 273.000, 128.000], ["M9", 273.000, 129.000], ["M9", 273.000, 130.000], ["M9", 273.000, 131.000], ["M9", 273.000, 132.000], ["M9", 278.000, 118.000], ["M9", 278.000, 119.000], ["M9", 278.000, 120.000], ["M9", 278.000, 121.000], ["M9", 278.000, 122.000], ["M9", 278.000, 123.000], ["M9", 278.000, 124.000], ["M9", 278.000, 125.000], ["M9", 278.000, 126.000], ["M9", 278.000, 127.000], ["M9", 278.000, 128.000], ["M9", 278.000, 129.000], ["M9", 278.000, 130.000], ["M9", 278.000, 131.000], ["M9", 278.000, 132.000], ["M9", 318.000, 68.000], ["M9", 318.000, 69.000], ["M9", 318.000, 70.000], ["M9", 318.000, 71.000], ["M9", 318.000, 72.000], ["M9", 318.000, 73.000], ["M9", 318.000, 74.000], ["M9", 318.000, 75.000], ["M9", 318.000, 76.000], ["M9", 318.000, 77.000], ["M9", 318.000, 78.000], ["M9", 318.000, 79.000], ["M9", 318.000, 80.000], ["M9", 318.000, 81.000], ["M9", 318.000, 82.000], ["M9", 323.000, 68.000], ["M9", 323.000, 69.000], ["M9", 323.000, 70.000], ["M9", 323.000, 71.000], ["M9", 323.000, 72.000], ["M9", 323.000, 73.000], ["M9", 323.000, 74.000], ["M9", 323.000, 75.000], ["M9", 323.000, 76.000], ["M9", 323.000, 77.000], ["M9", 323.000, 78.000], ["M9", 323.000, 79.000], ["M9", 323.000, 80.000], ["M9", 323.000, 81.000], ["M9", 323.000, 82.000], ["M9", 328.000, 68.000], ["M9", 328.000, 69.000], ["M9", 328.000, 70.000], ["M9", 328.000, 71.000], ["M9", 328.000, 72.000], ["M9", 328.000, 73.000], ["M9", 328.000, 74.000], ["M9", 328.000, 75.000], ["M9", 328.000, 76.000], ["M9", 328.000, 77.000], ["M9", 328.000, 78.000], ["M9", 328.000, 79.000], ["M9", 328.000, 80.000], ["M9", 328.000, 81.000], ["M9", 328.000, 82.000], ["M9", 318.000, 168.000], ["M9", 318.000, 169.000], ["M9", 318.000, 170.000], ["M9", 318.000, 171.000], ["M9", 318.000, 172.000], ["M9", 318.000, 173.000], ["M9", 318.000, 174.000], ["M9", 318.000, 175.000], ["M9", 318.000, 176.000], ["M9", 318.000, 177.000], ["M9", 318.000, 178.000], ["M9", 318.000, 179.000], ["M9", 318.000, 180.000], ["M9", 318.000, 181.000], ["M9", 318.000, 182.000], ["M9", 323.000, 168.000], ["M9", 323.000, 169.000], ["M9", 323.000, 170.000], ["M9", 323.000, 171.000], ["M9", 323.000, 172.000], ["M9", 323.000, 173.000], ["M9", 323.000, 174.000], ["M9", 323.000, 175.000], ["M9", 323.000, 176.000], ["M9", 323.000, 177.000], ["M9", 323.000, 178.000], ["M9", 323.000, 179.000], ["M9", 323.000, 180.000], ["M9", 323.000, 181.000], ["M9", 323.000, 182.000], ["M9", 328.000, 168.000], ["M9", 328.000, 169.000], ["M9", 328.000, 170.000], ["M9", 328.000, 171.000], ["M9", 328.000, 172.000], ["M9", 328.000, 173.000], ["M9", 328.000, 174.000], ["M9", 328.000, 175.000], ["M9", 328.000, 176.000], ["M9", 328.000, 177.000], ["M9", 328.000, 178.000], ["M9", 328.000, 179.000], ["M9", 328.000, 180.000], ["M9", 328.000, 181.000], ["M9", 328.000, 182.000]]
