# After the top's power grid (POST_PDN_TCL): the banks' temporary M6 obstructions from top_pdn.tcl are removed, and
# the grid is checked to leave M6 over every bank to the banks' own straps.
set block [ord::get_db_block]
foreach obstruction $::vmu_bank_m6_obstructions {
  odb::dbObstruction_destroy $obstruction
}
set crossing 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "vmu_bank"} continue
  set bank [$inst getBBox]
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} continue
        if {[$box xMax] > [$bank xMin] && [$box xMin] < [$bank xMax] &&
            [$box yMax] > [$bank yMin] && [$box yMin] < [$bank yMax]} {
          incr crossing
        }
      }
    }
  }
}
if {$crossing > 0} {
  error "top_post_pdn: $crossing pieces of the top's M6 straps lie over a bank"
}
puts "top_post_pdn: no top M6 strap over a bank, [llength $::vmu_bank_m6_obstructions] obstructions removed"
