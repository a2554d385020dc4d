# Bank macros: the data macro in the south-east corner, the four tag macros stacked above it
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

# Macro origins go on a 2.16 um grid in y and 0.432 um in x, which holds rows (0.27), sites (0.054) and the M4 and M5
# tracks (0.048). Off-track M4 pins are hard for the router to reach.
proc snap {value pitch direction} {
  set step [expr {round($pitch * [[ord::get_db_block] getDbUnitsPerMicron])}]
  return [expr {$step * int($direction eq "up" ? ceil(double($value) / $step) : floor(double($value) / $step))}]
}

proc macros_of {block master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# data macro
# All macro pins are on the left edge (M4), so R0 faces them west into the logic. Its read data pins end up at the
# south, next to the load path, and its address pins at the north, next to the tag compare.
set data [macros_of $block fakeram_256x128]
if {[llength $data] != 1} {
  error "expected one fakeram_256x128, found [llength $data]"
}
set data [lindex $data 0]
set data_x [snap [expr {[$core xMax] - [[$data getMaster] getWidth]}] 0.432 down]
set data_y [snap [$core yMin] 2.16 up]
$data setOrient R0
$data setLocation $data_x $data_y
$data setPlacementStatus FIRM

# tag macros
# Way 0 sits nearest the data macro's address pins. The gaps of 2 um or more lie inside the 2.5 um row halo, so no row
# is left between the macros.
set tags [macros_of $block fakeram7_64x28]
if {[llength $tags] != 4} {
  error "expected four fakeram7_64x28, found [llength $tags]"
}
set gap [expr {round(2.0 * $dbu)}]
set tag_y [expr {$data_y + [[$data getMaster] getHeight] + $gap}]
foreach tag $tags {
  set tag_y [snap $tag_y 2.16 up]
  $tag setOrient R0
  $tag setLocation [snap [expr {[$core xMax] - [[$tag getMaster] getWidth]}] 0.432 down] $tag_y
  $tag setPlacementStatus FIRM
  set tag_y [expr {$tag_y + [[$tag getMaster] getHeight] + $gap}]
}
