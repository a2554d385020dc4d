# Bad top netlist for tests/netlist/scan.sh: the SI pins of two scan flops of the top trade nets
# Usage: tclsh scan_swapped_flops.tcl BANK_NETLIST TOP_NETLIST OUTPUT
source [file join [file dirname [info script]] ../../netlist/netlist.tcl]
lassign $argv bank top output
load_design [list $bank $top]

# The first and the last flop, by name, that another flop's QN drives directly
upvar #0 graph_vmu graph
set linked {}
foreach instance [lsort [dict keys [dict get $netlist vmu instances]]] {
  if {![string match SDF* [cell_of vmu $instance]]} continue
  set before [lindex [dict get $graph(drivers) [pin_net vmu $instance SI]] 0 0]
  if {$before ne "port" && [string match SDF* [cell_of vmu $before]]} {
    lappend linked $instance
  }
}
set first [lindex $linked 0]
set last [lindex $linked end]
set first_si [dict get $netlist vmu instances $first pins SI]
set last_si [dict get $netlist vmu instances $last pins SI]
puts "scan_swapped_flops: SI of $first ($first_si) and $last ($last_si) swapped"

set channel [open $top]
set text [read $channel]
close $channel
set text [rewrite_pin $text $first SI $last_si]
set text [rewrite_pin $text $last SI $first_si]
set channel [open $output w]
puts -nonewline $channel $text
close $channel
