# Registers of a split clock gate moved to the copy beside them, on a database with a built tree (sourced by eco.tcl
# with VMU_ECO_REGROUP set).
#
# The split before the tree (flow/scripts/gate_split.tcl) cuts a gate's registers into groups at the median of the
# longer side, and stops cutting a group of fewer than twice VMU_GATE_SPLIT_MIN registers, however far it spreads. Such
# a group can stay on the original gate while some of its registers lie beside a copy. In r42 the gate _87893_ kept 21
# registers over 234 um, from finish_slot at x = 14 um to the head registers at x = 248 um, and sat at their centre (x =
# 131 um): its tree reached the head registers 578 to 660 ps after the clock edge at SS, against 505 ps for the
# registers of the copy _87893__split1 beside them, and those head registers launch the enables of the copies (setup
# -185.1 ps at sign-off on the copy _87893__split3).
#
# Here each register in the tree of an original gate that lies nearer to one of its copies than half its distance to the
# original, and whose clock arrives more than VMU_ECO_REGROUP_LATE ps (default 20) after the latest register of that
# copy at the slow corner, moves onto that copy: its clock pin goes to a new buffer, of the same cell as the copy's
# first tree buffer and fed from the copy's output, at the centre of the registers that move there. Tree buffers that
# are left without a load are removed, and every clock net that lost a load or a driver loses its wires, for the ECO
# stage's router to lay again. Returns the number of registers moved.

# Clock pins of the registers below a net, through the tree's buffers and inverters (not through another gate), as a
# list of {iterm leaf-net}.
proc vmu_regroup_sinks {net} {
  set sinks {}
  foreach it [$net getITerms] {
    if {![$it isInputSignal]} continue
    set inst [$it getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master] && [[$it getMTerm] getName] eq "CLK"} {
      lappend sinks [list $it $net]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend sinks {*}[vmu_regroup_sinks [$out getNet]]
        }
      }
    }
  }
  return $sinks
}

