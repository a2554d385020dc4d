# Setup repair at the end of placement, on placement parasitics, so that the clock tree starts from met timing
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100
detailed_placement
estimate_parasitics -placement
