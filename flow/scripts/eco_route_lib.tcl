# Detailed routing of the ECO stage, shared by flow/scripts/eco.tcl and flow/scripts/eco_route.tcl.
#
# The router can stop on a pin without an access point (DRT-1231) of a cell that the stage did not touch: r28's stopped
# in its second pass on a flop's D pin, with no new or resized cell within 1 um. A stopped route leaves the database
# without the wires it had taken in: a second route in the same session found 74,740 nets without wires where the
# first had 1,520 to lay (r31's database in the stage's second pass), and r29's such retry ended at 356 violations
# with a short to VDD. So eco.tcl writes the database before its route (6_eco_pre_route.odb); a route that stops on
# DRT-1231 adds its pins to 6_eco_stopped_pins.txt, leaves the marker 6_eco_retry and fails, and eco_route.tcl starts
# again from that database in a session of its own, with the cells of all the pins listed so far moved.

# The wires of an instance's signal nets are removed, for the router to redo; returns how many.
proc vmu_unroute {inst} {
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# Nets whose kept wire has a vertex on a line of the block's gcell grid inside one of their own pin shapes on the given
# layer (a via landing on it counts), as a dict of net to pins. The router's worker on the vertex side of the line
# finds a route end on the pin but none of its access points, which lie across the line, and stops on DRT-1231. Every
# stop of the ECO route in r32 and r33 was of this kind, on an M2 pin of a scan flop.
proc vmu_gcell_cut_nets {layer_name} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    error "eco: the block has no gcell grid"
  }
  foreach x [$grid getGridX] {
    set line_x($x) 1
  }
  foreach y [$grid getGridY] {
    set line_y($y) 1
  }

  # pin shapes on the layer, by master
  set shapes [dict create]
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set rects {}
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getName] ne $layer_name} continue
            lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
        if {[llength $rects]} {
          dict set shapes [$master getName] [$mterm getName] $rects
        }
      }
    }
  }

  # placed pin shapes of routed nets
  set pins [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $shapes [$master getName]]} continue
    set orient [$inst getOrient]
    if {$orient ni {R0 MX MY R180}} continue
    set width [$master getWidth]
    set height [$master getHeight]
    set box [$inst getBBox]
    set ox [$box xMin]
    set oy [$box yMin]
    dict for {term rects} [dict get $shapes [$master getName]] {
      set iterm [$inst findITerm $term]
      if {$iterm eq "NULL"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
      foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        if {$orient in {MY R180}} {
          lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
        }
        if {$orient in {MX R180}} {
          lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
        }
        dict lappend pins [$net getName] [list [$inst getName]/$term [expr {$ox + $x0}] [expr {$oy + $y0}] \
          [expr {$ox + $x1}] [expr {$oy + $y1}]]
      }
    }
  }

  # wire vertices on grid lines
  set found [dict create]
  set decoder [odb::dbWireDecoder]
  dict for {name shapes_of_net} $pins {
    set net [$block findNet $name]
    $decoder begin [$net getWire]
    set point {}
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT \
          $::odb::dbWireDecoder_JUNCTION]} {
        set point [$decoder getPoint]
      } elseif {$opcode ni [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA] || $point eq ""} {
        continue
      }
      if {[[$decoder getLayer] getName] ne $layer_name} continue
      lassign $point px py
      if {![info exists line_x($px)] && ![info exists line_y($py)]} continue
      foreach shape $shapes_of_net {
        lassign $shape pin x0 y0 x1 y1
        if {$px < $x0 || $px > $x1 || $py < $y0 || $py > $y1} continue
        if {![dict exists $found $name] || $pin ni [dict get $found $name]} {
          dict lappend found $name $pin
        }
      }
    }
  }
  $decoder -delete
  return $found
}