proc vmu_regroup_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Buffers and inverters left without a load are removed, from the nets named in the dict variable (name -> 1) up
# towards their sources; the nets that lose a load are added to the dict. Returns the number removed.
proc vmu_remove_unloaded {dict_var} {
  upvar $dict_var touched_nets
  set block [ord::get_db_block]
  set removed 0
  set work [dict keys $touched_nets]
  while {[llength $work]} {
    set work [lassign $work name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
    set driver ""
    set loads 0
    foreach it [$net getITerms] {
      if {[$it isOutputSignal]} {
        set driver [$it getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} continue
    set inet [[$driver findITerm A] getNet]
    puts "gate_regroup: [$driver getName] ([[$driver getMaster] getName]) drives no load, removed with $name"
    # the tree's buffers and nets are marked do-not-touch
    $driver setDoNotTouch 0
    $net setDoNotTouch 0
    odb::dbInst_destroy $driver
    dict unset touched_nets $name
    odb::dbNet_destroy $net
    incr removed
    if {$inet ne "NULL"} {
      dict set touched_nets [$inet getName] 1
      lappend work [$inet getName]
    }
  }
  return $removed
}

# The centre of entries {... x y} (x and y at indices 2 and 3), rounded to database units.
proc vmu_entries_centre {entries} {
  set sx 0.0
  set sy 0.0
  foreach entry $entries {
    set sx [expr {$sx + [lindex $entry 2]}]
    set sy [expr {$sy + [lindex $entry 3]}]
  }
  return [list [expr {round($sx / [llength $entries])}] [expr {round($sy / [llength $entries])}]]
}

# A new buffer of the master, named from the prefix by vmu_free_name, fed from input_net and placed at (x, y) in
# database units, driving a new net of its name with _net after it; returns {instance net}.
proc vmu_new_buffer {master prefix input_net x y} {
  set block [ord::get_db_block]
  set name [vmu_free_name $prefix]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [list $buffer $net]
}

# The wires of the named nets that still exist are removed, for the router to redo; returns how many.
proc vmu_unroute_nets {names} {
  set block [ord::get_db_block]
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr count
  }
  return $count
}

# Clock gates whose enable misses setup take it straight from the logic that computes it. Synthesis gives a split gate's
# copies the original's enable net, and the placement's buffers serve its other loads on the way: in r42 the enable of
# _87893_ came out of _47013_ at x = 104 um, went through place12613 and place12612 to x = 15 um and back through
# rebuffer17958 to the copies at x = 250 to 285 um (-58.3 ps on _87893__split3 once its launching registers had moved,
# rebuffering left it as it was). Here each gate with a negative slack at ENA gets its enable from a new buffer beside
# the last cell on its worst path that is not a buffer (an inverter counts as logic); gates further than 40 um from that
# cell are fed through a chain of buffers at most 45 um apart, the last at the centre of each cluster of them within 60
# um. A single buffer there put 160 um of wire behind the first one in this pass's first run (enafeed_1 to enafeed_2:
# 159 ps of wire delay and 479 ps of slew at SS on the routed wires, -69.0 ps on _87893__split3), since the repairs
# time the nets made here as bare pins. Enables that come from a port
# or a block's pin are left to the repairs. Buffers left without a load are removed. Returns the number of gates fed
# anew.
proc vmu_enable_feed {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
  set sources [dict create]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
    set ena [get_pins -quiet [$inst getName]/ENA]
    if {$ena eq ""} {
      error "gate_regroup: no timing pin for [$inst getName]/ENA"
    }
    set slack [get_property $ena slack_max]
    if {$slack eq "" || $slack eq "INF" || $slack >= 0} continue
    set path [lindex [find_timing_paths -to $ena -path_delay max] 0]
    set source ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set cell [get_cells -of_objects $pin]
      if {$cell eq ""} continue
      # An inverter changes the enable, so it counts as logic; only buffers are passed over.
      if {![regexp {^BUF} [get_name [get_lib_cells -of_objects $cell]]]} {
        set source $pin
      }
    }
    if {$source eq ""} {
      puts "gate_regroup: enable of [$inst getName] ($slack ps) has no cell but buffers on its worst path, left as it is"
      continue
    }
    dict lappend sources [get_full_name $source] [list $inst $slack]
  }
  set fed 0
  set touched_nets [dict create]
  dict for {source_name entries} $sources {
    set source [sta::sta_to_db_pin [get_pins $source_name]]
    if {$source eq "NULL" || [[[$source getInst] getMaster] getType] ne "CORE"} {
      puts "gate_regroup: enables from $source_name, a port or a block's pin, left to the repairs"
      continue
    }
    set source_net [$source getNet]
    lassign [vmu_regroup_centre [$source getInst]] sx sy
    lassign [vmu_new_buffer $master enafeed_ $source_net [expr {round($sx)}] [expr {round($sy)}]] feed feed_net
    set feed_name [$feed getName]
    dict set touched_nets [$source_net getName] 1
    set far {}
    foreach entry $entries {
      lassign $entry gate slack
      lassign [vmu_regroup_centre $gate] gx gy
      if {abs($gx - $sx) + abs($gy - $sy) <= 40 * $dbu} {
        set it [$gate findITerm ENA]
        dict set touched_nets [[$it getNet] getName] 1
        $it disconnect
        $it connect $feed_net
        puts [format "gate_regroup: enable of %s (%.1f ps) from %s on %s" [$gate getName] $slack $source_name $feed_name]
        incr fed
      } else {
        lappend far [list $gate $slack $gx $gy]
      }
    }
    # clusters of the far gates along x, each within 60 um
    set far [lsort -real -index 2 $far]
    set clusters {}
    set cluster {}
    foreach entry $far {
      if {[llength $cluster] && [lindex $entry 2] - [lindex [lindex $cluster 0] 2] > 60 * $dbu} {
        lappend clusters $cluster
        set cluster {}
      }
      lappend cluster $entry
    }
    if {[llength $cluster]} {
      lappend clusters $cluster
    }
    foreach cluster $clusters {
      lassign [vmu_entries_centre $cluster] cx cy
      # repeaters at most 45 um apart on the way from the first buffer to the cluster's
      set steps [expr {int(ceil((abs($cx - $sx) + abs($cy - $sy)) / (45.0 * $dbu)))}]
      set net $feed_net
      set chain {}
      for {set k 1} {$k <= $steps} {incr k} {
        set x [expr {round($sx + ($cx - $sx) * $k / double($steps))}]
        set y [expr {round($sy + ($cy - $sy) * $k / double($steps))}]
        lassign [vmu_new_buffer $master enafeed_ $net $x $y] buffer net
        lappend chain [$buffer getName]
      }
      set name [join $chain ", "]
      foreach entry $cluster {
        lassign $entry gate slack
        set it [$gate findITerm ENA]
        dict set touched_nets [[$it getNet] getName] 1
        $it disconnect
        $it connect $net
        puts [format "gate_regroup: enable of %s (%.1f ps) from %s through %s and %s, the last at (%.1f, %.1f) um" \
          [$gate getName] $slack $source_name $feed_name $name [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]]
        incr fed
      }
    }
  }
  set removed [vmu_remove_unloaded touched_nets]
  set unrouted [vmu_unroute_nets [dict keys $touched_nets]]
  puts "gate_regroup: $fed gate enables fed anew, $removed buffers removed, wires of $unrouted nets removed"
  return $fed
}

