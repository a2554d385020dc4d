# Bad input for scripts/checks/targets.tcl: u_bank3 moved 3 um east, which widens its channel past 10 um
set bank [$block findInst u_bank3]
if {$bank ne "NULL"} {
  lassign [$bank getLocation] x y
  $bank setPlacementStatus PLACED
  $bank setLocation [expr {$x + 3 * [$block getDbUnitsPerMicron]}] $y
}
