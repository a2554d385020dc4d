# Global-routing capacity of the top, before global routing (PRE_GLOBAL_ROUTE_TCL).
# The platform keeps a quarter of every layer back (adjustment 0.25). On the top, the overflow left after the router's
# extra iterations is horizontal, in the strips beside the central channel (run r14), where M4 and M6 carry no pins and
# M6 now crosses the banks. M2 and M3, which reach the cells' pins, keep the platform's figure; M4 to M7 keep back less.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 $::env(VMU_UPPER_LAYER_ADJUSTMENT)
puts "top_grt_layers: adjustment 0.25 on M2-M3, $::env(VMU_UPPER_LAYER_ADJUSTMENT) on M4-M7"

# Clock nets route with the default rule. The tree builder gives its upper nets a non-default rule (double spacing),
# and the router, which must fit such a net on one layer, piled some of them up in single tiles: in r15, r16 and r17
# one to four root nets of gate subtrees had a usage of 200 against a capacity of 15 to 19 in a tile, 733 of r17's
# overflow of 1,872 after 20 iterations.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "top_grt_layers: non-default rule taken off $ndr_nets clock nets"
