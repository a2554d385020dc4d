# Placement view, power straps hidden, scaled to about 500 pixels across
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
save_image -resolution [expr {$width / 500.0}] $::env(VMU_PICTURE)