# Moves a standard cell to the nearest free spot in its own row or up to three rows away, at most reach sites along
# the row; returns "rows sites" moved, or "" where there is no such spot. r31's stopped pin u_index.index_q[146]/SE
# had no free site within 8 of its cell in its own row.
proc vmu_move_inst {inst {reach 40}} {
  set block [ord::get_db_block]
  set site [[$inst getMaster] getSite]
  set sw [$site getWidth]
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set w [expr {[$box xMax] - $x0}]
  set h [expr {[$box yMax] - $y0}]
  set wx0 [expr {$x0 - ($reach + 1) * $sw}]
  set wx1 [expr {$x0 + $w + ($reach + 1) * $sw}]
  set wy0 [expr {$y0 - 4 * $h}]
  set wy1 [expr {$y0 + 5 * $h}]
  set near {}
  foreach other [$block getInsts] {
    if {$other eq $inst} continue
    set obox [$other getBBox]
    if {[$obox xMax] <= $wx0 || [$obox xMin] >= $wx1 || [$obox yMax] <= $wy0 || [$obox yMin] >= $wy1} continue
    lappend near [list [$obox xMin] [$obox yMin] [$obox xMax] [$obox yMax]]
  }
  set rows {}
  foreach row [$block getRows] {
    if {[[$row getSite] getName] ne [$site getName]} continue
    set rbox [$row getBBox]
    set dy [expr {abs([$rbox yMin] - $y0)}]
    if {$dy > 3 * $h} continue
    lappend rows [list $dy $row]
  }
  foreach entry [lsort -integer -index 0 $rows] {
    lassign $entry dy row
    set rbox [$row getBBox]
    set ny [$rbox yMin]
    set steps {}
    for {set k 0} {$k <= $reach} {incr k} {
      if {$k == 0} {
        if {$dy > 0} { lappend steps 0 }
      } else {
        lappend steps $k -$k
      }
    }
    foreach step $steps {
      set nx [expr {$x0 + $step * $sw}]
      if {$nx < [$rbox xMin] || $nx + $w > [$rbox xMax]} continue
      set free 1
      foreach obox $near {
        lassign $obox ox0 oy0 ox1 oy1
        if {$ox1 > $nx && $ox0 < $nx + $w && $oy1 > $ny && $oy0 < $ny + $h} {
          set free 0
          break
        }
      }
      if {$free} {
        $inst setOrient [$row getOrient]
        $inst setLocation $nx $ny
        return [list [expr {($ny - $y0) / $h}] $step]
      }
    }
  }
  return ""
}

# For each pin "inst/term": its cell moves (vmu_move_inst), its nets and the signal nets of the cells within 0.6 um of
# it lose their wires, and those nets get global routes again; clock nets keep theirs, as the tree's leaf wires would
# otherwise change. Returns the count of nets unrouted.
proc vmu_free_pins {pins} {
  set block [ord::get_db_block]
  set pad [expr {round(0.6 * [$block getDbUnitsPerMicron])}]
  global_route -start_incremental
  set freed 0
  foreach pin $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "eco: no instance for pin $pin"
    }
    set moved [vmu_move_inst $inst]
    if {$moved eq ""} {
      puts "eco: no free spot near [$inst getName]"
    } else {
      puts "eco: [$inst getName] moved [lindex $moved 0] rows and [lindex $moved 1] sites"
    }
    incr freed [vmu_unroute $inst]
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $pad}]
    set y0 [expr {[$box yMin] - $pad}]
    set x1 [expr {[$box xMax] + $pad}]
    set y1 [expr {[$box yMax] + $pad}]
    foreach other [$block getInsts] {
      set obox [$other getBBox]
      if {[$obox xMax] < $x0 || [$obox xMin] > $x1 || [$obox yMax] < $y0 || [$obox yMin] > $y1} continue
      foreach oterm [$other getITerms] {
        set onet [$oterm getNet]
        if {$onet eq "NULL" || [$onet isSpecial] || [$onet getSigType] eq "CLOCK"} continue
        if {[$onet getWire] ne "NULL"} {
          odb::dbWire_destroy [$onet getWire]
          incr freed
        }
      }
    }
  }
  global_route -end_incremental -allow_congestion
  puts "eco: wires of $freed nets at the stopped pins removed for rerouting"
  return $freed
}

# Detailed routing of every net without wires, in ECO_ROUTE_PASSES passes. On DRT-1231 the pins go to
# 6_eco_stopped_pins.txt, the marker 6_eco_retry is left, and the run fails.
proc vmu_eco_route {eco_dir} {
  set passes [expr {[info exists ::env(ECO_ROUTE_PASSES)] ? $::env(ECO_ROUTE_PASSES) : 2}]
  set drt_log ""
  if {![catch {tee -variable drt_log [list detailed_route -droute_end_iter $passes -verbose 1 \
      -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt]} message]} {
    return
  }
  set pins {}
  foreach {all pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $drt_log] {
    lappend pins $pin
  }
  set drt_log ""
  if {$message ne "DRT-1231" || ![llength $pins]} {
    error "eco: detailed routing stopped ($message), not on a pin without access"
  }
  set f [open $eco_dir/6_eco_stopped_pins.txt a]
  puts $f [join $pins \n]
  close $f
  close [open $eco_dir/6_eco_retry w]
  error "eco: detailed routing stopped on [join $pins {, }] without an access point; the route starts again from\
    6_eco_pre_route.odb (flow/scripts/eco_route.tcl)"
}

