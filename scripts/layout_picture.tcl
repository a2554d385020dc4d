# Layout picture of a database: openroad -no_init -gui scripts/layout_picture.tcl
# with VMU_ODB and VMU_PICTURE set in the environment, and VMU_PICTURE_WIDTH, VMU_PICTURE_DENSITY,
# VMU_PICTURE_CONGESTION (signal layers, for example M2-M7) and VMU_PICTURE_AREA if wanted
read_db $::env(VMU_ODB)

# global routes for the congestion map, with the platform's stock adjustment
if {[info exists ::env(VMU_PICTURE_CONGESTION)]} {
  set_routing_layers -signal $::env(VMU_PICTURE_CONGESTION)
  set_global_routing_layer_adjustment $::env(VMU_PICTURE_CONGESTION) 0.25
  global_route -allow_congestion
}
gui::show "source [file dirname [info script]]/layout_picture_save.tcl" false
exit
