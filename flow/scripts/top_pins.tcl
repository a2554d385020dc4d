# Top pins by interface and edge
source $::env(VMU_ROOT)/flow/scripts/top_plan.tcl
set block [ord::get_db_block]

proc ports_like {block patterns} {
  set found {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $name
        break
      }
    }
  }
  return [lsort -dictionary $found]
}

# Fabric on the north edge, clock and reset at its centre.
set centre [expr {$top_width / 2}]
set_io_pin_constraint -pin_names [ports_like $block axi_*] -region top:*
set_io_pin_constraint -pin_names {clk rst_n} -region top:[expr {$centre - 2}]-[expr {$centre + 2}]

# Each lane under its own bank, and the command port at the west end of the south edge.
for {set lane 0} {$lane < 4} {incr lane} {
  set x [lindex $bank_x $lane]
  set_io_pin_constraint -pin_names [ports_like $block lane${lane}_*] -region bottom:$x-[expr {$x + $bank_width}]
}
set_io_pin_constraint -pin_names [ports_like $block cmd_*] -region bottom:0-[lindex $bank_x 0]

# MMU and register port on the east edge, beside the TLB.
set_io_pin_constraint -pin_names [ports_like $block {mmu_* reg_*}] -region right:*

# Test and TAP on the west edge, beside the TAP and BIST column.
set_io_pin_constraint -pin_names [ports_like $block {test_mode scan_* tck tms tdi tdo trst_n}] -region left:*

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
