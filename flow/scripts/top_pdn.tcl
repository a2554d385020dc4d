# Top power grid: the banks' M6 pins under M7 straps, M8 and M9 straps from the bumps
source $::env(VMU_ROOT)/flow/scripts/top_plan.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells and straps
# The M8 and M9 pairs sit under the bump rows and columns, so their offsets count from the core's corner.
# The banks' views leave M6 open to the top's signals, but the banks hold their own M6 supply straps, so the top's
# M6 straps must stop at the banks' edges. Each bank is an M6 obstruction while the grid is built; top_post_pdn.tcl
# removes them again and checks that no top strap crosses a bank.
set m6 [[$block getTech] findLayer M6]
set ::vmu_bank_m6_obstructions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "vmu_bank"} continue
  set box [$inst getBBox]
  lappend ::vmu_bank_m6_obstructions \
    [odb::dbObstruction_create $block $m6 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $::vmu_bank_m6_obstructions] != 4} {
  error "top_pdn: expected four banks, found [llength $::vmu_bank_m6_obstructions]"
}

define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.8 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset [expr {fmod([lindex $bump_y 0] - $strap_shift - $strap_width / 2 - $core_y, $strap_pitch)}]
add_pdn_stripe -grid top -layer M9 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset [expr {fmod([lindex $bump_x 0] - $strap_shift - $strap_width / 2 - $core_x, $strap_pitch)}]
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Default via arrays between M6 and M7 and between M8 and M9 break the deck's cut spacing, so their pitch is set.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
# Every M8 and M9 crossing of a net takes a via array, so each array is kept to 8 x 8 cuts.
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114} -max_rows 8 -max_columns 8

# SRAM macros reach their M4 rails through M5 straps of their own, and M6 and M7 straps of their own every 2.7 um
# take the current up to M8.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_64x256} -halo {2 2 2 2}
add_pdn_stripe -grid sram -layer M5 -width 0.216 -spacing 0.072 -pitch 1.35 -offset 1.0
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.5
add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 0.8 -pitch 2.7 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid sram -layers {M7 M8}

# tag macros
# Each tag macro draws about 4 mW through 8 rails per net on a 6 um tall M4 pin edge, and was the worst place of the
# top's drop in r31 to r33 (sign-off on r32: VSS 1.76%, VDD 1.86% against 1.7%). In r32's voltage map a tag lay 4 to
# 5 mV under the cells beside it, so most of that forms between its rails and the grid, in the V4 and V5 cuts and
# the M5 straps. M5 straps at twice the density and M6 straps at three times took the worst tag from 10.8 to 8.1 mV
# (VDD) and from 11.0 to 9.3 mV (VSS) in an analysis of the 2:1 floorplan without the cells' current.
define_pdn_grid -name tags -voltage_domains CORE -macro -cells {fakeram7_64x28} -halo {2 2 2 2}
add_pdn_stripe -grid tags -layer M5 -width 0.216 -spacing 0.072 -pitch 0.675 -offset 0.3
add_pdn_stripe -grid tags -layer M6 -width 0.288 -spacing 0.096 -pitch 0.9 -offset 0.5
add_pdn_stripe -grid tags -layer M7 -width 0.544 -spacing 0.8 -pitch 2.7 -offset 0.5
add_pdn_connect -grid tags -layers {M4 M5}
add_pdn_connect -grid tags -layers {M5 M6}
add_pdn_connect -grid tags -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid tags -layers {M7 M8}

# The banks' M6 supply pins take M7 straps of their own, denser than the top's, since each bank draws about 50 mA
# through them. With the top's straps (0.544 um every 10.8 um) the banks' pins lay 10 mV under the grid around them in
# an analysis of r21's placement. M7 is at most 0.64 um wide (M7.W.2, 66 markers on r22's 1.2 um straps), so the
# straps keep the top's width at a quarter of its pitch.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells {vmu_bank} -halo {1 1 1 1}
add_pdn_stripe -grid banks -layer M7 -width 0.544 -spacing 0.8 -pitch 2.7 -offset 0.5
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid banks -layers {M7 M8}
