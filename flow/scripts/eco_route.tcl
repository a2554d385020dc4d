# The ECO stage's route once more, after a route that stopped on a pin without an access point (DRT-1231): from the
# database that flow/scripts/eco.tcl wrote before its route, with the cells of every pin that a route has stopped on
# so far moved and their nets unrouted (flow/scripts/eco_route_lib.tcl). Writes the variant's 6_1_fill database, as
# eco.tcl does.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(VMU_ROOT)/flow/scripts/eco_route_lib.tcl
set eco_dir $::env(ECO_RESULTS_DIR)
set pins_file $eco_dir/6_eco_stopped_pins.txt
if {![file exists $eco_dir/6_eco_pre_route.odb] || ![file exists $pins_file]} {
  error "eco_route: no 6_eco_pre_route.odb or 6_eco_stopped_pins.txt in $eco_dir"
}
set ::env(RESULTS_DIR) $eco_dir
load_design 6_eco_pre_route.odb 6_1_fill.sdc
set f [open $pins_file]
set pins [lsort -unique [split [string trim [read $f]] \n]]
close $f
puts "eco_route: [llength $pins] pins without access so far: [join $pins {, }]"
source_step_tcl PRE GLOBAL_ROUTE
vmu_free_pins $pins
vmu_eco_route $eco_dir
if {[info exists ::env(VMU_ECO_HOLD_ROUNDS)] && $::env(VMU_ECO_HOLD_ROUNDS) ne "" && $::env(VMU_ECO_HOLD_ROUNDS) > 0} {
  # the hold rounds repair as eco.tcl does, with its cells and constraints
  set_dont_use $::env(DONT_USE_CELLS)
  set_dont_use {DLLx2_ASAP7_75t_* DLLx3_ASAP7_75t_*}
  set ::clock_tree_built 1
  read_sdc $::env(VMU_SDC)
  set_propagated_clock [all_clocks]
  vmu_eco_hold_rounds $eco_dir
}
vmu_eco_finish $eco_dir
