# Clock balance, design and setup repair on global-routing parasitics, after the flow's own global route
# (SKIP_INCREMENTAL_REPAIR = 1). Hold was left to the ECO stage: in r22 the flow's repair after global routing fixed
# setup from -141.5 to -93.4 ps in 14 minutes, then spent 45 minutes on hold (-162 ps at the start, 2,496 endpoints)
# without converging. With VMU_GRT_HOLD set, hold is repaired here at the end (r36: 1,196 endpoints from -42.5 ps, in
# about two minutes).
estimate_parasitics -global_routing

# Clock slew
# The ECO stage's clock slew step (flow/scripts/clock_slew_lib.tcl) gave the far registers of long leaf nets copies of
# their leaf drivers on the routed database, whose rerouted tree nets came out longer: in r36 the four head_local
# registers behind three such copies launched 60 to 70 ps after the median register and started 122 of the 274
# failing setup endpoints at sign-off. With VMU_GRT_CLOCK_SLEW set (ps), the same step runs here on global-routing
# parasitics, before the balance below, so that the balance, the repairs and the detailed router see the new buffers.
# They are kept from later repairs as the tree's own cells are. A group whose driver cannot be copied (a clock gate)
# is left to the ECO stage.
if {[info exists ::env(VMU_GRT_CLOCK_SLEW)] && $::env(VMU_GRT_CLOCK_SLEW) ne ""} {
  set ::vmu_clock_slew_prefix grt_
  set ::vmu_clock_slew_log grt_repair
  set ::vmu_clock_slew_siblings_only 1
  source $::env(VMU_ROOT)/flow/scripts/clock_slew_lib.tcl
  set block [ord::get_db_block]
  global_route -start_incremental
  set added [vmu_clock_slew_repair $::env(VMU_GRT_CLOCK_SLEW) 20.0 BUFx4_ASAP7_75t_L]
  foreach inst [$block getInsts] {
    if {[string match grt_clk* [$inst getName]]} { $inst setDoNotTouch 1 }
  }
  detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
  global_route -end_incremental -allow_congestion
  source $::env(VMU_ROOT)/flow/scripts/supplies.tcl
  vmu_connect_supplies
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  set over 0
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew ne "INF" && $slew > $::env(VMU_GRT_CLOCK_SLEW)} { incr over }
  }
  puts "grt_repair: $added clock slew buffers; $over register clock pins over $::env(VMU_GRT_CLOCK_SLEW) ps after them"
}

# Clock balance
# The tree is balanced on M5's wire resistance after the tree (post_cts.tcl), where r24's registers lay between 497
# and 559 ps at SS. Global routing's wires are longer than that estimate, and unevenly: r24's registers came between
# 488 and 587 ps on its parasitics (trunk nets of delay buffers 25 to 60% more capacitance), and neither M5's nor the
# platform's clock wire resistance predicts the difference (16 ps of spread either way). With VMU_GRT_CLOCK_BALANCE
# set, the early branches are delayed again to that percentile on global-routing parasitics, and the feeds of the
# banks, the chain-end lockup latches and the test clock gate are moved by whole delay buffers after them.
if {[info exists ::env(VMU_GRT_CLOCK_BALANCE)] && $::env(VMU_GRT_CLOCK_BALANCE) ne ""} {
  source $::env(VMU_ROOT)/flow/scripts/clock_balance.tcl
  set block [ord::get_db_block]
  set root [[[$block findBTerm clk] getNet] getName]
  set step 24e-12
  # The constraints bring the clock arrival procedures (::clock_arrival) with them.
  set ::clock_tree_built 1
  read_sdc $::env(VMU_SDC)
  estimate_parasitics -global_routing

  global_route -start_incremental
  set inserted [vmu_balance_clock $root $::env(VMU_GRT_CLOCK_BALANCE) BUFx12_ASAP7_75t_L 24 grtbal]
  foreach inst [$block getInsts] {
    if {[string match grtbal_* [$inst getName]]} { $inst setDoNotTouch 1 }
  }
  detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  set arrivals [vmu_register_arrivals]
  puts "grt_repair: after balancing, [vmu_arrival_summary $arrivals]"
  set values [lsort -real [dict values $arrivals]]
  set median [lindex $values [expr {[llength $values] / 2}]]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]

  # The feeds' moves, measured before any of them changes
  set moves {}
  sta::worst_slack_cmd max
  # banks: the view's insertion delay behind the pin, to the top's median
  set insertion [vmu_bank_view_insertion]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "vmu_bank"} continue
    set name [string map {. _} [$inst getName]]
    if {[$block findInst bank_clk_drv_$name] eq "NULL"} continue
    set arrival [dict get [::clock_arrival::at_vertex [lindex [[sta::find_pin [$inst getName]/clk] vertices] 0] rise 1] \
      clk slow]
    set delta [expr {int(round(($median - $insertion - $arrival) / $step))}]
    lappend moves [list bank_clk_drv_$name bank_clk_delay_$name $delta]
    puts [format "grt_repair: %s pin at %.0f ps, view insertion %.0f ps, median %.0f ps: %+d delay buffers" \
      [$inst getName] [expr {$arrival * 1e12}] [expr {$insertion * 1e12}] [expr {$median * 1e12}] $delta]
  }
  # chain-end lockup latches: the registers' mean
  foreach inst [$block getInsts] {
    if {![string match scan_lockup_*_out [$inst getName]]} continue
    set name clkfeed_[$inst getName]
    if {[$block findInst $name] eq "NULL"} continue
    if {![dict exists $arrivals [$inst getName]/CLK]} {
      error "grt_repair: no clock arrival at [$inst getName]/CLK"
    }
    set arrival [dict get $arrivals [$inst getName]/CLK]
    set delta [expr {int(round(($mean - $arrival) / $step))}]
    lappend moves [list $name ${name}_delay $delta]
    puts [format "grt_repair: %s at %.0f ps, mean %.0f ps: %+d delay buffers" [$inst getName] \
      [expr {$arrival * 1e12}] [expr {$mean * 1e12}] $delta]
  }
  # test clock gate: the register port's registers with test_mode at 1, to the top's median
  if {[$block findInst clkfeed_test] ne "NULL"} {
    lassign [vmu_test_latencies global_routing] top_median test_median
    set delta [expr {int(round(($top_median - $test_median) / $step))}]
    lappend moves [list clkfeed_test clkfeed_test_delay $delta]
    puts [format "grt_repair: register port at %.0f ps, median %.0f ps: %+d delay buffers" \
      [expr {$test_median * 1e12}] [expr {$top_median * 1e12}] $delta]
  }
  global_route -start_incremental
  set moved 0
  foreach move $moves {
    lassign $move driver prefix delta
    vmu_feed_adjust $driver $prefix $delta
    incr moved [expr {abs($delta)}]
  }
  detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
  global_route -end_incremental -allow_congestion
  # The new cells' supply pins are connected before the estimates below: connected after them, the repair below
  # stopped on EST-0104 (inconsistent parasitics state) in r28.
  source $::env(VMU_ROOT)/flow/scripts/supplies.tcl
  vmu_connect_supplies
  set ::clock_tree_built 1
  read_sdc $::env(VMU_SDC)
  # A feed whose chain got shorter leaves destroyed nets among the estimator's invalid ones, and the repair below then
  # stops on EST-0104 (inconsistent parasitics state); an estimate on placement clears them before the one on global
  # routing.
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  puts "grt_repair: $inserted balance buffers, feeds moved by $moved buffers; [vmu_arrival_summary [vmu_register_arrivals]]"
}

