# ECO on the routed database, written as a stage of its own (6_eco.odb and its netlist)
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]

# port names
# A port whose net has another name is left unconnected by write_verilog. Such nets take the port's name; only names
# change, so the layout and the GDS stay as they are.
set renamed 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getName] eq [$bterm getName]} continue
  if {[$block findNet [$bterm getName]] ne "NULL"} {
    error "eco: port [$bterm getName] is on net [$net getName], and a net of the port's name exists"
  }
  puts "eco: net [$net getName] renamed [$bterm getName]"
  $net rename [$bterm getName]
  incr renamed
}
puts "eco: $renamed port nets renamed"

orfs_write_db $::env(RESULTS_DIR)/6_eco.odb
write_verilog $::env(RESULTS_DIR)/6_eco.v -remove_cells [find_physical_only_masters]
