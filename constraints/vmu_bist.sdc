# Top level, bist mode
set vmu_mode bist
source constraints/vmu.tcl