# The signal nets of two or more pins that have no wires, for the router to lay.
proc vmu_nets_to_route {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      incr count
    }
  }
  return $count
}

# Fillers and supplies after the route, and the variant's 6_1_fill database.
proc vmu_eco_finish {eco_dir} {
  filler_placement $::env(FILL_CELLS)
  global_connect
  orfs_write_db $eco_dir/6_1_fill.odb
}

# The start of a round of changes on the routed database: fillers out, the level's routing capacity (its global-route
# hook) and the incremental global route started. Returns a dict of instance name to master name from before the
# changes, for vmu_eco_place_changed.
proc vmu_eco_start {} {
  set masters_before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
  }
  remove_fillers
  source_step_tcl PRE GLOBAL_ROUTE
  global_route -start_incremental
  return $masters_before
}

# Legalisation in which only new and resized cells may move (the others are LOCKED around it and PLACED again), their
# supplies, and the removal of the wires of every net whose pins were added, resized or moved. masters_before: a dict
# of instance name to master name from before the changes. Returns {cells-changed nets-unrouted}.
proc vmu_eco_place_changed {masters_before} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  # New cells take their supplies before routing: with their rails on no net, the router found 123 M1 and 209 M2
  # spacing violations that no pass removed, and a flop beside one lost its pin's access points (r11).
  global_connect
  set changed 0
  set touched 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]} continue
    incr changed
    incr touched [vmu_unroute $inst]
  }
  return [list $changed $touched]
}

# Hold on the stage's own extraction, after its route. The repairs time the nets that they add or change on estimates
# of their wires: r42's second pass timed u_front.u_return.head_bank[0][1]/SI at +5.1 ps, and its routed and extracted
# wires at -7.2 ps at FF (the flow's final report; -7.3 ps at sign-off), behind a clock slew buffer that the pass had
# added. With VMU_ECO_HOLD_ROUNDS set, the routed database is extracted as the flow's final report does it, each corner
# reads that extraction, every endpoint is timed in both modes of the test port (VMU_ECO_TEST_PORT), and hold is
# repaired again where it misses VMU_ECO_HOLD_MARGIN (ps) and routed, until it is met or the rounds are used up.
#
# extract_parasitics rewrites every wire of the database in memory and leaves out the router's patches (the RECT
# shapes of the wires), so a session that extracts writes no database or GDS after it. The extraction runs in an
# openroad session of its own, on a copy of the database written for it (vmu_eco_extract_apart), and this session
# reads only the SPEF that it writes (tests/cases/extract_patches/run.sh counts the patches through it).

# Writes the block to $eco_dir/6_eco_check.odb, extracts it in a child openroad session and writes
# $eco_dir/6_eco_check.spef; the copy is removed after. Returns the SPEF's path.
proc vmu_eco_extract_apart {eco_dir} {
  set odb $eco_dir/6_eco_check.odb
  set spef $eco_dir/6_eco_check.spef
  set script $eco_dir/6_eco_check_extract.tcl
  set log $eco_dir/6_eco_check_extract.log
  file delete -force $spef $log
  write_db $odb
  set f [open $script w]
  puts $f [list read_db $odb]
  puts $f {define_process_corner -ext_model_index 0 X}
  puts $f [list extract_parasitics -ext_model_file $::env(RCX_RULES)]
  puts $f [list write_spef $spef]
  close $f
  set exe [expr {[info exists ::env(OPENROAD_EXE)] && $::env(OPENROAD_EXE) ne "" ? $::env(OPENROAD_EXE) : "openroad"}]
  if {[catch {exec $exe -no_init -no_splash -exit $script >& $log} message]} {
    error "eco: the extraction session failed ($message); see $log"
  }
  if {![file exists $spef] || [file size $spef] == 0} {
    error "eco: the extraction session wrote no SPEF; see $log"
  }
  file delete -force $odb
  return $spef
}

