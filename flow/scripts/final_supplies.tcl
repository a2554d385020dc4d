# The supplies of the ECO variant's final database (flow/scripts/supplies.tcl), connected in place. Only logical
# supply connections change: the cells' rails touch the grid's by abutment, so the GDS, the netlist and the SPEF stay
# as they are. Databases whose earlier stages connected every cell pass through unchanged.
source $::env(VMU_ROOT)/flow/scripts/supplies.tcl
set final $::env(ECO_RESULTS_DIR)/6_final.odb
read_db $final
if {[vmu_connect_supplies] > 0} {
  write_db $final
}
