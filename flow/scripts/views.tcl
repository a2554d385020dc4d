# Hand-off views of one level's final database, one corner or one mode a session (make views)
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEWS_SOURCE)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1

set design $::env(DESIGN_NAME)
set corner [lindex $::env(CORNERS) 0]
set views $::env(VIEWS_DIR)
set spef $views/${design}_$corner.spef

if {[info exists ::env(VIEWS_MODE)]} {
  # A sign-off mode's constraints, written out with the port budgets' reference registers of this layout, so that
  # they stand without the project's constraint files.
  read_spef $spef
  read_sdc constraints/${design}_$::env(VIEWS_MODE).sdc
  write_sdc -no_timestamp $views/${design}_$::env(VIEWS_MODE).sdc
} else {
  # The abstract is written before the extraction, which takes the router's patches out of the database in memory.
  if {$design eq "vmu" && $corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
  }
  # The kit's extraction rules hold one process corner, so every corner's SPEF is extracted with the same model.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef

  # The bank's timing views and abstract come from bank_abstract.tcl.
  if {$design eq "vmu"} {
    set vmu_abstract 1
    set vmu_mode flow
    source constraints/vmu.tcl
    file mkdir $views/reports
    report_clock_latency -include_internal_latency -digits 1 > $views/reports/clock_latency_$corner.rpt
    report_clock_skew -setup -include_internal_latency -digits 1 > $views/reports/clock_skew_$corner.rpt
    set report [open $views/reports/clock_latency_$corner.rpt a]
    foreach clock {clk reg_clk tck} {
      puts $report [format "Clock %s mean arrival at the registers %.1f" $clock [mean_clock_arrival $clock]]
    }
    close $report
    write_timing_model -scene $corner $views/${design}_$corner.lib
  }
}
