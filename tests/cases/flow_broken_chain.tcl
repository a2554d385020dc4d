# Bad input for scripts/flow/check_floorplan.tcl: one scan flop's SI cut off, which breaks its chain
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}
