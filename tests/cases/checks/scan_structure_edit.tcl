# Bad netlists for scripts/checks/scan_structure.tcl, each a copy of the last netlist given with one edit
# Usage: tclsh scan_structure_edit.tcl CASE OUTPUT NETLIST... (the bank's netlist first when the top is edited)
source [file join [file dirname [info script]] ../../netlist/netlist.tcl]
lassign $argv case output
set netlist_files [lrange $argv 2 end]
load_design $netlist_files
set channel [open [lindex $netlist_files end]]
set text [read $channel]
close $channel
set module [lindex [dict keys $netlist] end]

proc instances_of {module pattern} {
  global netlist
  return [lsort [lmap instance [dict keys [dict get $netlist $module instances]] {
    expr {[string match $pattern [cell_of $module $instance]] ? $instance : [continue]}
  }]]
}

proc connection {module instance pin} {
  global netlist
  return [dict get $netlist $module instances $instance pins $pin]
}

switch -- $case {
  lockup_to_data {
    set lockup [lindex [lsearch -all -inline -not [instances_of $module DLL*] *_out] 0]
    set flop [lindex [instances_of $module SDF*] 0]
    set text [rewrite_pin $text $flop D [connection $module $lockup Q]]
    puts "$case: $flop D from $lockup Q"
  }
  scan_enable_inverted {
    set flops [instances_of $module SDF*]
    set flop [lindex $flops [expr {[llength $flops] / 2}]]
    set inverter "INVx1_ASAP7_75t_R scan_enable_inverter (.A([connection $module $flop SE]), .Y(scan_enable_inverted));"
    set text [rewrite_pin $text $flop SE scan_enable_inverted]
    set end [string last endmodule $text]
    set text [string replace $text $end $end+8 "wire scan_enable_inverted;\n$inverter\nendmodule"]
    puts "$case: $flop SE through an inverter"
  }
  gate_enable_test_mode {
    set gate [lindex [instances_of $module ICG*] 0]
    set text [rewrite_pin $text $gate SE test_mode]
    puts "$case: $gate SE from test_mode"
  }
  block_enable_tied {
    set block [lindex [instances_of $module vmu_bank] end]
    set text [rewrite_pin $text $block scan_en 1'b0]
    puts "$case: $block scan_en tied to 0"
  }
  positional_pin {
    set flop [lindex [instances_of $module SDF*] 0]
    set text [rewrite_pin $text $flop SI positional_marker]
    set text [string map [list ".SI(positional_marker)" "([connection $module $flop SI])"] $text]
    puts "$case: $flop SI connected by position"
  }
  default {
    error "unknown case $case"
  }
}

set channel [open $output w]
puts -nonewline $channel $text
close $channel