# The lockup latches that pre_cts.tcl moves beside their launching flops drive the hop to the next band on their own
# (r22: up to 115 fF on scan_lockup_6_12/Q against 46 fF), and nothing repairs between the tree and here. The plan's
# lockup latch is DLLx1: in r26 this repair sized all eight mid-chain latches up to DLLx2 and DLLx3 (own target check),
# so the larger latches are kept from it and the hop gets buffers instead.
set_dont_use {DLLx2_ASAP7_75t_* DLLx3_ASAP7_75t_*}
repair_design -verbose
repair_timing -setup -setup_margin 0 -repair_tns $::env(TNS_END_PERCENT) -skip_gate_cloning -verbose
# That repair works on the worst TNS_END_PERCENT of the failing endpoints only: in r31, 52 of 1,044, and the ECO stage's
# sizing of all of them on the routed database took the worst slack from -75.8 to -44.9 ps, on wires the router had
# laid for the cells before. With VMU_GRT_SIZE_ALL set, every failing endpoint is repaired here by sizing alone, before
# detailed routing.
if {[info exists ::env(VMU_GRT_SIZE_ALL)] && $::env(VMU_GRT_SIZE_ALL) ne "" && $::env(VMU_GRT_SIZE_ALL)} {
  repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_gate_cloning -skip_pin_swap -skip_buffering \
    -skip_buffer_removal -verbose
}

# hold at global routing
# With VMU_GRT_HOLD set, hold is repaired here as well, to HOLD_SLACK_MARGIN, on global-routing parasitics, where the
# repair's new nets have estimates and the detailed router lays their wires with all others. r35 reached the ECO stage
# with 473 endpoints short of hold on its extracted wires (221 from input ports, most of them lane3_st_data into its
# lane's gated registers). The ECO stage's repair there timed its new nets as bare pins and put 1,232 buffers in; it
# strung five along lane3_st_data[32], which came out at -354.6 ps of setup at SS once routed. With VMU_ECO_TEST_PORT
# naming the test mode port, hold is repaired again with it at 1, as in the ECO stage.
if {[info exists ::env(VMU_GRT_HOLD)] && $::env(VMU_GRT_HOLD) ne "" && $::env(VMU_GRT_HOLD)} {

  puts [format "grt_repair: worst hold %.1f ps before repair" [expr {[sta::worst_slack_cmd min] * 1e12}]]
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  if {[info exists ::env(VMU_ECO_TEST_PORT)] && $::env(VMU_ECO_TEST_PORT) ne ""} {
    set test_port [get_ports $::env(VMU_ECO_TEST_PORT)]
    set_case_analysis 1 $test_port
    puts [format "grt_repair: worst hold %.1f ps with %s at 1" [expr {[sta::worst_slack_cmd min] * 1e12}] \
      $::env(VMU_ECO_TEST_PORT)]
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
    set_case_analysis 0 $test_port
  }
  puts [format "grt_repair: worst hold %.1f ps, worst setup %.1f ps after the hold repair" \
    [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::worst_slack_cmd max] * 1e12}]]
}

global_route -start_incremental
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
