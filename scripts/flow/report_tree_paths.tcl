# Report: the worst setup path of each failing endpoint after the tree, at SS in func mode, with the constraints read
# again (port budgets follow the built tree); a clock gate's endpoint names one register that the gate clocks.
# Run in the top's flow settings: make -f flow/Makefile.inc top-run RUN_SCRIPT=$PWD/scripts/flow/report_tree_paths.tcl
# (bank-run for the bank, with constraints/vmu_bank.tcl in place of constraints/vmu.tcl). Prints one EP line an endpoint.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set ::clock_tree_built 1
set vmu_mode func
source constraints/vmu.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set block [ord::get_db_block]
proc first_register {net depth} {
  if {$depth > 8} { return "" }
  foreach it [$net getITerms] {
    if {![$it isInputSignal]} continue
    set inst [$it getInst]
    set m [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF|DLL|DHL)} $m]} { return [$inst getName] }
  }
  foreach it [$net getITerms] {
    if {![$it isInputSignal]} continue
    set inst [$it getInst]
    foreach o [$inst getITerms] {
      if {[$o isOutputSignal] && [$o getNet] ne "NULL"} {
        set r [first_register [$o getNet] [expr {$depth + 1}]]
        if {$r ne ""} { return $r }
      }
    }
  }
  return ""
}
set paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0 -corner slow]
puts "FAILING [llength $paths]"
set groups {}
foreach path $paths {
  set end [get_full_name [get_property $path endpoint]]
  set start [get_full_name [get_property $path startpoint]]
  set slack [get_property $path slack]
  if {[regexp {^(.*)/ENA$} $end -> gate]} {
    set inst [$block findInst $gate]
    set reg [first_register [[$inst findITerm GCLK] getNet] 0]
    set end "$end (clocks $reg)"
  }
  puts [format "EP %8.1f %s <- %s" $slack $end $start]
}
