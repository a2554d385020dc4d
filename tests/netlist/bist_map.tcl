# BIST pass bits of the top netlist, each traced to the macro whose result it holds, for the BIST simulation
# Usage: tclsh bist_map.tcl OUTPUT_DIR EXPECTED_MACROS BANK_NETLIST TOP_NETLIST
source [file join [file dirname [info script]] netlist.tcl]

lassign $argv output expected
set netlist_files [lrange $argv 2 end]
load_design $netlist_files
set top vmu
if {![dict exists $netlist $top]} {
  error "no module $top in $netlist_files"
}
set errors 0

# macros
set macros [lsort -dictionary [instances_of $top fakeram*]]
puts "macros in the netlist: [llength $macros], expected $expected"
if {[llength $macros] != $expected} {
  puts "ERROR [llength $macros] macros in the netlist, $expected expected"
  incr errors
}

# The macro number that the specification gives each macro (Interface, Test access port)
proc specified_bit {macro cell} {
  if {$cell eq "fakeram_256x128" && [regexp {^u_bank(\d+)/} $macro -> bank]} {
    return $bank
  }
  if {$cell eq "fakeram7_64x28" && [regexp {^u_bank(\d+)/.*g_way\[(\d+)\]} $macro -> bank way]} {
    return [expr {4 + 4 * $bank + $way}]
  }
  if {$cell eq "fakeram7_64x28" && [regexp {^[^/]*g_way\[(\d+)\]} $macro -> way]} {
    return [expr {20 + $way}]
  }
  if {$cell eq "fakeram7_64x256"} {
    return 24
  }
  return -1
}

# pass bits
# The controller's pass register keeps its RTL name (u_bist.pass). Behind each bit there must be the fail flag of
# exactly one wrapper, and behind that flag exactly one macro.
set pass_flops {}
dict for {instance data} [dict get $netlist $top instances] {
  if {[regexp {^u_bist\.pass\[(\d+)\]} $instance -> bit] && [regexp {^(SDF|DFF)} [dict get $data cell]]} {
    dict set pass_flops $bit $instance
  }
}
if {[dict size $pass_flops] != [llength $macros]} {
  puts "ERROR [dict size $pass_flops] pass flops in u_bist for [llength $macros] macros"
  incr errors
}

set macro_of_bit {}
set bit_of_macro {}
puts "bit  macro                                        cell              fail flag"
foreach bit [lsort -integer [dict keys $pass_flops]] {
  set flop [dict get $pass_flops $bit]
  set results [macro_results $top [list [list {} [pin_net $top $flop D]]]]
  if {[llength $results] != 1} {
    puts "ERROR pass bit $bit reaches [llength $results] macro results: [join $results {, }]"
    incr errors
    continue
  }
  lassign [lindex $results 0] flag macro
  set cell [cell_of [module_of $top [lrange [split $macro /] 0 end-1]] [lindex [split $macro /] end]]
  puts [format "%3d  %-43s  %-16s  %s" $bit $macro $cell $flag]
  if {[dict exists $bit_of_macro $macro]} {
    puts "ERROR $macro is behind pass bits [dict get $bit_of_macro $macro] and $bit"
    incr errors
  }
  if {[specified_bit $macro $cell] != $bit} {
    puts "ERROR pass bit $bit holds $macro, which the specification numbers [specified_bit $macro $cell]"
    incr errors
  }
  dict set bit_of_macro $macro $bit
  dict set macro_of_bit $bit [list $macro $cell]
}
foreach macro $macros {
  if {![dict exists $bit_of_macro $macro]} {
    puts "ERROR $macro is behind no pass bit"
    incr errors
  }
}

# Names, cells and a stuck read bit of each macro, and the ports of the level, for the testbench
file mkdir $output
set channel [open [file join $output bist_map.svh] w]
puts $channel "localparam int macro_count = [dict size $macro_of_bit];"
foreach {name index} {macro_name 0 macro_cell 1} {
  set values [lmap bit [lsort -integer [dict keys $macro_of_bit]] {format {"%s"} [lindex [dict get $macro_of_bit $bit] $index]}]
  write_case_function $channel string $name $values {""}
}
puts $channel "\ntask automatic stick_read_bit(int bit_index, bit stuck);"
puts $channel "  case (bit_index)"
dict for {bit item} $macro_of_bit {
  set reference "dut.[join [lmap part [split [lindex $item 0] /] {sv_name $part}] .].rd_out\[0\]"
  puts $channel "    $bit: if (stuck) force $reference = 1'b0; else release $reference;"
}
puts $channel "  endcase"
puts $channel "endtask"
close $channel
write_ports $top [file join $output ports.svh]

if {$errors} {
  puts "BIST MAP FAIL with $errors errors"
  exit 1
}
puts "BIST MAP PASS"
