# Bank views for the top, from the placed bank, one corner a session
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# CI takes its views from the globally placed bank, the top's placement from the legalized one, and its clock tree
# and routing from the routed and extracted bank.
# "eco" names the final database of the ECO variant.
set stage [expr {[info exists ::env(ABSTRACT_STAGE)] ? $::env(ABSTRACT_STAGE) : "3_place"}]
if {$stage eq "eco"} {
  set source_dir [file join [file dirname $::env(RESULTS_DIR)] eco]
  read_db $source_dir/6_final.odb
} else {
  set source_dir $::env(RESULTS_DIR)
  read_db $source_dir/$stage.odb
}
if {![string match 3_* $stage]} {
  set ::clock_tree_built 1
}

# Drivers stay off the clock port, because write_timing_model would count one into every arc.
set vmu_abstract 1
set vmu_mode flow
source constraints/vmu_bank.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
if {$stage in {6_final eco}} {
  read_spef $source_dir/6_final.spef
} else {
  estimate_parasitics -placement
}

set corner [lindex $::env(CORNERS) 0]
write_timing_model -scene $corner $::env(RESULTS_DIR)/vmu_bank_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/vmu_bank.lef
}
