# Layout picture of a database: openroad -no_init -gui scripts/layout_picture.tcl
# with VMU_ODB and VMU_PICTURE set in the environment, and VMU_PICTURE_WIDTH and VMU_PICTURE_DENSITY if wanted
read_db $::env(VMU_ODB)
gui::show "source [file dirname [info script]]/layout_picture_save.tcl" false
exit
