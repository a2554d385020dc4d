# Bump feed points for the top's IR analysis, written as a TOML table for its signoff configuration
# Each bump's 16 um pad feeds every M9 strap of its own net that lies under it, at points 1 um apart along the pad.
# Run on the top's floorplan: make -f flow/Makefile.inc top-bumps
source $::env(VMU_ROOT)/flow/scripts/top_plan.tcl
read_db $::env(RESULTS_DIR)/2_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        dict lappend straps $net [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
          [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
      }
    }
  }
}

# An analysis of a bump offset moves the whole array by BUMP_SHIFT (x and y in um). Sites that leave the die are
# dropped and those that move onto it are added, and each keeps its net from the checkerboard's index.
set shift {0 0}
if {[info exists ::env(BUMP_SHIFT)] && $::env(BUMP_SHIFT) ne ""} {
  set shift $::env(BUMP_SHIFT)
}

proc bump_sites {first shift extent} {
  set sites {}
  set start [expr {$first + $shift}]
  for {set index [expr {int(ceil(-$start / $::bump_pitch))}]} {1} {incr index} {
    set at [expr {round(($start + $index * $::bump_pitch) * 1000) / 1000.0}]
    if {$at >= $extent} break
    lappend sites $index $at
  }
  return $sites
}
set columns [bump_sites [lindex $bump_x 0] [lindex $shift 0] $top_width]
set rows [bump_sites [lindex $bump_y 0] [lindex $shift 1] $top_height]

set out [open $::env(BUMP_FILE) w]
puts $out "# Bump feed points, written by flow/scripts/bump_sources.tcl"
if {$shift ne {0 0}} {
  puts $out "# Bump array shifted by $shift um"
}
puts $out "\[power.sources\]"
foreach net {VDD VSS} {
  set points {}
  foreach {column x} $columns {
    foreach {row y} $rows {
      if {(($column + $row) % 2 == 0) != ($net eq "VDD")} continue
      set under 0
      foreach strap [lsort -unique -real -index 0 [dict get $straps $net]] {
        lassign $strap strap_x strap_low strap_high
        if {abs($strap_x - $x) > 8.0 - $strap_width / 2} continue
        for {set dy -7} {$dy <= 7} {incr dy} {
          if {$y + $dy < $strap_low || $y + $dy > $strap_high} continue
          lappend points [format {["M9", %.3f, %.3f]} $strap_x [expr {$y + $dy}]]
        }
        incr under
      }
      if {$under == 0} {
        error "bump_sources: no $net strap under the bump at $x, $y"
      }
    }
  }
  puts $out "$net = \[[join $points {, }]\]"
}
close $out
