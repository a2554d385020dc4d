# Top plan shared by the pin and macro scripts: banks in a row across the middle, lane 0 to 3 west to east
# Bank origins go on a 0.432 um grid in x and 2.16 um in y, so that the bank's rows, sites and M4 and M5 tracks line
# up with the top's.
set bank_width $::env(BANK_WIDTH)
set bank_height $::env(BANK_HEIGHT)
set bank_y [expr {2.16 * ceil($::env(SOUTH_STRIP) / 2.16 - 1e-9)}]
set bank_x {}
for {set bank 0} {$bank < 4} {incr bank} {
  set x [expr {$::env(WEST_COLUMN) + $bank * ($bank_width + $::env(CHANNEL))}]
  lappend bank_x [expr {0.432 * round($x / 0.432)}]
}
set top_width $::env(TOP_WIDTH)
set top_height $::env(TOP_HEIGHT)

# Bumps: a 50 um checkerboard of VDD and VSS over the die, centred across it, with the last row 12.36 um under the
# north edge, over the physical tags. On the 374.976 x 207.36 um die up to r33 that put the first bump at (12.5, 45)
# um; on the 2:1 outline it is at (23.72, 36.36) um. M9 (upright) and M8 (across) carry only supply, in pairs of VDD
# and VSS straps 1.5 um wide and 1 um apart at a 5 um pitch, with a pair centred under each column and row of bumps.
# Straps only under the bumps (r19: a pair every 50 um) left the current to spread on M7 and M6, and the drop reached
# 5 to 16% (the top's limit is 1.7%).
set bump_pitch 50.0
set bump_north_gap 12.36
set bump_x {}
for {set x [expr {fmod($top_width, $bump_pitch) / 2}]} {$x < $top_width} {set x [expr {$x + $bump_pitch}]} {
  lappend bump_x [expr {round($x * 1000) / 1000.0}]
}
set bump_y {}
for {set y [expr {fmod($top_height - $bump_north_gap, $bump_pitch)}]} {$y < $top_height} {set y [expr {$y + $bump_pitch}]} {
  lappend bump_y [expr {round($y * 1000) / 1000.0}]
}
set strap_width 1.5
set strap_spacing 1.0
set strap_pitch 5.0
set strap_shift [expr {($strap_width + $strap_spacing) / 2}]
