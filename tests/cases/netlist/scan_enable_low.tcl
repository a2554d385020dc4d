# Bad bank netlist for tests/netlist/scan.sh: one scan flop with SE tied low, so its chain traces but does not shift
# Usage: tclsh scan_enable_low.tcl BANK_NETLIST OUTPUT
source [file join [file dirname [info script]] ../../netlist/netlist.tcl]
lassign $argv input output
load_design [list $input]

set flops [lsort [lmap instance [dict keys [dict get $netlist vmu_bank instances]] {
  expr {[string match SDF* [cell_of vmu_bank $instance]] ? $instance : [continue]}
}]]
set instance [lindex $flops [expr {[llength $flops] / 2}]]
puts "scan_enable_low: $instance SE tied to 0"

set channel [open $input]
set text [read $channel]
close $channel
set channel [open $output w]
puts -nonewline $channel [rewrite_pin $text $instance SE 1'b0]
close $channel
