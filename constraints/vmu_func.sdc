# Top level, func mode
set vmu_mode func
source constraints/vmu.tcl
