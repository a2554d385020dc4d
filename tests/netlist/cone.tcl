# Flip-flops in the combinational fan-in of every output of a netlist, for the four-state reset check
# Usage: tclsh cone.tcl TOP_MODULE OUTPUT_DIR NETLIST...
source [file join [file dirname [info script]] netlist.tcl]

lassign $argv top output
set netlist_files [lrange $argv 2 end]
load_design $netlist_files
if {![dict exists $netlist $top]} {
  error "no module $top in $netlist_files"
}

# Handshake outputs, completion fields and tdo are control outputs and must never be X after reset. The other outputs
# carry data that a valid qualifies.
proc is_control {port} {
  return [regexp {(valid|ready|ack|last)$|^cmd_done_|^tdo$} $port]
}

# cones
set outputs [lmap port [dict get $netlist $top ports] {
  expr {[dict get $netlist $top direction $port] eq "output" ? $port : [continue]}
}]
set feeds {}
set behind_control {}
puts "output                  kind     flops  macros"
foreach port $outputs {
  lassign [output_cone $top $port] flops macros
  puts [format "%-22s  %-7s  %5d  %6d" $port [expr {[is_control $port] ? "control" : "data"}] [llength $flops] [llength $macros]]
  foreach flop $flops {
    dict lappend feeds $flop $port
    if {[is_control $port]} {
      dict set behind_control $flop 1
    }
  }
}
puts "flops in output cones: [dict size $feeds], [dict size $behind_control] of them behind control outputs"

# Checks for the testbench: one line for each output and each flop in a cone
file mkdir $output
set channel [open [file join $output cone.svh] w]
puts $channel "localparam int output_count = [llength $outputs];"
puts $channel "localparam int cone_flops = [dict size $feeds];"
puts $channel "string unknown_where \[output_count\];\n"
puts $channel "task automatic check_outputs(string where);"
set index 0
foreach port $outputs {
  puts $channel "  if (^$port === 1'bx) output_unknown(where, $index, \"$port\", [is_control $port], \$sformatf(\"%b\", $port));"
  incr index
}
puts $channel "endtask\n"
puts $channel "task automatic check_cone(string where);"
dict for {flop ports} $feeds {
  set reference [join [lmap part [split $flop /] {sv_name $part}] .]
  set control [dict exists $behind_control $flop]
  puts $channel "  if (dut.$reference.QN === 1'bx) flop_unknown(where, \"$flop\", $control, \"[join $ports { }]\");"
}
puts $channel "endtask"
close $channel
write_ports $top [file join $output ports.svh]
