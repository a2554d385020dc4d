# Bank partition constraints, shared by the mode files (ps, fF)

# clocks
if {$vmu_mode eq "shift"} {
  create_clock -name clk -period 10000 [get_ports clk]
} else {
  create_clock -name clk -period 938 [get_ports clk]
}
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# The BIST select's input register, found before any constant blocks the way to it
set bist_inputs [get_fanout -from [get_ports bist_sel] -flat -endpoints_only]

# mode straps
if {$vmu_mode eq "func"} {
  # Functional use: scan, test clocking and the BIST muxes are idle.
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports bist_sel]
} elseif {$vmu_mode eq "bist"} {
  # BIST at core speed: the macro muxes select the BIST inputs, scan is idle.
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 1 [get_ports bist_sel]
  # A BIST run happens out of reset, and the reset is timed in the other modes. Without this the BIST select
  # register, which has a synchronous reset, has no constant on its D pin.
  set_case_analysis 1 [get_ports rst_n]
} elseif {$vmu_mode eq "shift"} {
  # Scan shift: every scan flop takes SI, and test_mode holds the test clocking.
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
} else {
  # The flow leaves scan_en and the BIST select free, so that shift and BIST paths are repaired at core speed too.
  set_case_analysis 0 [get_ports test_mode]
}

# The macro muxes take the BIST select from its input register, and a constant does not pass a flip-flop. Hold that
# register's output at the value that the port's constant gives its D pin, so that each mode times only its own side.
if {$vmu_mode in {func bist}} {
  foreach bist_pin $bist_inputs {
    if {[get_property $bist_pin lib_pin_name] ne "D"} continue
    set bist_value [sta::pin_sim_logic_value $bist_pin]
    set bist_output [get_pins -of_objects [get_cells -of_objects $bist_pin] -filter "direction == output"]
    if {[get_property $bist_output lib_pin_name] eq "QN"} {
      set bist_value [expr {1 - $bist_value}]
    }
    # The BIST select register holds the mode strap for the whole mode.
    set_case_analysis $bist_value $bist_output
  }
}

# drivers and loads
if {[info exists vmu_abstract]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]

# ports
# A bank pin is one register away from the top's register on the other side of the channel. Of the 910 ps left after
# uncertainty, 500 ps go to the top (clock to output, the channel wire and its repeaters) and 410 ps stay in the bank.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set bank_inputs [get_ports -filter "direction == input" {req_* ld_* miss_* fill_* wr_* bist_* rst_n scan_en test_mode}]
set bank_outputs [get_ports -filter "direction == output" {req_* ld_* miss_* prot_* wr_* bist_*}]
set_input_delay {*}$outside -max 500 $bank_inputs
set_input_delay {*}$outside -min 0 $bank_inputs
set_output_delay {*}$outside -max 500 $bank_outputs
set_output_delay {*}$outside -min 0 $bank_outputs

# Chains leave a bank through a lockup latch that opens on the falling edge, and cross the 8 um channel straight into
# the next bank. So scan_out keeps 200 ps outside, and scan_in arrives 650 ps into the cycle.
set_input_delay {*}$outside -max 650 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 200 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# flow only
# Every sign-off mode holds scan_en, so the flow repairs only its hold side. The fanout bound makes placement
# buffer the wide nets (rst_n, scan_en and the queue selects) before the tree, when there is room for it.
if {$vmu_mode eq "flow" && ![info exists vmu_abstract]} {
  set_false_path -setup -from [get_ports scan_en]
  set_max_fanout 32 [current_design]
  # The ports' reference is the register nearest the mean clock arrival, found anew each time the constraints are
  # read; on the routed bank sign-off took another register than the flow had, and hold from scan_in[1] and two
  # fill_data inputs missed by up to 6.7 ps at FF (run r11). The flow repairs hold from the inputs with 10 ps more.
  set_input_delay {*}$outside -min -10 $bank_inputs
  set_input_delay {*}$outside -min -10 [get_ports scan_in*]
}
