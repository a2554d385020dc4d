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
      set under 0
      foreach strap [lsort -real -unique [dict get $straps $net]] {
        if {abs($strap - $x) > 8.0 - $strap_width / 2} continue
        for {set dy -7} {$dy <= 7} {incr dy} {
          lappend points [format {["M9", %.3f, %.3f]} $strap [expr {$y + $dy}]]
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
