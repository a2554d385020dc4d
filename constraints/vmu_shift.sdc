# Top level, shift mode
set vmu_mode shift
source constraints/vmu.tcl
