# Bad input for scripts/flow/check_supply.tcl: the VDD pin of one tag macro left unconnected
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x28"} {
    [$inst findITerm VDD] disconnect
    break
  }
}
