# Scan chains of a netlist, traced from scan_in to scan_out through SI and QN, for the shift simulation
# Usage: tclsh chains.tcl TOP_MODULE OUTPUT_DIR NETLIST...
source [file join [file dirname [info script]] netlist.tcl]

lassign $argv top output
set netlist_files [lrange $argv 2 end]
load_design $netlist_files
if {![dict exists $netlist $top]} {
  error "no module $top in $netlist_files"
}

# The chain elements that one net reaches through buffers and inverters. Every other load is functional.
proc chain_loads {module net} {
  global netlist
  upvar #0 graph_$module graph
  set found {}
  set queue [list [list $net 0]]
  set seen [dict create $net 1]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inverted
    if {![dict exists $graph(loads) $net]} continue
    foreach load [dict get $graph(loads) $net] {
      lassign $load instance pin
      if {$instance eq "port"} {
        if {[string match {scan_out\[*\]} $pin]} {
          lappend found [list port $pin $inverted]
        }
        continue
      }
      set cell [cell_of $module $instance]
      set next ""
      if {[regexp {^(BUF|HB)} $cell] && $pin eq "A"} {
        set next [list [pin_net $module $instance Y] $inverted]
      } elseif {[string match INV* $cell] && $pin eq "A"} {
        set next [list [pin_net $module $instance Y] [expr {!$inverted}]]
      } elseif {[string match SDF* $cell] && $pin eq "SI"} {
        lappend found [list flop $instance $inverted]
      } elseif {[regexp {^D[HL]L} $cell] && $pin eq "D"} {
        lappend found [list latch $instance $inverted]
      } elseif {[dict exists $netlist $cell] && [string match {scan_in\[*\]} $pin]} {
        lappend found [list block $instance $inverted $pin]
      }
      if {$next ne "" && [lindex $next 0] ne "" && ![dict exists $seen [lindex $next 0]]} {
        dict set seen [lindex $next 0] 1
        lappend queue $next
      }
    }
  }
  return $found
}

# One chain of a module: a dict with flops (in shift order, paths from the module), latches, inverts, blocks and, when
# the chain is broken, error.
proc trace_chain {module chain} {
  global netlist chain_result
  if {[info exists chain_result($module,$chain)]} {
    return $chain_result($module,$chain)
  }
  upvar #0 graph_$module graph
  set result [dict create flops {} latches 0 inverts 0 blocks {} error ""]
  set net [find_alias $graph(alias) "scan_in\[$chain\]"]
  set visited {}
  while 1 {
    set found [chain_loads $module $net]
    if {[llength $found] == 0} {
      set loads [expr {[dict exists $graph(loads) $net] ? [lrange [dict get $graph(loads) $net] 0 3] : {}}]
      dict set result error "net $net after [llength [dict get $result flops]] flops reaches no scan flop, lockup latch\
        or scan_out (loads: [expr {[llength $loads] ? [join [lmap load $loads {join $load /}] {, }] : {none}}])"
      break
    }
    if {[llength $found] > 1} {
      dict set result error "net $net branches to [join [lmap item $found {lrange $item 0 1}] {, }]"
      break
    }
    lassign [lindex $found 0] kind instance inverted pin
    dict set result inverts [expr {[dict get $result inverts] ^ $inverted}]
    if {$kind eq "port"} {
      if {$instance ne "scan_out\[$chain\]"} {
        dict set result error "ends at $instance"
      }
      break
    }
    if {[dict exists $visited $instance]} {
      dict set result error "returns to $instance, a loop"
      break
    }
    dict set visited $instance 1
    switch -- $kind {
      flop {
        dict lappend result flops $instance
        dict set result inverts [expr {![dict get $result inverts]}]
        set net [pin_net $module $instance QN]
      }
      latch {
        dict incr result latches
        set net [pin_net $module $instance Q]
      }
      block {
        regexp {\[(\d+)\]} $pin -> inner
        set cell [cell_of $module $instance]
        set segment [trace_chain $cell $inner]
        if {[dict get $segment error] ne ""} {
          dict set result error "enters $instance chain $inner, which is broken"
          break
        }
        foreach flop [dict get $segment flops] {
          dict lappend result flops "$instance/$flop"
        }
        dict incr result latches [dict get $segment latches]
        dict set result inverts [expr {[dict get $result inverts] ^ [dict get $segment inverts]}]
        dict lappend result blocks [list $instance $inner [llength [dict get $segment flops]]]
        set net [pin_net $module $instance "scan_out\[$inner\]"]
      }
    }
    if {$net eq ""} {
      dict set result error "$instance has no output net"
      break
    }
  }
  set chain_result($module,$chain) $result
  return $result
}

# Scan flops of a module and of the blocks in it, as paths
proc scan_flops {module} {
  global netlist
  set flops {}
  dict for {instance data} [dict get $netlist $module instances] {
    set cell [dict get $data cell]
    if {[string match SDF* $cell]} {
      lappend flops $instance
    } elseif {[dict exists $netlist $cell]} {
      foreach flop [scan_flops $cell] {
        lappend flops "$instance/$flop"
      }
    }
  }
  return $flops
}

# Flops without scan, by cell
proc plain_flops {module} {
  global netlist
  set cells {}
  dict for {instance data} [dict get $netlist $module instances] {
    set cell [dict get $data cell]
    if {[string match DFF* $cell]} {
      dict incr cells $cell
    } elseif {[dict exists $netlist $cell]} {
      dict for {inner count} [plain_flops $cell] {
        dict incr cells $inner $count
      }
    }
  }
  return $cells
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
  puts [format "%5d  %5d  %7d  %7d  %s" $chain [llength $flops] [dict get $result latches] [dict get $result inverts] [join $segments {, }]]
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
set all [scan_flops $top]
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
foreach {name values} [list chain_length $lengths chain_inverts $inverts] {
  puts $channel "\nfunction automatic int $name\(int chain\);"
  puts $channel "  case (chain)"
  set chain 0
  foreach value $values {
    puts $channel "    $chain: return $value;"
    incr chain
  }
  puts $channel "    default: return -1;"
  puts $channel "  endcase"
  puts $channel "endfunction"
}
close $channel
write_ports $top [file join $output ports.svh]

if {$errors} {
  puts "CHAINS FAIL with $errors errors"
  exit 1
}
puts "CHAINS PASS"
