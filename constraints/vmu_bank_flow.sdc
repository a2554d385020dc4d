# Bank partition, for the flow (scan and BIST paths left free)
set vmu_mode flow
source constraints/vmu_bank.tcl
