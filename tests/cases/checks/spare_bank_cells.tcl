# Bad input for scripts/checks/targets.tcl: 8,000 unconnected buffers placed on the bank's first row, which takes the
# placed count of both levels 32,000 over the plan
set master [[$block getDataBase] findMaster BUFx2_ASAP7_75t_R]
set origin [[lindex [$block getRows] 0] getOrigin]
for {set count 0} {$count < 8000} {incr count} {
  set buffer [odb::dbInst_create $block $master spare_buffer_$count]
  $buffer setLocation {*}$origin
  $buffer setPlacementStatus PLACED
}