proc vmu_gate_regroup {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set late [expr {[info exists ::env(VMU_ECO_REGROUP_LATE)] && $::env(VMU_ECO_REGROUP_LATE) ne "" ? \
    $::env(VMU_ECO_REGROUP_LATE) : 20} * 1e-12]
  # register clock arrivals at the slow corner, by clock pin
  set arrival [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL"} {
      dict set arrival $iterm [dict get $corners slow]
    }
  }
  # copies of each original gate, by the name that gate_split.tcl gives them
  set copies [dict create]
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[regexp {^(.*)_split[0-9]+$} [$inst getName] -> base]} {
      if {[$block findInst $base] eq "NULL"} {
        error "gate_regroup: [$inst getName] is a copy of $base, which the block does not hold"
      }
      dict lappend copies $base $inst
    }
  }
  set moved_total 0
  set touched_nets [dict create]
  foreach base [lsort [dict keys $copies]] {
    set gate [$block findInst $base]
    lassign [vmu_regroup_centre $gate] gx gy
    set moves [dict create]
    # the latest register of each copy
    set copy_latest [dict create]
    foreach copy [dict get $copies $base] {
      set latest ""
      foreach sink [vmu_regroup_sinks [[$copy findITerm GCLK] getNet]] {
        set it [lindex $sink 0]
        if {![dict exists $arrival $it]} continue
        set a [dict get $arrival $it]
        if {$latest eq "" || $a > $latest} {
          set latest $a
        }
      }
      dict set copy_latest [$copy getName] $latest
    }
    foreach sink [vmu_regroup_sinks [[$gate findITerm GCLK] getNet]] {
      lassign $sink it leaf
      lassign [vmu_regroup_centre [$it getInst]] rx ry
      set d_gate [expr {abs($rx - $gx) + abs($ry - $gy)}]
      set best ""
      set best_d ""
      foreach copy [dict get $copies $base] {
        lassign [vmu_regroup_centre $copy] cx cy
        set d [expr {abs($rx - $cx) + abs($ry - $cy)}]
        if {$best eq "" || $d < $best_d} {
          set best $copy
          set best_d $d
        }
      }
      if {$best_d >= $d_gate / 2.0 || ![dict exists $arrival $it]} continue
      set copy_late [dict get $copy_latest [$best getName]]
      set a [dict get $arrival $it]
      if {$copy_late eq "" || $a <= $copy_late + $late} continue
      puts [format "gate_regroup: %s of %s at %.0f ps, the latest register of %s at %.0f ps" [[$it getInst] getName] \
        $base [expr {$a * 1e12}] [$best getName] [expr {$copy_late * 1e12}]]
      dict lappend moves [$best getName] [list $it $leaf $rx $ry]
    }
    dict for {copy_name group} $moves {
      set copy [$block findInst $copy_name]
      set root [[$copy findITerm GCLK] getNet]
      # the copy's first tree buffer gives the cell; a copy that drives registers alone gives BUFx12, the tree's cell
      set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
      set rule NULL
      foreach it [$root getITerms] {
        if {[$it isInputSignal] && [regexp {^BUF} [[[$it getInst] getMaster] getName]]} {
          set master [[$it getInst] getMaster]
          set out [[$it getInst] findITerm Y]
          if {[$out getNet] ne "NULL"} {
            set rule [[$out getNet] getNonDefaultRule]
          }
          break
        }
      }
      lassign [vmu_entries_centre $group] cx cy
      lassign [vmu_new_buffer $master regroup_ $root $cx $cy] buffer net
      set name [$buffer getName]
      $net setSigType CLOCK
      if {$rule ne "NULL"} {
        $net setNonDefaultRule $rule
      }
      dict set touched_nets [$root getName] 1
      foreach entry $group {
        lassign $entry it leaf
        set reg [$it getInst]
        puts [format "gate_regroup: %s from %s (%s) to %s on %s" [$reg getName] $base [$leaf getName] $copy_name $name]
        $it disconnect
        $it connect $net
        dict set touched_nets [$leaf getName] 1
      }
      puts [format "gate_regroup: %d registers of %s on %s (%s) at (%.1f, %.1f) um, fed by %s" [llength $group] $base \
        $name [$master getName] [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}] $copy_name]
      incr moved_total [llength $group]
    }
  }
  set removed [vmu_remove_unloaded touched_nets]
  set unrouted [vmu_unroute_nets [dict keys $touched_nets]]
  puts "gate_regroup: $moved_total registers moved, $removed tree buffers removed, wires of $unrouted clock nets removed"
  return $moved_total
}
