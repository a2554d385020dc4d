# Bank partition, func mode
set vmu_mode func
source constraints/vmu_bank.tcl
