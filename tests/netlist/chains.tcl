# Scan chains of a netlist, checked for the shift simulation
# Usage: tclsh chains.tcl TOP_MODULE OUTPUT_DIR NETLIST...
source [file join [file dirname [info script]] netlist.tcl]

lassign $argv top output
set netlist_files [lrange $argv 2 end]
load_design $netlist_files
if {![dict exists $netlist $top]} {
  error "no module $top in $netlist_files"
}

# chains
set chains [llength [expression_bits $top scan_in]]
if {$chains == 0 || $chains != [llength [expression_bits $top scan_out]]} {
  error "$top: scan_in and scan_out differ or are missing"
}
set errors 0
set lengths {}
set inverts {}
set owner {}
puts "chain  flops  lockups  inverts  segments"
for {set chain 0} {$chain < $chains} {incr chain} {
  set result [trace_chain $top $chain]
  set flops [dict get $result flops]
  set segments [lmap block [dict get $result blocks] {format "%s\[%d\] %d" {*}$block}]
  set own [expr {[llength $flops] - [tcl::mathop::+ 0 {*}[lmap block [dict get $result blocks] {lindex $block 2}]]}]
  if {[llength $segments]} {
    lappend segments "own $own"
  }
  puts [format "%5d  %5d  %7d  %7d  %s" $chain [llength $flops] [llength [dict get $result latches]] [dict get $result inverts] \
    [join $segments {, }]]
  if {[dict get $result error] ne ""} {
    puts "ERROR chain $chain: [dict get $result error]"
    incr errors
  }
  foreach block [dict get $result blocks] {
    if {[lindex $block 1] != $chain} {
      puts "ERROR chain $chain runs through chain [lindex $block 1] of [lindex $block 0]"
      incr errors
    }
  }
  foreach flop $flops {
    if {[dict exists $owner $flop]} {
      puts "ERROR $flop is in chains [dict get $owner $flop] and $chain"
      incr errors
    }
    dict set owner $flop $chain
  }
  lappend lengths [llength $flops]
  lappend inverts [dict get $result inverts]
}

# Every scan flop in exactly one chain
set all [instances_of $top SDF*]
set missing {}
foreach flop $all {
  if {![dict exists $owner $flop]} {
    lappend missing $flop
  }
}
puts "scan flops: [llength $all] in the netlist, [dict size $owner] in chains"
if {[llength $missing]} {
  puts "ERROR [llength $missing] scan flops are in no chain, for example [lrange $missing 0 4]"
  incr errors
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$longest > 0} {
  puts [format "balance: %d to %d flops, %.2f%% apart" $shortest $longest [expr {100.0 * ($longest - $shortest) / $longest}]]
}
set unscanned [plain_flops $top]
puts "flops without scan: [expr {[dict size $unscanned] ? [join [lmap {cell count} $unscanned {list $count $cell}] {, }] : {none}}]"

# Expected lengths and polarities, and the ports of the level, for the testbench
file mkdir $output
set channel [open [file join $output chains.svh] w]
puts $channel "localparam int chain_count = $chains;"
puts $channel "localparam int longest_chain = $longest;"
write_case_function $channel int chain_length $lengths -1
write_case_function $channel int chain_inverts $inverts -1
close $channel
write_ports $top [file join $output ports.svh]

if {$errors} {
  puts "CHAINS FAIL with $errors errors"
  exit 1
}
puts "CHAINS PASS"
