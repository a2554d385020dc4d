# The clock slew step, shared by the ECO stage (flow/scripts/eco.tcl) and the repair after global routing
# (flow/scripts/grt_repair.tcl). ::vmu_clock_slew_prefix starts the names of the buffers it adds (eco_ unless set), so
# that the two stages never take the same name; ::vmu_clock_slew_log starts its messages (eco unless set).
if {![info exists ::vmu_clock_slew_prefix]} {
  set ::vmu_clock_slew_prefix eco_
}
if {![info exists ::vmu_clock_slew_log]} {
  set ::vmu_clock_slew_log eco
}
# With ::vmu_clock_slew_siblings_only set, a group whose driver cannot be copied is left as it is rather than put
# behind a new buffer (insert_buffer): after global routing, with the estimates of its wires loaded, insert_buffer
# stopped on EST-0104 (inconsistent parasitics state) in r40.
if {![info exists ::vmu_clock_slew_siblings_only]} {
  set ::vmu_clock_slew_siblings_only 0
}

# A name for a new instance or net that no instance or net of the block has yet: a second pass of the stage must not
# take a name that the first gave.
proc vmu_free_name {prefix} {
  set block [ord::get_db_block]
  set n 0
  while {[$block findInst $prefix$n] ne "NULL" || [$block findNet $prefix$n] ne "NULL" ||
         [$block findNet $prefix${n}_net] ne "NULL"} {
    incr n
  }
  return $prefix$n
}

# The clock pins of a leaf net's group move onto a buffer beside the net's driver in the tree: a copy of the driver,
# fed from the driver's own input and placed at (x, y), so their clock comes through as many tree stages as before.
# In r31 a buffer behind the leaf (insert_buffer) put head_complete[0]'s clock at 707 ps at SS against 656 ps in the
# routed database before the stage, and the 1,135 setup endpoints that failed at sign-off from that register missed
# by up to 49 ps. Returns the new instance, or
# "" where the driver is not a single-input buffer or inverter (a clock gate, a port).
proc vmu_clock_sibling {net pins x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set dbnet [sta::sta_to_db_net $net]
  set driver {}
  foreach iterm [$dbnet getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend driver $iterm
    }
  }
  if {[llength $driver] != 1} {
    return ""
  }
  set leaf [[lindex $driver 0] getInst]
  set master [$leaf getMaster]
  if {![regexp {^(BUF|INV)} [$master getName]]} {
    return ""
  }
  set inputs {}
  foreach iterm [$leaf getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} {
    return ""
  }
  set parent [[lindex $inputs 0] getNet]
  set name [vmu_free_name ${::vmu_clock_slew_prefix}clksib_]
  set inst [odb::dbInst_create $block $master $name]
  set new_net [odb::dbNet_create $block ${name}_net]
  $new_net setSigType CLOCK
  # The tree's nets can be dont_touch, which forbids new connections; the flag is put back after.
  set kept {}
  foreach net_obj [list $parent $dbnet] {
    if {[$net_obj isDoNotTouch]} {
      $net_obj setDoNotTouch 0
      lappend kept $net_obj
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $parent
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $new_net
    }
  }
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    $iterm connect $new_net
  }
  foreach net_obj $kept {
    $net_obj setDoNotTouch 1
  }
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  # The leaf net lost pins, so its wire is redone too.
  if {[$dbnet getWire] ne "NULL"} {
    odb::dbWire_destroy [$dbnet getWire]
  }
  return $inst
}

