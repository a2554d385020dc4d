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

# Fillers and supplies after the route, and the variant's 6_1_fill database.
proc vmu_eco_finish {eco_dir} {
  filler_placement $::env(FILL_CELLS)
  global_connect
  orfs_write_db $eco_dir/6_1_fill.odb
}
