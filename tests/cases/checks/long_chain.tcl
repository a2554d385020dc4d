# Bad input for scripts/checks/targets.tcl: 12 more scan flops in bank chain 6, behind its first flop, which puts the
# chains 2.3% apart
proc scan_load {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
      return [scan_load [[[$iterm getInst] findITerm Y] getNet]]
    }
  }
  return NULL
}

set first [scan_load [[$block findBTerm "scan_in\[6\]"] getNet]]
if {$first ne "NULL"} {
  set anchor [$first getInst]
  set previous [[$anchor findITerm QN] getNet]
  set next [scan_load $previous]
  $next disconnect
  for {set count 0} {$count < 12} {incr count} {
    set flop [odb::dbInst_create $block [$anchor getMaster] extra_scan_flop_$count]
    $flop setLocation {*}[$anchor getLocation]
    $flop setPlacementStatus PLACED
    [$flop findITerm CLK] connect [[$anchor findITerm CLK] getNet]
    [$flop findITerm SE] connect [[$anchor findITerm SE] getNet]
    [$flop findITerm SI] connect $previous
    set previous [odb::dbNet_create $block extra_scan_net_$count]
    [$flop findITerm QN] connect $previous
  }
  $next connect $previous
}
