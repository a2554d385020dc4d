# The top's steps before the clock tree: those that both levels take (pre_cts.tcl), then its clock gates split by
# location (gate_split.tcl, VMU_GATE_SPLIT_SPAN).
source $::env(VMU_ROOT)/flow/scripts/pre_cts.tcl
source $::env(VMU_ROOT)/flow/scripts/gate_split.tcl
