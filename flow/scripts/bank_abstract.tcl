# Bank views for the top, from the placed bank, one corner a session
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# CI takes its views from the globally placed bank, a full run from the legalized one.
set stage [expr {[info exists ::env(ABSTRACT_STAGE)] ? $::env(ABSTRACT_STAGE) : "3_place"}]
read_db $::env(RESULTS_DIR)/$stage.odb

# Drivers stay off the clock port, because write_timing_model would count one into every arc.
set vmu_abstract 1
set vmu_mode flow
source constraints/vmu_bank.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set corner [lindex $::env(CORNERS) 0]
write_timing_model -scene $corner $::env(RESULTS_DIR)/vmu_bank_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/vmu_bank.lef
}
