# Scan structure of the final netlists: what the lockup latches reach, and where every scan enable comes from
# Usage: tclsh scripts/checks/scan_structure.tcl NETLIST... (the bank's netlist before the top's)
#
# The modes that hold scan_en at 0 cut the paths from the lockup latches into SI pins, and that cut is sound only
# while the structure checked here holds.
source [file join [file dirname [info script]] ../../tests/netlist/netlist.tcl]

proc is_buffer {cell} {
  return [regexp {^(BUF|HB)} $cell]
}

proc net_drivers {module net} {
  upvar #0 graph_$module graph
  return [expr {[dict exists $graph(drivers) $net] ? [dict get $graph(drivers) $net] : {}}]
}

proc pin_text {module pin} {
  lassign $pin instance name
  if {$instance eq "port"} {
    return "port $name"
  }
  return "$instance/$name ([cell_of $module $instance])"
}

# Where one net's value comes from, walking back through buffers: {scan_en "" BUFFERS} or {error REASON BUFFERS}.
# Every net on the way keeps its answer, because the SE pins share the few nets of the scan_en tree.
proc enable_source {module net} {
  global source_of
  set path {}
  set buffers {}
  while 1 {
    if {[info exists source_of($module,$net)]} {
      lassign $source_of($module,$net) status reason behind
      break
    }
    lappend path $net
    set status error
    set behind {}
    set drivers [net_drivers $module $net]
    if {[llength $drivers] == 0} {
      set reason [expr {[string match 1'b* $net] ? "the constant $net" : "net $net, which nothing drives"}]
      break
    }
    if {[llength $drivers] > 1} {
      set reason "net $net, driven by [join [lmap driver $drivers {pin_text $module $driver}] {, }]"
      break
    }
    lassign [lindex $drivers 0] instance pin
    if {$instance eq "port"} {
      set status [expr {$pin eq "scan_en" ? "scan_en" : "error"}]
      set reason "port $pin"
      break
    }
    set cell [cell_of $module $instance]
    if {![is_buffer $cell] || $pin ne "Y"} {
      set reason [pin_text $module [list $instance $pin]]
      break
    }
    lappend buffers $instance
    set net [pin_net $module $instance A]
    if {$net eq ""} {
      set reason "$instance/A ($cell), which is not connected"
      break
    }
    if {$net in $path} {
      set reason "a loop through $instance"
      break
    }
  }

  # net k of the path is driven by buffer k
  for {set index 0} {$index < [llength $path]} {incr index} {
    set source_of($module,[lindex $path $index]) [list $status $reason [concat [lrange $buffers $index end] $behind]]
  }
  return [list $status $reason [concat $buffers $behind]]
}

proc check_module {module} {
  global netlist
  upvar #0 graph_$module graph
  set errors 0
  if {![dict exists $netlist $module direction scan_en]} {
    puts "SCAN_STRUCTURE ERROR $module: no scan_en port"
    return 1
  }

  # latches
  set lockups {}
  set masters {}
  dict for {instance data} [dict get $netlist $module instances] {
    set cell [dict get $data cell]
    set latch [regexp {^D[HL]L} $cell]
    set named [string match scan_lockup_* $instance]
    if {$latch && $named && [string match DLLx1_* $cell]} {
      lappend lockups $instance
      dict incr masters $cell
    } elseif {$latch} {
      puts "SCAN_STRUCTURE ERROR $module: latch $instance ($cell) is not a scan lockup latch"
      incr errors
    } elseif {$named} {
      puts "SCAN_STRUCTURE ERROR $module: $instance is a $cell, not a DLLx1 latch"
      incr errors
    }
  }
  if {[llength $lockups] == 0} {
    puts "SCAN_STRUCTURE ERROR $module: no scan lockup latch"
    incr errors
  }
  puts "scan_structure $module: [llength $lockups] lockup latches\
    ([join [lmap {cell count} $masters {set cell "$count $cell"}] {, }])"

  # lockup outputs, forward through buffers
  set reached [dict create SI 0 scan_in 0 scan_out 0]
  set buffers {}
  foreach lockup [lsort $lockups] {
    set queue [list [pin_net $module $lockup Q]]
    set inputs 0
    while {[llength $queue]} {
      set queue [lassign $queue net]
      if {$net eq ""} {
        puts "SCAN_STRUCTURE ERROR $module: $lockup has no output net"
        incr errors
        continue
      }
      if {[llength [net_drivers $module $net]] != 1} {
        puts "SCAN_STRUCTURE ERROR $module: $lockup reaches net $net, driven by\
          [join [lmap driver [net_drivers $module $net] {pin_text $module $driver}] {, }]"
        incr errors
      }
      set loads [expr {[dict exists $graph(loads) $net] ? [dict get $graph(loads) $net] : {}}]
      foreach load $loads {
        lassign $load instance pin
        if {$instance eq "port"} {
          set cell ""
        } else {
          set cell [cell_of $module $instance]
        }
        if {$instance eq "port" && [string match {scan_out\[*\]} $pin]} {
          dict incr reached scan_out
        } elseif {$instance ne "port" && [string match SDF* $cell] && $pin eq "SI"} {
          dict incr reached SI
        } elseif {$instance ne "port" && [dict exists $netlist $cell] && [string match {scan_in\[*\]} $pin]} {
          dict incr reached scan_in
        } elseif {$instance ne "port" && [is_buffer $cell] && $pin eq "A" && ![dict exists $buffers $instance]} {
          dict set buffers $instance 1
          lappend queue [pin_net $module $instance Y]
          continue
        } else {
          puts "SCAN_STRUCTURE ERROR $module: $lockup reaches [pin_text $module $load]"
          incr errors
          continue
        }
        incr inputs
      }
    }
    if {$inputs == 0} {
      puts "SCAN_STRUCTURE ERROR $module: $lockup reaches no scan input"
      incr errors
    }
  }
  puts "scan_structure $module: the lockup latches reach [dict get $reached SI] SI pins,\
    [dict get $reached scan_in] block scan_in pins and [dict get $reached scan_out] scan_out ports\
    through [dict size $buffers] buffers"

  # scan enables, backward through buffers
  set pins [dict create flop 0 gate 0 block 0]
  set tree {}
  set faults {}
  dict for {instance data} [dict get $netlist $module instances] {
    set cell [dict get $data cell]
    if {[string match SDF* $cell]} {
      set kind flop
      set pin SE
    } elseif {[string match ICG* $cell]} {
      set kind gate
      set pin SE
    } elseif {[dict exists $netlist $cell]} {
      set kind block
      set pin scan_en
    } else {
      continue
    }
    dict incr pins $kind
    set net [pin_net $module $instance $pin]
    if {$net eq ""} {
      dict lappend faults "no net at all" "$instance/$pin ($cell)"
      continue
    }
    lassign [enable_source $module $net] status reason behind
    if {$status ne "scan_en"} {
      dict lappend faults $reason "$instance/$pin ($cell)"
    }
    foreach buffer $behind {
      dict set tree $buffer 1
    }
  }
  dict for {reason sinks} $faults {
    puts "SCAN_STRUCTURE ERROR $module: [lindex $sinks 0] comes from $reason, not from scan_en through buffers\
      (enable pins behind it: [llength $sinks])"
    incr errors
  }
  if {[dict get $pins flop] == 0} {
    puts "SCAN_STRUCTURE ERROR $module: no scan flop"
    incr errors
  }
  puts "scan_structure $module: [dict get $pins flop] scan flop SE pins, [dict get $pins gate] clock gate SE pins and\
    [dict get $pins block] block scan_en pins, from scan_en through [dict size $tree] buffers"

  puts "scan_structure $module: [expr {$errors ? "FAIL, errors: $errors" : "PASS"}]"
  return [expr {$errors > 0}]
}

if {[llength $argv] == 0} {
  puts "usage: tclsh scan_structure.tcl NETLIST..."
  puts "SCAN_STRUCTURE FAIL"
  exit 2
}
if {[catch {load_design $argv} message]} {
  puts "scan_structure: $message"
  puts "SCAN_STRUCTURE FAIL"
  exit 1
}
set failed 0
foreach module [dict keys $netlist] {
  if {[catch {check_module $module} result]} {
    puts "scan_structure $module: $result"
    set result 1
  }
  set failed [expr {$failed || $result}]
}
puts [expr {$failed ? "SCAN_STRUCTURE FAIL" : "SCAN_STRUCTURE PASS"}]
exit $failed
