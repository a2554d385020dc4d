# Setup repair on global-routing parasitics, after the flow's own global route (SKIP_INCREMENTAL_REPAIR = 1)
# Hold is left to the ECO stage. In r22 the flow's repair after global routing fixed setup from -141.5 to -93.4 ps in
# 14 minutes, then spent 45 minutes on hold (-162 ps at the start, 2,496 endpoints) without converging.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0 -repair_tns $::env(TNS_END_PERCENT) -skip_gate_cloning -verbose

global_route -start_incremental
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
