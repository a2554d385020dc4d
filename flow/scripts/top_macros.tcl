# Top macros: the four banks in a row, the physical tags on the north edge's west part, the TLB in the north-east corner
source $::env(VMU_ROOT)/flow/scripts/top_plan.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc macros_of {block master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

proc put {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient R0
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

proc on_grid {value pitch} {
  return [expr {$pitch * floor($value / $pitch + 1e-9)}]
}

# banks
set banks [macros_of $block vmu_bank]
if {[llength $banks] != 4} {
  error "expected four vmu_bank, found [llength $banks]"
}
foreach bank $banks x $bank_x {
  put $bank $x $bank_y
}

# The channels between the banks carry routing between the strips. Soft blockages keep the global placer's logic out
# of them and leave their rows to the clock tree and to repair. With logic there, nets between channels crossed the
# banks, where the top has no horizontal layer (run r12: 146,710 of global-route overflow); with no rows there, the
# tree's buffers went round the banks, the registers' clock came 160 ps later and hold repair ran out of buffers.
for {set bank 0} {$bank < 3} {incr bank} {
  set x0 [expr {[lindex $bank_x $bank] + $bank_width}]
  set x1 [lindex $bank_x [expr {$bank + 1}]]
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($bank_y * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round(($bank_y + $bank_height) * $dbu)}]]
  $blockage setSoft
}

# physical tags
# A row in the north strip, their pins facing west, 8 um apart, starting 16 um in from the west column: over
# the north strip's west part, where the alias checker's logic was placed in r15, r16 and r17 (x 40 to 95 um) wherever
# its tags stood. In the middle of the strip (r12 to r16) and at x 149 to 226 um on the north edge (r17) their wires
# crossed the strip: the column under the first tag's pin edge (x 140 to 165 um) held 962 of r17's 1,872 overflow
# after 20 iterations.
# The row sits 5 um under the last row of bumps rather than at the north edge: there the tags were the worst places
# of the top's IR drop (r28: VSS 2.61%, VDD 2.32% at sign-off). An own grid analysis of r28's placement put them at
# 1.77% and 1.86% so, with the bumps moved as they are now.
set tags [macros_of $block fakeram7_64x28]
if {[llength $tags] != 4} {
  error "expected four fakeram7_64x28, found [llength $tags]"
}
set tag_width [expr {double([[[lindex $tags 0] getMaster] getWidth]) / $dbu}]
set tag_height [expr {double([[[lindex $tags 0] getMaster] getHeight]) / $dbu}]
set tag_y [on_grid [expr {[lindex $bump_y end] - 5 - $tag_height}] 2.16]
set tag_x [expr {$::env(WEST_COLUMN) + 16}]
foreach tag $tags {
  put $tag [on_grid $tag_x 0.432] $tag_y
  set tag_x [expr {$tag_x + $tag_width + 8}]
}

# TLB
# Unrotated, so its M4 pins and supply rails keep their direction, with its pin edge facing west toward the miss logic.
# It sits in the die's north-east corner, so that most of its pin edge faces the north strip: beside bank 3 its 523
# pins had a gap of 3.5 um to leave by (run r12).
set tlb [macros_of $block fakeram7_64x256]
if {[llength $tlb] != 1} {
  error "expected one fakeram7_64x256, found [llength $tlb]"
}
set tlb [lindex $tlb 0]
set tlb_width [expr {double([[$tlb getMaster] getWidth]) / $dbu}]
set tlb_height [expr {double([[$tlb getMaster] getHeight]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
put $tlb [on_grid [expr {$core_right - $tlb_width}] 0.432] [on_grid [expr {$core_top - $tlb_height}] 2.16]
