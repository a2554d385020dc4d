# Setup repair at the end of placement, on placement parasitics, so that the clock tree starts from met timing
estimate_parasitics -placement

# Clock gates are not cloned. A clone takes part of its gate's registers and scan lockup latches onto a branch the
# tree balances on its own: in r18 two clones came out 131 and 285 ps short on their enables after the tree.
set gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend gates $inst
  }
}

repair_timing -setup -setup_margin 0 -repair_tns 100

foreach inst $gates {
  $inst setDoNotTouch 0
}
detailed_placement
estimate_parasitics -placement
