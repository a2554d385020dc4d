# Top level, for the flow (scan paths left free)
set vmu_mode flow
source constraints/vmu.tcl
