# Bad top netlist for tests/netlist/xcheck.sh: a flop behind cmd_ready holds its own state, so reset never reaches it
# Usage: tclsh reset_lost.tcl BANK_NETLIST TOP_NETLIST OUTPUT
source [file join [file dirname [info script]] ../../netlist/netlist.tcl]
lassign $argv bank top output
load_design [list $bank $top]

# A state flop rather than one of the reset copies, which sit in the same cone
set flops [lindex [output_cone vmu cmd_ready] 0]
set instance [lindex [lsearch -all -inline -not -regexp $flops {rst}] 0]
if {$instance eq "" || [string first / $instance] >= 0} {
  error "reset_lost: no top-level flop behind cmd_ready"
}
set state [dict get $netlist vmu instances $instance pins QN]
puts "reset_lost: D of $instance tied to its QN ($state)"

set channel [open $top]
set text [read $channel]
close $channel
set channel [open $output w]
puts -nonewline $channel [rewrite_pin $text $instance D $state]
close $channel
