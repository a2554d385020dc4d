# Bad input for scripts/checks/targets.tcl: cells turned into their SLVT twins until 40% of the bank is SLVT
set db [$block getDataBase]
set cells {}
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  lappend cells $inst
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
foreach inst $cells {
  if {$slvt >= 0.4 * [llength $cells]} break
  set name [[$inst getMaster] getName]
  if {[string match *_SL $name]} continue
  set twin [$db findMaster [regsub {_[RL]$} $name _SL]]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr slvt
  }
}
