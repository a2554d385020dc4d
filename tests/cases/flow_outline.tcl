# Bad input for scripts/flow/check_floorplan.tcl: the top's die drawn at the 374.976 x 207.36 um outline of runs up to
# r33 (1.81:1), with the core inside it
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
$block setDieArea [odb::Rect_create 0 0 [expr {round(374.976 * $dbu)}] [expr {round(207.36 * $dbu)}]]
