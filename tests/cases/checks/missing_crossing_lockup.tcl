# Bad input for scripts/checks/targets.tcl: the first top-level lockup latch between two clock trees taken out, so a
# chain passes from one tree to the other flop to flop
foreach inst [$block getInsts] {
  if {![regexp {^scan_lockup_\d+_\d+$} [$inst getName]]} continue
  set before [[$inst findITerm D] getNet]
  set after [[$inst findITerm Q] getNet]
  foreach iterm [$after getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $before
    }
  }
  odb::dbInst_destroy $inst
  break
}
