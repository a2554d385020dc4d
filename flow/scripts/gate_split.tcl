# Clock gates split by location, before the clock tree (sourced by top_pre_cts.tcl).
#
# Synthesis gives one clock gate to each enable, however far apart its registers lie. The tree below a gate must
# reach all of them, and since its registers are balanced against the rest, the deeper that tree, the earlier the
# gate is clocked and the less of the cycle its enable has. In r41 the gate _87893_ clocked 172 return-unit
# registers along the south strip with seven tree levels below it: its clock pin came 370 ps before that of the
# register launching its enable (setup -190.1 ps on the tree stage's database, -51.8 ps after global routing's repair).
#
# Here each gate whose registers span more than VMU_GATE_SPLIT_SPAN um (in x or in y) gets its registers cut in two
# at the median of the longer side, again and again, until every group spans at most that much or would fall below
# twice VMU_GATE_SPLIT_MIN registers. The group whose centre lies nearest the gate stays on it, and the gate moves to
# that centre; each other group gets a copy of the gate (same clock, enable and test enable nets) at its own centre.
# Pins on a gate's output that are not register clock pins stay on the original gate. With VMU_GATE_SPLIT_SPAN unset
# or empty nothing is split. A group below twice VMU_GATE_SPLIT_MIN registers stays whole however far it spreads; the
# top's last ECO pass moves its late registers onto the copy beside them (flow/scripts/gate_regroup.tcl).

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# groups of sinks ({iterm x y} each), cut at the median of the longer side
proc vmu_split_groups {sinks span min_sinks} {
  set xs [lmap s $sinks {lindex $s 1}]
  set ys [lmap s $sinks {lindex $s 2}]
  set w [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set h [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($w, $h) <= $span || [llength $sinks] < 2 * $min_sinks} {
    return [list $sinks]
  }
  set index [expr {$w >= $h ? 1 : 2}]
  # ties broken by the pin's name, so the cut does not depend on the order of the database's lists
  set sorted [lsort -integer -index $index [lsort -index 3 $sinks]]
  set half [expr {[llength $sorted] / 2}]
  return [concat [vmu_split_groups [lrange $sorted 0 [expr {$half - 1}]] $span $min_sinks] \
    [vmu_split_groups [lrange $sorted $half end] $span $min_sinks]]
}

proc vmu_group_centre {group} {
  set n [llength $group]
  set sx 0
  set sy 0
  foreach s $group {
    set sx [expr {$sx + [lindex $s 1]}]
    set sy [expr {$sy + [lindex $s 2]}]
  }
  return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

set split_span ""
if {[info exists ::env(VMU_GATE_SPLIT_SPAN)]} {
  set split_span $::env(VMU_GATE_SPLIT_SPAN)
}
if {$split_span eq ""} {
  puts "gate_split: off (VMU_GATE_SPLIT_SPAN unset)"
} else {
  if {![string is double -strict $split_span] || $split_span <= 0} {
    error "gate_split: VMU_GATE_SPLIT_SPAN must be a positive number of um, not '$split_span'"
  }
  set min_sinks [expr {[info exists ::env(VMU_GATE_SPLIT_MIN)] && $::env(VMU_GATE_SPLIT_MIN) ne "" ? \
    $::env(VMU_GATE_SPLIT_MIN) : 16}]
  set span [expr {round($split_span * $dbu)}]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
  }
  set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
  set copies 0
  set split 0
  foreach gate $gates {
    set out [[$gate findITerm GCLK] getNet]
    if {$out eq "NULL"} {
      error "gate_split: clock gate [$gate getName] drives no net"
    }
    set sinks {}
    set others 0
    foreach it [$out getITerms] {
      if {![$it isInputSignal]} continue
      set inst [$it getInst]
      if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && [[$it getMTerm] getName] eq "CLK"} {
        lassign [$inst getLocation] x y
        lappend sinks [list $it $x $y "[$inst getName]/CLK"]
      } else {
        incr others
      }
    }
    lassign [$gate getLocation] gx gy
    set xs [lmap s $sinks {lindex $s 1}]
    set ys [lmap s $sinks {lindex $s 2}]
    if {[llength $sinks] == 0} {
      puts "gate_split: [$gate getName] clocks no register, left alone"
      continue
    }
    set w [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / $dbu}]
    set h [expr {double([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    set groups [vmu_split_groups $sinks $span $min_sinks]
    puts [format "gate_split: %s at (%.1f, %.1f) um, %d registers over %.1f x %.1f um, %d other pins: %d group(s)" \
      [$gate getName] [expr {double($gx) / $dbu}] [expr {double($gy) / $dbu}] [llength $sinks] $w $h $others \
      [llength $groups]]
    if {[llength $groups] < 2} continue
    incr split
    # the group whose centre lies nearest the gate stays on it
    set keep 0
    set best ""
    for {set i 0} {$i < [llength $groups]} {incr i} {
      lassign [vmu_group_centre [lindex $groups $i]] cx cy
      set d [expr {abs($cx - $gx) + abs($cy - $gy)}]
      if {$best eq "" || $d < $best} {
        set best $d
        set keep $i
      }
    }
    set clock_net [[$gate findITerm CLK] getNet]
    set enable_net [[$gate findITerm ENA] getNet]
    set test_net [[$gate findITerm SE] getNet]
    if {$clock_net eq "NULL" || $enable_net eq "NULL" || $test_net eq "NULL"} {
      error "gate_split: clock gate [$gate getName] has an open CLK, ENA or SE pin"
    }
    for {set i 0} {$i < [llength $groups]} {incr i} {
      set group [lindex $groups $i]
      lassign [vmu_group_centre $group] cx cy
      if {$i == $keep} {
        $gate setLocation [expr {round($cx)}] [expr {round($cy)}]
        puts [format "gate_split:   %d registers stay on %s, moved to their centre (%.1f, %.1f) um" [llength $group] \
          [$gate getName] [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]]
        continue
      }
      set name "[$gate getName]_split$i"
      if {[$block findInst $name] ne "NULL" || [$block findNet ${name}_gclk] ne "NULL"} {
        error "gate_split: $name or its net exists already"
      }
      set copy [odb::dbInst_create $block [$gate getMaster] $name]
      set net [odb::dbNet_create $block ${name}_gclk]
      $net setSigType [$out getSigType]
      [$copy findITerm CLK] connect $clock_net
      [$copy findITerm ENA] connect $enable_net
      [$copy findITerm SE] connect $test_net
      [$copy findITerm GCLK] connect $net
      foreach s $group {
        set it [lindex $s 0]
        $it disconnect
        $it connect $net
      }
      $copy setLocation [expr {round($cx)}] [expr {round($cy)}]
      $copy setPlacementStatus PLACED
      incr copies
      puts [format "gate_split:   %d registers on %s, centre (%.1f, %.1f) um" [llength $group] $name \
        [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]]
    }
  }
  puts "gate_split: $split of [llength $gates] clock gates split, $copies copies"
  if {$copies > 0} {
    detailed_placement
  }
}
