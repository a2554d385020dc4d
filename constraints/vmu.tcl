# Top-level constraints, shared by the mode files (ps, fF)

# clocks
# In shift and tap mode test_mode moves the register port's domain onto clk through the clock mux, and reg_clk stops.
if {$vmu_mode eq "shift"} {
  create_clock -name clk -period 10000 [get_ports clk]
} else {
  create_clock -name clk -period 938 [get_ports clk]
}
if {$vmu_mode ni {shift tap}} {
  create_clock -name reg_clk -period 4000 [get_ports reg_clk]
}
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode straps
# The BIST select is a register of the BIST controller with no strap behind it, so func and bist time the same paths
# here. The banks hold their own copy of it in their views.
if {$vmu_mode in {func bist flow}} {
  # Functional use and BIST: the register port runs on reg_clk and the reset synchronisers are in use.
  set_case_analysis 0 [get_ports test_mode]
} else {
  # Scan shift and TAP access: the register port's domain runs on clk and the synchronisers pass their reset.
  set_case_analysis 1 [get_ports test_mode]
}
if {$vmu_mode eq "shift"} {
  # Scan shift: every scan flop takes SI.
  set_case_analysis 1 [get_ports scan_en]
} elseif {$vmu_mode ne "flow"} {
  # Scan is idle outside shift mode. The flow leaves scan_en free, so that shift paths are repaired as well.
  set_case_analysis 0 [get_ports scan_en]
}

# With its domain on clk, the register port is idle in test mode, and its host holds the inputs low.
if {$vmu_mode in {shift tap}} {
  set_case_analysis 0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
}

# drivers and loads
# The timing views leave the clock ports undriven, because write_timing_model would count a driver into every arc.
if {[info exists vmu_abstract]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x28}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x28}]

# port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

proc budget {outside delay ports} {
  set inputs [get_ports -quiet -filter "direction == input" $ports]
  set outputs [get_ports -quiet -filter "direction == output" $ports]
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $delay $inputs
    set_input_delay {*}$outside -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $delay $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
}

# core clock ports
budget $outside 470 axi_*
budget $outside 375 lane*
budget $outside 420 cmd_*
budget $outside 470 mmu_*

# register port
# In shift mode its domain runs on clk at the shift period and keeps the port's 1.8 ns. In tap mode it runs on clk at
# speed, the host holds its inputs low and nothing samples its outputs, so they get no external budget. The 5 ps
# keep the output delay above 0 against the mean clock arrival at every corner, although the reference register's
# clock sits a little off that mean (a delay of 0 failed the budget check on r33).
if {$vmu_mode eq "shift"} {
  budget $outside 1800 {reg_ack reg_rdata[*]}
} elseif {$vmu_mode eq "tap"} {
  budget $outside 5 {reg_ack reg_rdata[*]}
} else {
  budget [at_mean_arrival reg_clk] 1800 {reg_req reg_write reg_addr[*] reg_wdata[*] reg_ack reg_rdata[*]}
}

# test ports
# Scan data gets 300 ps each way against clk, which also fits the 938 ps modes. tms, tdi and tdo get 5000 ps against
# tck (tdo is launched on the falling edge). scan_en is held in every mode and is timed only by the flow, at 300 ps.
budget $outside 300 {scan_in[*] scan_out[*] scan_en}
if {$vmu_mode eq "flow" && ![info exists vmu_abstract]} {
  # Every sign-off mode holds scan_en, so the flow repairs only its hold side. At core speed it cannot reach the banks'
  # scan flops through their own 500 ps budget, and setup repair would only buffer every scan enable.
  set_false_path -setup -from [get_ports scan_en]
}
budget [at_mean_arrival tck] 5000 {tms tdi tdo}

# scan hops in tap mode
# With scan_en held at 0 no scan flop captures SI, yet the SI pins keep their setup check. In tap mode the register
# port's domain runs on clk at speed, and the hops from its lockup latches missed that check by about 320 ps at SS
# (r32, r33). The lockup latches drive nothing but scan inputs through buffers, and every SE pin hangs on scan_en
# through buffers alone, which scripts/checks/scan_structure.tcl proves on the final netlists, so the latches' outputs
# are cut here. In func and bist the same hops cross from reg_clk to clk and keep the crossing's bound, which they meet.
if {$vmu_mode eq "tap"} {
  set lockup_outputs [get_pins -quiet scan_lockup_*/Q]
  if {[llength $lockup_outputs]} {
    set_false_path -through $lockup_outputs
  }
}

# asynchronous inputs
# rst_n and reg_rst_n assert their domains' resets at once and are released through synchronisers, and trst_n resets
# the TAP without tck. Each is bounded to one core cycle from the pin, and its hold side is left to the synchronisers.
set_max_delay 938 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n trst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n trst_n}]
# A reset also forces its domain's valid and ready outputs low through one gate. That change is asynchronous to the
# partner's clock by definition, so these paths are cut rather than held to the output budgets.
set_false_path -from [get_ports {rst_n reg_rst_n trst_n}] -to [all_outputs]

# clock crossings
# The register port and the TAP meet clk only through two-flop synchronisers on a request and its acknowledge, with
# the data held stable for the whole handshake, and through the TAP's start level. Each crossing is bounded to one core
# cycle from its launch edge, also the start level's falling tck edge, and its hold is not timed.
if {$vmu_mode ni {shift tap}} {
  set_max_delay 938 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
  set_max_delay 938 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
}
set_max_delay 938 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_max_delay 938 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
