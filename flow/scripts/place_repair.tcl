# Setup repair at the end of placement, on placement parasitics, so that the clock tree starts from met timing
estimate_parasitics -placement

# test_mode
# The flow's constraints hold test_mode at 0, and repair leaves a constant net alone, so in r19 it ran unbuffered from
# the west edge to the banks, the reset synchronisers and the test clock mux (1.19 ns of slew). It is repaired here
# with the case analysis lifted.
unset_case_analysis [get_ports test_mode]
repair_design -verbose
set_case_analysis 0 [get_ports test_mode]

# Gate cloning copied clock gates and the test clock mux onto clock nets in r15 to r19, so it stays off.
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_gate_cloning
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
estimate_parasitics -placement
