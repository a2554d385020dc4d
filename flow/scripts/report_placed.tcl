# Placed timing of one level in one mode at the slow corner: WNS, TNS and where the worst paths start and end
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_STAGE).odb
set vmu_mode $::env(REPORT_MODE)
source constraints/$::env(DESIGN_NAME).tcl
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -corner slow
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
