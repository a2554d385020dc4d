# Bank pins by interface and edge
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]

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

# Requests come in and load data leaves on the south edge, under the crossbar.
set south [ports_like $block {req_* ld_*}]
set_io_pin_constraint -pin_names $south -region bottom:*

# Misses, broadcasts and drains face the north strip. The clock and reset enter at the middle of that edge.
set north [ports_like $block {miss_* fill_* wr_* prot_*}]
set_io_pin_constraint -pin_names $north -region top:*
set centre [expr {$width / 2}]
set_io_pin_constraint -pin_names {clk rst_n} -region top:[expr {$centre - 2}]-[expr {$centre + 2}]

# Test control and scan input on the west edge, toward the top's west column.
set west [ports_like $block {bist_* scan_in* test_mode scan_en}]
set_io_pin_constraint -pin_names $west -region left:*

# The scan output leaves east above the tag macros, toward the next bank.
set east [ports_like $block {scan_out*}]
set_io_pin_constraint -pin_names $east -region right:[expr {$height - 6}]-[expr {$height - 1.5}]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
