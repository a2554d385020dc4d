# Reads one mode's SDC on a placed database and fails on an unconstrained pin or a constraint that matches nothing
# Run through the flow's 'make run' with CHECK_STAGE (a result name) and CHECK_SDC (a constraint file).
# Warnings from read_sdc are the caller's to count, between the lines "reading" and "read".
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}

# A constant pin is not timed in that mode on purpose, and another mode must time it.
proc constant {name} {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [sta::get_port_pin_error pin $name]
  }
  return [expr {[sta::pin_sim_logic_value [lindex $pin 0]] in {0 1}}]
}

set findings 0
set sdc $::env(CHECK_SDC)
puts "check_setup: reading $sdc"
read_sdc $sdc
puts "check_setup: read $sdc"

# In shift mode scan_en holds every clock gate's SE at 1, and OpenSTA then passes no clock through the gate, so its
# registers look unclocked. signoff times them, so only the reading is checked there.
if {[info exists ::env(CHECK_READ_ONLY)] && $::env(CHECK_READ_ONLY)} {
  exit 0
}

foreach {kind flags} {
  "input without a delay" {1 0 0 0 0 0 0}
  "output without a delay" {0 1 0 0 0 0 0}
  "register without a clock" {0 0 0 1 0 0 0}
  "unconstrained endpoint" {0 0 0 0 1 0 0}
  "combinational loop" {0 0 0 0 0 1 0}
  "generated clock without its master" {0 0 0 0 0 0 1}
} {
  foreach finding [sta::check_timing_cmd {*}$flags] {
    foreach name [lrange $finding 1 end] {
      if {$kind ne "combinational loop" && [constant $name]} continue
      puts "check_setup: [file tail $sdc]: $kind: $name"
      incr findings
    }
  }
}
puts "check_setup: $findings findings"
if {$findings} {
  exit 1
}
