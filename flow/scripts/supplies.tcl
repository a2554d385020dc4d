# Supply pins of dont_touch cells
# global_connect passes over a dont_touch cell, so delay buffers that are added after the tree and set dont_touch at
# once (grt_repair.tcl's balance and feed chains) kept their VDD and VSS on no net: r26's grid check found 284 such
# pins. vmu_connect_supplies lifts dont_touch from every cell with an open supply pin, connects, and sets it back;
# returns the number of such cells.
proc vmu_connect_supplies {} {
  set block [ord::get_db_block]
  set lifted {}
  foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch]} continue
    foreach it [$inst getITerms] {
      if {[$it getSigType] in {POWER GROUND} && [$it getNet] eq "NULL"} {
        lappend lifted $inst
        break
      }
    }
  }
  foreach inst $lifted { $inst setDoNotTouch 0 }
  global_connect
  foreach inst $lifted { $inst setDoNotTouch 1 }
  set open 0
  foreach inst $lifted {
    foreach it [$inst getITerms] {
      if {[$it getSigType] in {POWER GROUND} && [$it getNet] eq "NULL"} { incr open }
    }
  }
  if {$open} {
    error "supplies: $open supply pins still on no net after global_connect"
  }
  puts "supplies: [llength $lifted] dont_touch cells had open supply pins, now connected"
  return [llength $lifted]
}