proc vmu_eco_extract {eco_dir} {
  set spef [vmu_eco_extract_apart $eco_dir]
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Endpoints short of hold by the margin (ps), in the functional case and with the test port at 1.
proc vmu_eco_hold_misses {margin_ps} {
  set ends {}
  set cases {{}}
  if {[info exists ::env(VMU_ECO_TEST_PORT)] && $::env(VMU_ECO_TEST_PORT) ne ""} {
    lappend cases $::env(VMU_ECO_TEST_PORT)
  }
  set worst ""
  foreach port $cases {
    if {$port ne ""} {
      set_case_analysis 1 [get_ports $port]
    }
    # slack_max and the paths' slack are in the constraints' unit, ps
    foreach path [find_timing_paths -path_delay min -slack_max $margin_ps -group_path_count 100000 \
        -endpoint_path_count 1] {
      set slack [get_property $path slack]
      lappend ends [list [get_full_name [get_property $path endpoint]] $slack [expr {$port eq "" ? "func" : "$port=1"}]]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$port ne ""} {
      set_case_analysis 0 [get_ports $port]
    }
  }
  return [list $worst $ends]
}

# The pins of every signal net that has wires, as a dict of net name to its sorted pin names.
proc vmu_net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Removes the wires of every net that still has them and whose pins differ from pins_before (from vmu_net_pins), or
# that is new. The repair's changes are found by their cells too (vmu_eco_place_changed), but the first hold round of
# r43's second run added a buffer and removed the wires of no net. Returns the number of nets.
proc vmu_unroute_changed_nets {pins_before} {
  set count 0
  dict for {name pins} [vmu_net_pins] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} continue
    odb::dbWire_destroy [[[ord::get_db_block] findNet $name] getWire]
    incr count
  }
  return $count
}

proc vmu_eco_hold_rounds {eco_dir} {
  set rounds [expr {[info exists ::env(VMU_ECO_HOLD_ROUNDS)] && $::env(VMU_ECO_HOLD_ROUNDS) ne "" ? \
    $::env(VMU_ECO_HOLD_ROUNDS) : 0}]
  if {$rounds <= 0} return
  set margin [expr {[info exists ::env(VMU_ECO_HOLD_MARGIN)] && $::env(VMU_ECO_HOLD_MARGIN) ne "" ? \
    $::env(VMU_ECO_HOLD_MARGIN) : 2}]
  set block [ord::get_db_block]
  for {set round 1} {1} {incr round} {
    vmu_eco_extract $eco_dir
    lassign [vmu_eco_hold_misses $margin] worst ends
    puts [format "eco: hold check %d on the stage's extraction: worst setup %.1f ps, worst hold %.1f ps, %d endpoints under %s ps" \
      $round [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {$worst eq "" ? [sta::worst_slack_cmd min] * 1e12 : $worst}] \
      [llength $ends] $margin]
    foreach end [lrange $ends 0 49] {
      lassign $end pin slack mode
      puts [format "eco: hold check %d: %s %.1f ps (%s)" $round $pin $slack $mode]
    }
    if {![llength $ends]} {
      puts "eco: hold check $round: met with $margin ps to spare at every endpoint on the stage's extraction"
      return
    }
    if {$round > $rounds} {
      puts "eco: hold check: [llength $ends] endpoints still under $margin ps after $rounds rounds"
      return
    }
    set pins_before [vmu_net_pins]
    set masters_before [vmu_eco_start]
    repair_timing -hold -hold_margin $margin -verbose
    if {[info exists ::env(VMU_ECO_TEST_PORT)] && $::env(VMU_ECO_TEST_PORT) ne ""} {
      set_case_analysis 1 [get_ports $::env(VMU_ECO_TEST_PORT)]
      repair_timing -hold -hold_margin $margin -verbose
      set_case_analysis 0 [get_ports $::env(VMU_ECO_TEST_PORT)]
    }
    lassign [vmu_eco_place_changed $masters_before] changed touched
    set stale [vmu_unroute_changed_nets $pins_before]
    set cut_nets [vmu_gcell_cut_nets M2]
    dict for {name pins} $cut_nets {
      odb::dbWire_destroy [[$block findNet $name] getWire]
    }
    # Inside the incremental global route, repair_timing takes the wires off the nets that it works on, more than
    # those whose pins it changes in the end, so the two counts before the cut nets find only nets that it left
    # with wires; the route lays every net without wires.
    puts "eco: hold check $round: $changed cells added or resized, wires of $touched nets at their pins, of $stale\
      further nets whose pins changed and of [dict size $cut_nets] cut nets removed"
    global_route -end_incremental -allow_congestion
    puts "eco: hold check $round: detailed routing of [vmu_nets_to_route] nets without wires"
    if {$changed == 0} {
      puts "eco: hold check $round: the repair changed nothing, [llength $ends] endpoints stay under $margin ps"
      return
    }
    vmu_eco_route $eco_dir
  }
}
