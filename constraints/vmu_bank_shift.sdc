# Bank partition, shift mode
set vmu_mode shift
source constraints/vmu_bank.tcl
