# Fails where a supply pin of any cell or macro is left unconnected, or a supply net is not one connected grid
# Run: CHECK_DB=... openroad -no_splash -exit scripts/flow/check_supply.tcl (CHECK_EDIT as in check_floorplan.tcl)
read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}
set block [ord::get_db_block]

set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
puts "check_supply: [llength $loose] supply pins unconnected [lrange $loose 0 9]"

# Cells are not yet on their rows after global placement, so the grid is checked with the fixed cells and macros only.
set broken {}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -floorplanning -net $net} message]} {
    puts "check_supply: $net: $message"
    lappend broken $net
  }
}
puts "check_supply: [llength $broken] supply nets fail check_power_grid"
if {[llength $loose] || [llength $broken]} {
  exit 1
}