# Clock pins whose slew is over bar_ps: a leaf buffer of the tree can drive registers over 100 um apart (r28: 176 ps at
# TT on finish_slot[1], whose leaf buffer sat 136 um away; the limits allow 60 ps at TT). The registers of such a net
# within reach_um of its worst pin get a buffer of their own at their centre, and so on until no pin of the net is over.
# That buffer is a copy of the leaf's driver beside it in the tree (vmu_clock_sibling); only where the driver is no
# buffer, or every load of the net is in the group, is it put behind the driver, of the given cell.
# The slews are those of the extracted wires, at the slowest corner loaded, which is never below the typical one.
proc vmu_clock_slew_repair {bar_ps reach_um cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets [dict create]
  set over 0
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew eq "INF" || $slew <= $bar_ps} continue
    set net [get_nets -of_objects $pin]
    dict set nets [get_full_name $net] $net
    incr over
  }
  puts "${::vmu_clock_slew_log}: $over clock pins over $bar_ps ps on [dict size $nets] nets"
  set added 0
  dict for {name net} $nets {
    # Every input on the net counts as a load for the split below, the tree's own buffers too: in r34 the register
    # u_front.u_return.ld_drop[0] sat on the trunk net clknet_5_2_0_clk_regs beside its other buffers, was taken for
    # the net's only load, and was left with 95 ps of slew at TT.
    set inputs [llength [get_pins -of_objects $net -filter "direction == input"]]
    set loads {}
    set worst {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      # Only the clock pins of registers and gates move behind a new buffer, not the tree's own buffers.
      if {![regexp {/CLK$} [get_full_name $pin]]} continue
      set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set slew [get_property $pin slew_max]
      lappend loads [list $pin $x $y]
      if {$slew ne "" && $slew ne "INF" && $slew > $bar_ps} {
        lappend worst [list $pin $x $y $slew]
      }
    }
    set worst [lsort -real -decreasing -index 3 $worst]
    set taken {}
    foreach seed $worst {
      lassign $seed seed_pin sx sy
      if {[lsearch -exact $taken $seed_pin] >= 0} continue
      set group {}
      set cx 0.0
      set cy 0.0
      foreach load $loads {
        lassign $load pin x y
        if {[lsearch -exact $taken $pin] >= 0} continue
        if {abs($x - $sx) + abs($y - $sy) > $reach_um} continue
        lappend group $pin
        lappend taken $pin
        set cx [expr {$cx + $x}]
        set cy [expr {$cy + $y}]
      }
      set cx [expr {$cx / [llength $group]}]
      set cy [expr {$cy / [llength $group]}]
      # A net whose loads all lie together is split halfway along its wire instead, when its driver is far away.
      if {[llength $group] == $inputs} {
        set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
        set far 0
        if {$driver ne ""} {
          set box [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getBBox]
          set dx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
          set dy [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
          set far [expr {abs($dx - $cx) + abs($dy - $cy) > 2 * $reach_um}]
        }
        if {!$far} {
          puts "${::vmu_clock_slew_log}: clock net $name: all $inputs loads within $reach_um um of [get_full_name $seed_pin] and of its driver, left as it is"
          break
        }
        set cx [expr {($cx + $dx) / 2}]
        set cy [expr {($cy + $dy) / 2}]
      }
      # With VMU_ECO_CLOCK_SIBLING_AT_DRIVER set, the copy of the leaf's driver stands beside that driver rather than
      # at its group's centre, so that the tree net feeding both keeps its length and the copy's own net carries the
      # wire to the group. In r36 the copy eco_clksib_6 at its group's centre lengthened the tree net
      # clknet_4_5__leaf__46536_ (282.9 ps of slew and 93.9 ps of wire delay at the copy's input); the four
      # head_local registers, behind three such copies, launched 60 to 70 ps after the median register and started
      # 122 of the 274 failing setup endpoints at sign-off.
      set at_driver [expr {[info exists ::env(VMU_ECO_CLOCK_SIBLING_AT_DRIVER)] && $::env(VMU_ECO_CLOCK_SIBLING_AT_DRIVER) ne "" && $::env(VMU_ECO_CLOCK_SIBLING_AT_DRIVER)}]
      set px $cx
      set py $cy
      if {$at_driver} {
        set driver_pin [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
        if {$driver_pin ne ""} {
          set box [[sta::sta_to_db_inst [get_cells -of_objects $driver_pin]] getBBox]
          set px [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
          set py [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        }
      }
      set sibling ""
      if {[llength $group] < $inputs} {
        set sibling [vmu_clock_sibling $net $group $px $py]
      }
      if {$sibling ne ""} {
        puts [format "${::vmu_clock_slew_log}: clock net %s: %d loads around %s (%.0f ps) on %s (%s) beside its driver, at (%.1f, %.1f)" \
          $name [llength $group] [get_full_name $seed_pin] [lindex $seed 3] [$sibling getName] \
          [[$sibling getMaster] getName] $px $py]
      } elseif {$::vmu_clock_slew_siblings_only} {
        puts [format "${::vmu_clock_slew_log}: clock net %s: %d loads around %s (%.0f ps) left for the ECO stage" \
          $name [llength $group] [get_full_name $seed_pin] [lindex $seed 3]]
        continue
      } else {
        set buffer [vmu_free_name ${::vmu_clock_slew_prefix}clkbuf_]
        insert_buffer -buffer_cell $cell -net $net -load_pins $group -location [list $cx $cy] \
          -buffer_name $buffer -net_name ${buffer}_net
        puts [format "${::vmu_clock_slew_log}: clock net %s: %d loads around %s (%.0f ps) behind %s at (%.1f, %.1f)" $name \
          [llength $group] [get_full_name $seed_pin] [lindex $seed 3] $buffer $cx $cy]
      }
      incr added
    }
  }
  puts "${::vmu_clock_slew_log}: $added clock buffers added"
  return $added
}
