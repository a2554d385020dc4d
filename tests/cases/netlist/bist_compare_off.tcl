# Bad bank netlist for tests/netlist/bist.sh: the bank's BIST check register held at 0, so no bank macro is ever
# compared and every run of the bank macros passes, a stuck bit too
# Usage: tclsh bist_compare_off.tcl BANK_NETLIST OUTPUT
source [file join [file dirname [info script]] ../../netlist/netlist.tcl]
lassign $argv input output
load_design [list $input]

set found [lmap instance [dict keys [dict get $netlist vmu_bank instances]] {
  expr {[string match {bist_check_q*} $instance] && [string match SDF* [cell_of vmu_bank $instance]] ? $instance : [continue]}
}]
if {[llength $found] != 1} {
  error "bist_compare_off: [llength $found] bist_check_q flops in the bank"
}
set instance [lindex $found 0]
puts "bist_compare_off: $instance D tied to 0"

set channel [open $input]
set text [read $channel]
close $channel
set channel [open $output w]
puts -nonewline $channel [rewrite_pin $text $instance D 1'b0]
close $channel
