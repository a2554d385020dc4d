# Top level, tap mode
set vmu_mode tap
source constraints/vmu.tcl
