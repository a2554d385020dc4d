# Bad input for scripts/checks/targets.tcl: the lockup latch at the end of bank chain 3 taken out, so the chain leaves
# the bank straight from a flop
set latch [$block findInst scan_lockup_3_out]
if {$latch ne "NULL"} {
  set before [[$latch findITerm D] getNet]
  set after [[$latch findITerm Q] getNet]
  foreach iterm [$after getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $before
    }
  }
  odb::dbInst_destroy $latch
}
