# Hold slack of every endpoint as the ECO stage's hold rounds time it (flow/scripts/eco_route_lib.tcl,
# vmu_eco_hold_misses): the variant's 6_final.odb, the extraction that its last hold check wrote (6_eco_check.spef)
# read for each corner, the flow's constraints on the built tree, the functional case and the test port at 1.
# HOLD_ENDPOINTS_SPEF names another extraction. Writes HOLD_ENDPOINTS_FILE: corner, case, endpoint and slack (ps) of every endpoint under HOLD_ENDPOINTS_BAR ps.
# scripts/flow/hold_compare.py sets these times beside sign-off's.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_1_fill.sdc
set spef [expr {[info exists ::env(HOLD_ENDPOINTS_SPEF)] ? $::env(HOLD_ENDPOINTS_SPEF) : "$::env(RESULTS_DIR)/6_eco_check.spef"}]
if {![file exists $spef]} {
  error "hold_endpoints: no $spef (the variant's ECO pass ran no hold check)"
}
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(VMU_SDC)
set_propagated_clock [all_clocks]
set bar $::env(HOLD_ENDPOINTS_BAR)
set cases {{}}
if {[info exists ::env(VMU_ECO_TEST_PORT)] && $::env(VMU_ECO_TEST_PORT) ne ""} {
  lappend cases $::env(VMU_ECO_TEST_PORT)
}
set out [open $::env(HOLD_ENDPOINTS_FILE) w]
puts $out "corner\tcase\tendpoint\tslack_ps"
foreach port $cases {
  if {$port ne ""} {
    set_case_analysis 1 [get_ports $port]
  }
  set case [expr {$port eq "" ? "func" : "$port=1"}]
  foreach corner $::env(CORNERS) {
    set count 0
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $bar -group_path_count 1000000 \
        -endpoint_path_count 1] {
      puts $out [format "%s\t%s\t%s\t%.2f" $corner $case [get_full_name [get_property $path endpoint]] \
        [get_property $path slack]]
      incr count
    }
    puts "hold_endpoints: $corner, $case: $count endpoints under $bar ps"
  }
  if {$port ne ""} {
    set_case_analysis 0 [get_ports $port]
  }
}
close $out
