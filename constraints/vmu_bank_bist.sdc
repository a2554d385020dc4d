# Bank partition, bist mode
set vmu_mode bist
source constraints/vmu_bank.tcl
