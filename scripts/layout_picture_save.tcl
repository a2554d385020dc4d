# Placement view, power straps hidden unless VMU_PICTURE_LAYOUT is set, VMU_PICTURE_WIDTH pixels across (800 unless set)
set width [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false

# VMU_PICTURE_LAYOUT shows the layout itself: cells, signal routing and the supply straps.
if {[info exists ::env(VMU_PICTURE_LAYOUT)]} {
  gui::set_display_controls "Shape Types/Routing/*" visible true
  gui::set_display_controls "Nets/*" visible true
  # M8 and M9 are supply only and cover the die, so they are left out.
  foreach layer {M8 V8 M9 V9 Pad} {
    gui::set_display_controls "Layers/$layer" visible false
  }
}

# At the top the cells are smaller than a pixel, so the placement density is shown over them.
if {[info exists ::env(VMU_PICTURE_DENSITY)]} {
  gui::set_display_controls "Heat Maps/Placement Density" visible true
}

# The congestion map needs the global routes of this session (layout_picture.tcl routes them).
if {[info exists ::env(VMU_PICTURE_CONGESTION)]} {
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
}

# VMU_PICTURE_AREA crops to "x0 y0 x1 y1" in um.
set pixels [expr {[info exists ::env(VMU_PICTURE_WIDTH)] ? $::env(VMU_PICTURE_WIDTH) : 800}]
if {[info exists ::env(VMU_PICTURE_AREA)]} {
  lassign $::env(VMU_PICTURE_AREA) x0 y0 x1 y1
  save_image -area [list $x0 $y0 $x1 $y1] -resolution [expr {($x1 - $x0) / double($pixels)}] $::env(VMU_PICTURE)
} else {
  save_image -resolution [expr {$width / double($pixels)}] $::env(VMU_PICTURE)
}
