# Bump feed points for the top's IR analysis, written as a TOML table for its signoff configuration
# Each bump feeds the nearest M9 strap of its own net at three points, 6 um apart, inside its 16 um pad.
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
        dict lappend straps $net [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
}

set out [open $::env(BUMP_FILE) w]
puts $out "# Bump feed points, written by flow/scripts/bump_sources.tcl"
puts $out "\[power.sources\]"
foreach net {VDD VSS} {
  set points {}
  foreach x $bump_x column [lsearch -all $bump_x *] {
    foreach y $bump_y row [lsearch -all $bump_y *] {
      if {(($column + $row) % 2 == 0) != ($net eq "VDD")} continue
      set nearest [lindex [lsort -real -command {apply {{a b} {upvar x x; expr {abs($a - $x) < abs($b - $x) ? -1 : 1}}}} [dict get $straps $net]] 0]
      foreach dy {-6 0 6} {
        lappend points [format {["M9", %.3f, %.3f]} $nearest [expr {$y + $dy}]]
      }
    }
  }
  puts $out "$net = \[[join $points {, }]\]"
}
close $out
