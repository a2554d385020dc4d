# Clock arrival at the port registers of one level, at one corner
# Run in a level's flow settings with one corner loaded (bank-run or top-run, CORNERS=slow). Writes LATENCY_FILE,
# which targets.tcl reads. A register's latency is the late arrival at its clock pin less the clock's edge, in ps.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count 2

set out [open $::env(LATENCY_FILE) w]
set corner [lindex $::env(CORNERS) 0]
puts $out "corner $corner"

# The latest stage with a built tree
set stages {6_final 5_1_grt 4_1_cts}
if {[info exists ::env(LATENCY_STAGES)]} {
  set stages $::env(LATENCY_STAGES)
}
set stage ""
foreach candidate $stages {
  if {[file exists $::env(RESULTS_DIR)/$candidate.odb]} {
    set stage $candidate
    break
  }
}
if {$stage eq ""} {
  set reached [lindex [lsort [glob -nocomplain -tails -directory $::env(RESULTS_DIR) {[1-6]_*.odb}]] end]
  puts $out "stage [expr {$reached eq "" ? "none" : [file rootname $reached]}] notree"
  close $out
  exit 0
}
puts $out "stage $stage"
read_db $::env(RESULTS_DIR)/$stage.odb

set vmu_mode func
set clock_tree_built 1
source constraints/$::env(DESIGN_NAME).tcl
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(MIN_CLK_ROUTING_LAYER)]} {
  set_wire_rc -clock -layer $::env(MIN_CLK_ROUTING_LAYER)
}

# parasitics
if {$stage eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
  puts $out "parasitics spef"
} else {
  estimate_parasitics -placement
  puts $out "parasitics placement"
}

# Clock pins of the flip-flops, with the edge that clocks them
set clock_pin {}
foreach clock [all_clocks] {
  foreach {edge option} {rise -rise_clock fall -fall_clock} {
    foreach pin [all_registers $option $clock -edge_triggered -clock_pins] {
      if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
      dict set clock_pin [get_full_name [get_cells -of_objects $pin]] [list $pin $edge [get_name $clock] $clock]
    }
  }
}

# Latency from the clock's own edge, so that a flop or latch on the falling edge is not half a period late
proc latency {pin edge clock side} {
  set time [get_property $pin arrival_${side}_$edge]
  if {![string is double -strict $time] || abs($time) > 1e6} {
    return ""
  }
  return [expr {$time - [sta::time_sta_ui [$clock time $edge]]}]
}

# One line per clock: count, min, max and mean latency of the registers given
proc summary {out label registers} {
  global clock_pin
  set by_clock {}
  foreach name [lsort -unique $registers] {
    if {![dict exists $clock_pin $name]} continue
    set entry [dict get $clock_pin $name]
    set time [latency {*}[lrange $entry 0 1] [lindex $entry 3] max]
    if {$time eq ""} {
      puts $out "unclocked $label [lindex $entry 2] $name"
      continue
    }
    dict lappend by_clock [lindex $entry 2] $time
  }
  dict for {clock times} $by_clock {
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $out [format "%s %s %d %.1f %.1f %.1f" $label $clock [llength $times] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean]
  }
}

# Register instances among the start or end points given; ports among them are dropped
proc instances {points} {
  set names {}
  foreach point $points {
    if {[sta::object_type $point] ne "Pin"} continue
    lappend names [get_full_name [get_cells -of_objects $point]]
  }
  return [lsort -unique $names]
}

# port registers
# Clock and reset ports, the TAP and the scan path are left out: their registers are not timed against the port budgets
# at core speed.
proc kept {name} {
  foreach pattern {clk reg_clk tck rst_n reg_rst_n trst_n tms tdi tdo test_mode scan_en scan_in* scan_out*} {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}
set inputs {}
foreach port [all_inputs] {
  if {[kept [get_name $port]]} {
    lappend inputs $port
  }
}
set outputs {}
foreach port [all_outputs] {
  if {[kept [get_name $port]]} {
    lappend outputs $port
  }
}
set registers [instances [get_fanout -from $inputs -flat -endpoints_only]]
lappend registers {*}[instances [get_fanin -to $outputs -flat -startpoints_only]]
summary $out ports $registers

# Every clock sink (flip-flops, latches and macros), the earliest and the latest arrival, as the view that the level
# above reads gives its clock tree paths
set sinks {}
foreach clock [all_clocks] {
  foreach {edge option} {rise -rise_clock fall -fall_clock} {
    foreach pin [all_registers $option $clock -clock_pins] {
      set early [latency $pin $edge $clock min]
      set late [latency $pin $edge $clock max]
      if {$early ne "" && $late ne ""} {
        dict lappend sinks [get_name $clock] [list $early $late [get_full_name $pin]]
      }
    }
  }
}
dict for {clock times} $sinks {
  set first [lindex [lsort -real -index 0 $times] 0]
  set last [lindex [lsort -real -index 1 $times] end]
  set mean [expr {[tcl::mathop::+ {*}[lmap time $times {lindex $time 1}]] / [llength $times]}]
  puts $out [format "sinks %s %d %.1f %.1f %.1f %s %s" $clock [llength $times] [lindex $first 0] [lindex $last 1] $mean \
    [lindex $first 2] [lindex $last 2]]
}

# The clock latency that write_timing_model puts into a view, from the same report: earliest and latest rising
with_output_to_variable report report_clock_latency -include_internal_latency -clock clk
set rising 0
foreach line [split $report \n] {
  if {[string trim $line] eq "rise -> rise"} {
    set rising 1
  } elseif {$rising && [regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency$} $line -> earliest latest]} {
    puts $out "tree clk $earliest $latest"
    break
  }
}

# The banks as the top sees them: the tree to each bank's clock pin and the top registers on the bank's pins
foreach inst [get_cells -quiet -filter "ref_name == vmu_bank" *] {
  set bank [get_name $inst]
  set clock_input [get_pins $bank/clk]
  puts $out [format "bank_pin %s %.1f" $bank [latency $clock_input rise [get_clocks clk] max]]
  set bank_inputs {}
  set bank_outputs {}
  foreach pin [get_pins -of_objects $inst] {
    set name [get_property $pin lib_pin_name]
    if {$name eq "clk" || [string match scan_* $name]} continue
    if {[get_property $pin direction] eq "input"} {
      lappend bank_inputs $pin
    } else {
      lappend bank_outputs $pin
    }
  }
  set facing [instances [get_fanin -to $bank_inputs -flat -startpoints_only]]
  lappend facing {*}[instances [get_fanout -from $bank_outputs -flat -endpoints_only]]
  summary $out "facing_$bank" $facing
}
puts $out "end"
close $out
