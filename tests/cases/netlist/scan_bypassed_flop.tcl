# Bad bank netlist for tests/netlist/scan.sh: one scan flop's SI moved to its predecessor's SI, which leaves the
# predecessor out of its chain
# Usage: tclsh scan_bypassed_flop.tcl BANK_NETLIST OUTPUT
source [file join [file dirname [info script]] ../../netlist/netlist.tcl]
lassign $argv input output
load_design [list $input]
upvar #0 graph_vmu_bank graph

foreach instance [lsort [dict keys [dict get $netlist vmu_bank instances]]] {
  if {![string match SDF* [cell_of vmu_bank $instance]]} continue
  set driver [lindex [dict get $graph(drivers) [pin_net vmu_bank $instance SI]] 0]
  lassign $driver before pin
  if {$before ne "port" && [string match SDF* [cell_of vmu_bank $before]]} break
}
set bypass [dict get $netlist vmu_bank instances $before pins SI]
puts "scan_bypassed_flop: $instance SI from $before SI ($bypass)"

set channel [open $input]
set text [read $channel]
close $channel
set channel [open $output w]
puts -nonewline $channel [rewrite_pin $text $instance SI $bypass]
close $channel
