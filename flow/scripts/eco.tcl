# ECO on the routed database. It reads the base variant's 6_final, and writes 6_1_fill.odb and .sdc of the variant
# named by ECO_RESULTS_DIR, from which the flow's own report and GDS steps make that variant's 6_final.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(VMU_ROOT)/flow/scripts/eco_route_lib.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
# The flow's stages each set the cells that repairs must not use; this run has to as well. Without them r28's and
# r29's design repair put an HB1xp67 on a 155 um wire into u_front.u_agu.req_mask[52] (0.80 ns of slew, setup -339 ps
# at sign-off).
set_dont_use $::env(DONT_USE_CELLS)
set eco_dir $::env(ECO_RESULTS_DIR)
file mkdir $eco_dir

# The extracted parasitics of the routed database, one corner at a time, as sign-off reads them. They are read
# before any net is renamed.
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
# The port budgets of the constraints stand against the mean clock arrival of the built tree, as at sign-off: the
# SDC written after the tree keeps the budgets of the ideal clock, and r27's ECO stage so missed the hold of
# lane0_st_data's inputs (-6.2 ps at sign-off, +1.0 ps here before this).
if {[info exists ::env(VMU_SDC)]} {
  set ::clock_tree_built 1
  read_sdc $::env(VMU_SDC)
  set_propagated_clock [all_clocks]
}

# port names
# A port whose net has another name is left unconnected by write_verilog. Such nets take the port's name; only names
# change, so the layout stays as it is.
set renamed 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getName] eq [$bterm getName]} continue
  if {[$block findNet [$bterm getName]] ne "NULL"} {
    error "eco: port [$bterm getName] is on net [$net getName], and a net of the port's name exists"
  }
  puts "eco: net [$net getName] renamed [$bterm getName]"
  $net rename [$bterm getName]
  incr renamed
}
puts "eco: $renamed port nets renamed"

# The clock slew step and its names (flow/scripts/clock_slew_lib.tcl).
source $::env(VMU_ROOT)/flow/scripts/clock_slew_lib.tcl

# Signal pins whose slew stays over bar_ps after the design repair: the driver of each such net takes the cell of its
# family and threshold voltage with at least twice the drive, or the largest there is. In r34 the design repair found
# 48 slew violations on the extracted wires and mended three; ten pins stayed over the 320 ps of the limits at SS,
# among them place16696 and place16599, BUFx2 cells of placement that drive three bank pins over about 300 um.
# Clock nets are the clock slew step's. Returns the number of cells resized.
proc vmu_slew_size_up {bar_ps dont_use} {
  set block [ord::get_db_block]
  set drivers [dict create]
  foreach pin [get_pins -hierarchical *] {
    # Standard cells' signal pins only: the macros' pins have no limit in their views.
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    if {[[[$iterm getInst] getMaster] getType] ne "CORE"} continue
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew eq "INF" || $slew <= $bar_ps} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set dbnet [sta::sta_to_db_net $net]
    if {[$dbnet getSigType] ne "SIGNAL"} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set inst [get_cells -of_objects $driver]
      set dbinst [sta::sta_to_db_inst $inst]
      if {[$dbinst isDoNotTouch] || [[$dbinst getMaster] getType] ne "CORE"} continue
      if {![dict exists $drivers [get_full_name $inst]] || [lindex [dict get $drivers [get_full_name $inst]] 0] < $slew} {
        dict set drivers [get_full_name $inst] [list $slew $inst]
      }
    }
  }
  set resized 0
  dict for {name entry} $drivers {
    lassign $entry slew inst
    set cell [get_name [get_lib_cells -of_objects $inst]]
    if {![regexp {^(.*)x(\d+)(f?)_ASAP7_75t_([A-Z]+)$} $cell -> family drive fast vt]} {
      puts [format "eco: slew %.0f ps behind %s (%s): no drive strength in its name, left as it is" $slew $name $cell]
      continue
    }
    set best {}
    # The kit names a cell by function, drive and threshold voltage (AO22x2_ASAP7_75t_R), so the family is found by
    # name.
    foreach other [get_lib_cells */${family}x*_ASAP7_75t_$vt] {
      set other_name [get_name $other]
      if {![regexp {^(.*)x(\d+)(f?)_ASAP7_75t_([A-Z]+)$} $other_name -> other_family other_drive other_fast other_vt]} continue
      if {$other_family ne $family || $other_vt ne $vt || $other_drive <= $drive} continue
      set barred 0
      foreach pattern $dont_use {
        if {[string match $pattern $other_name]} {
          set barred 1
        }
      }
      if {$barred} continue
      # The smallest with at least twice the drive, else the largest.
      set rank [expr {$other_drive >= 2 * $drive ? 1000 - $other_drive : $other_drive - 1000}]
      if {$best eq "" || $rank > [lindex $best 0]} {
        set best [list $rank $other_name]
      }
    }
    if {$best eq ""} {
      puts [format "eco: slew %.0f ps behind %s (%s): no larger cell, left as it is" $slew $name $cell]
      continue
    }
    replace_cell $inst [lindex $best 1]
    puts [format "eco: slew %.0f ps behind %s: %s to %s" $slew $name $cell [lindex $best 1]]
    incr resized
  }
  puts "eco: $resized drivers sized up for slew over $bar_ps ps"
  return $resized
}

# hold
set margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 5}]
set before [sta::worst_slack_cmd min]
puts [format "eco: worst hold slack %.1f ps, margin %s ps" [expr {$before * 1e12}] $margin]
# VMU_ECO_REPAIR = 0 leaves the routed database as it is, and "patch" skips the hold repair and only buffers the
# endpoints by hand.
set repair_mode [expr {[info exists ::env(VMU_ECO_REPAIR)] ? $::env(VMU_ECO_REPAIR) : "1"}]
if {$repair_mode ni {0 1 patch vt}} {
  error "eco: VMU_ECO_REPAIR is 0, 1, patch or vt, not $repair_mode"
}
set repair_on [expr {$repair_mode in {1 patch}}]
if {$repair_mode eq "0"} {
  puts "eco: repair off (VMU_ECO_REPAIR = 0)"
}
# VMU_ECO_REPAIR = vt repairs setup by threshold swaps alone. The kit's flavours of a cell have one footprint and the
# same pins (their LEFs differ only in the implant layers), so every wire stays as routed and nothing is routed again;
# the flow's GDS step then draws the new implants. The bank uses it, since its reroute left M1 and M2 spacing
# violations that no pass removed (r11, and again on r37's bank with 29 nets freed). The swaps are made on the database
# itself: repair_timing -sequence vt_swap with the incremental global route started (it stopped on a segmentation
# fault without) shortened the wires of the swapped cells' nets and of five nets nearby, which sign-off then found open
# (trial on r37's bank).
# Each round, the cell with the largest delay on each failing path that has a faster flavour (SLVT) outside the
# dont-use list takes it, until no endpoint fails, no such cell is left on a failing path, or 20 rounds have passed.
proc vmu_vt_swap_setup {dont_use} {
  set db [ord::get_db]
  set swaps {}
  for {set round 1} {$round <= 20} {incr round} {
    set picks {}
    # The cells are taken from the paths before any swap, which would free the paths.
    foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
      set best ""
      set best_delay 0
      set prev ""
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$prev ne "" && [get_property $pin direction] eq "output"} {
          set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
          set master [[$inst getMaster] getName]
          set delay [expr {$arrival - $prev}]
          if {[regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base vt] && $delay > $best_delay} {
            set target ${base}_ASAP7_75t_SL
            set barred [expr {[$db findMaster $target] eq "NULL"}]
            foreach pattern $dont_use {
              if {[string match $pattern $target]} {
                set barred 1
              }
            }
            if {!$barred} {
              set best [list $inst $target]
              set best_delay $delay
            }
          }
        }
        set prev $arrival
      }
      if {$best ne "" && [lsearch -exact $picks $best] < 0} {
        lappend picks $best
      }
    }
    if {![llength $picks]} break
    foreach pick $picks {
      lassign $pick inst target
      lappend swaps [list [$inst getName] [[$inst getMaster] getName] $target]
      $inst swapMaster [$db findMaster $target]
    }
  }
  return $swaps
}

if {$repair_mode eq "vt"} {
  set masters_before [dict create]
  foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [$inst getMaster]
  }
  puts [format "eco: worst setup slack %.1f ps, worst hold slack %.1f ps before threshold swaps" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
  foreach swap [vmu_vt_swap_setup $::env(DONT_USE_CELLS)] {
    puts "eco: [lindex $swap 0] [lindex $swap 1] to [lindex $swap 2]"
  }
  set swapped 0
  foreach inst [$block getInsts] {
    if {![dict exists $masters_before [$inst getName]]} {
      error "eco: the threshold swaps added [$inst getName]"
    }
    set old [dict get $masters_before [$inst getName]]
    set new [$inst getMaster]
    if {$old eq $new} continue
    if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
      error "eco: [$inst getName] went from [$old getName] to [$new getName], another footprint"
    }
    incr swapped
  }
  puts [format "eco: %d threshold swaps, worst setup slack %.1f ps, worst hold slack %.1f ps after them" $swapped \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}
if {$repair_on} {
  # The incremental route keeps to the level's own routing capacity, which its global-route hook sets.
  set masters_before [vmu_eco_start]
  # With VMU_ECO_REGROUP set, late registers of a split clock gate move onto the copy beside them first, and gates whose
  # enable misses setup take it straight from its logic (flow/scripts/gate_regroup.tcl), so that the repairs below
  # see the new clock arrivals and wires.
  if {[info exists ::env(VMU_ECO_REGROUP)] && $::env(VMU_ECO_REGROUP) ne "" && $::env(VMU_ECO_REGROUP)} {
    source $::env(VMU_ROOT)/flow/scripts/gate_regroup.tcl
    vmu_gate_regroup
    vmu_enable_feed
    puts [format "eco: worst setup slack %.1f ps, worst hold slack %.1f ps after the regroup" \
      [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
  }
  if {$repair_mode ne "patch"} {
    # Lockup latches stay DLLx1, as the plan has them (grt_repair.tcl).
    set_dont_use {DLLx2_ASAP7_75t_* DLLx3_ASAP7_75t_*}
    # With VMU_ECO_SETUP set (the top's config), setup is repaired first by sizing alone: r26's worst path ended in an AOI21x1 driving
    # 22 fF into a clock gate's enable. Pin swaps keep their cell, so the rerouting below would not see them; buffers
    # are left to the hold repair.
    # With VMU_ECO_DESIGN set, slew and capacitance are repaired first on the extracted wires: r27 had 117 pins over
    # the 320 ps of the limits at SS, among them a 90-load net of one BUFx10.
    set design_on [expr {[info exists ::env(VMU_ECO_DESIGN)] && $::env(VMU_ECO_DESIGN) ne "" && $::env(VMU_ECO_DESIGN)}]
    set slew_margin [expr {[info exists ::env(VMU_ECO_SLEW_MARGIN)] ? $::env(VMU_ECO_SLEW_MARGIN) : 10}]
    if {$design_on} {
      repair_design -slew_margin $slew_margin -verbose
    }
    # With VMU_ECO_CLOCK_SLEW set (ps), clock pins over it get buffers near them (vmu_clock_slew_repair), before the
    # setup and hold repairs, which then see the new clock arrivals.
    if {[info exists ::env(VMU_ECO_CLOCK_SLEW)] && $::env(VMU_ECO_CLOCK_SLEW) ne ""} {
      vmu_clock_slew_repair $::env(VMU_ECO_CLOCK_SLEW) 20.0 BUFx4_ASAP7_75t_L
    }
    # VMU_ECO_SETUP = buffer also lets it insert buffers: sizing alone left r27's worst path, an AOI21x1 on 22 fF into a
    # clock gate's enable, at -120.8 ps.
    set setup_mode [expr {[info exists ::env(VMU_ECO_SETUP)] ? $::env(VMU_ECO_SETUP) : ""}]
    if {$setup_mode ni {"" 0 1 buffer}} {
      error "eco: VMU_ECO_SETUP is 0, 1 or buffer, not $setup_mode"
    }
    if {$setup_mode in {1 buffer}} {
      set skips {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal}
      if {$setup_mode eq "1"} {
        lappend skips -skip_buffering
      }
      puts [format "eco: worst setup slack %.1f ps before repair (%s)" [expr {[sta::worst_slack_cmd max] * 1e12}] \
        $skips]
      # VMU_ECO_SETUP_MARGIN (ps, 0 unless set) covers the wires that this stage adds and times as estimates: the top's
      # third pass sized to 0 ps there and came out at -8.1 ps on its routed wires, outside the enables that it feeds.
      set setup_margin [expr {[info exists ::env(VMU_ECO_SETUP_MARGIN)] && $::env(VMU_ECO_SETUP_MARGIN) ne "" ? \
        $::env(VMU_ECO_SETUP_MARGIN) : 0}]
      repair_timing -setup -setup_margin $setup_margin {*}$skips -verbose
      puts [format "eco: worst setup slack %.1f ps after repair" [expr {[sta::worst_slack_cmd max] * 1e12}]]

      # slew after setup sizing
      # Sizing for setup can load a net past the slew limit, so the design repair runs once more before hold. In r33
      # the sizing took the loads place16751 and place16764 to BUFx12f and left 18 pins over 320 ps at sign-off.
      if {$design_on} {
        repair_design -slew_margin $slew_margin -verbose
      }
    }
    # With VMU_ECO_SLEW_SIZE_UP set (ps), the drivers of signal nets still over it are sized up, twice at most.
    if {[info exists ::env(VMU_ECO_SLEW_SIZE_UP)] && $::env(VMU_ECO_SLEW_SIZE_UP) ne ""} {
      foreach round {1 2} {
        if {![vmu_slew_size_up $::env(VMU_ECO_SLEW_SIZE_UP) $::env(DONT_USE_CELLS)]} break
      }
    }
    repair_timing -hold -hold_margin $margin -verbose
    # Shift and tap mode move the register port's domain onto clk through the test clock mux (test_mode at 1), which the
    # flow's constraints hold at 0: in r27 its request crossed into the request synchroniser 41.0 ps short of hold at
    # FF. With VMU_ECO_TEST_PORT naming that port, hold is repaired again with it at 1.
    if {[info exists ::env(VMU_ECO_TEST_PORT)] && $::env(VMU_ECO_TEST_PORT) ne ""} {
      set test_port [get_ports $::env(VMU_ECO_TEST_PORT)]
      set_case_analysis 1 $test_port
      puts [format "eco: worst hold slack %.1f ps with %s at 1" [expr {[sta::worst_slack_cmd min] * 1e12}] \
        $::env(VMU_ECO_TEST_PORT)]
      repair_timing -hold -hold_margin $margin -verbose
      puts [format "eco: worst hold slack %.1f ps with %s at 1 after repair" [expr {[sta::worst_slack_cmd min] * 1e12}] \
        $::env(VMU_ECO_TEST_PORT)]
      set_case_analysis 0 $test_port
    }
  }

  # What the repair leaves (an input port straight into a chain's first SI, for example) gets a buffer on the pin.
  # Paths from the input ports are held to VMU_ECO_PORT_HOLD_MARGIN (ps), where their setup slack allows: their
  # budgets stand against the register nearest the mean clock arrival, which sign-off picks over three corners and
  # this stage over two. In r34 lane3_st_data[80] into a gated register 105 ps after that reference passed here above
  # the 5 ps margin and missed by 8.2 ps at SS at sign-off; on r34's final wires that path has -4.9 ps here, and
  # 109 more port paths lie between 5 and 20 ps, where the hold repair stops at its margin on estimated new wires.
  set port_margin [expr {[info exists ::env(VMU_ECO_PORT_HOLD_MARGIN)] ? $::env(VMU_ECO_PORT_HOLD_MARGIN) : $margin}]
  # The endpoints are taken from the paths before any other query, which would free the paths (a crash in r34's test).
  set hold_pins {}
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100 -endpoint_path_count 1] {
    lappend hold_pins [get_property $path endpoint]
  }
  if {$port_margin > $margin} {
    set port_ends {}
    foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay min -slack_max $port_margin \
        -group_path_count 2000 -endpoint_path_count 1] {
      lappend port_ends [list [get_property $path endpoint] [get_property $path slack]]
    }
    foreach end $port_ends {
      lassign $end pin slack
      set setup [get_property $pin slack_max]
      if {$setup eq "" || $setup eq "INF" || $setup < 60} {
        puts [format "eco: port hold %.1f ps at %s left, setup slack %s ps" $slack [get_full_name $pin] $setup]
        continue
      }
      puts [format "eco: port hold %.1f ps at %s, setup slack %.1f ps" $slack [get_full_name $pin] $setup]
      lappend hold_pins $pin
    }
  }
  set patched 0
  set buffered {}
  foreach pin $hold_pins {
    if {[string first / [get_full_name $pin]] < 0} continue
    if {[lsearch -exact $buffered [get_full_name $pin]] >= 0} continue
    lappend buffered [get_full_name $pin]
    set net [get_nets -of_objects $pin]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net $net -load_pins $pin -buffer_name eco_hold_$patched \
      -net_name eco_hold_net_$patched
    incr patched
  }
  puts "eco: $patched hold endpoints buffered by hand"

  # Only new and resized cells move in legalisation, and the router redoes every net whose pins were added, resized
  # or moved.
  lassign [vmu_eco_place_changed $masters_before] changed touched
  # Cells beside a new or resized one can lose their pins' access points (DRT-1231 on an untouched net's pin, bank run
  # r11), so with ECO_NEIGHBOURS set the nets of every cell within 1 um of one are routed again too. At the top that
  # freed so many nets that the incremental global route stopped on GRT-0116 (r19), so it is off unless set.
  set near 0
  set boxes {}
  set neighbours [expr {[info exists ::env(ECO_NEIGHBOURS)] && $::env(ECO_NEIGHBOURS) ne "" && $::env(ECO_NEIGHBOURS)}]
  foreach inst [expr {$neighbours ? [$block getInsts] : {}}] {
    set name [$inst getName]
    if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]} continue
    set box [$inst getBBox]
    set pad [$block getDbUnitsPerMicron]
    lappend boxes [list [expr {[$box xMin] - $pad}] [expr {[$box yMin] - $pad}] [expr {[$box xMax] + $pad}] \
      [expr {[$box yMax] + $pad}]]
  }
  if {[llength $boxes]} {
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      foreach area $boxes {
        lassign $area x0 y0 x1 y1
        if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
        incr near [vmu_unroute $inst]
        break
      }
    }
  }
  puts "eco: $changed cells added or resized, wires of $touched nets removed for rerouting, and of $near nets beside them"

  # kept wires broken inside a pin
  # A kept wire whose vertex sits on a gcell line inside an M2 pin can stop the route on DRT-1231, and a restart from
  # 6_eco_pre_route.odb cost 20 to 40 minutes in r32 and r33. Such nets are routed again from scratch instead.
  set cut_nets [vmu_gcell_cut_nets M2]
  set cut_pins 0
  dict for {name pins} $cut_nets {
    odb::dbWire_destroy [[$block findNet $name] getWire]
    foreach pin $pins {
      puts "eco: $name has a wire vertex on a gcell line inside $pin"
      incr cut_pins
    }
  }
  puts "eco: wires of [dict size $cut_nets] nets with a vertex on a gcell line inside $cut_pins M2 pins removed for rerouting"
  # The new wires may pass through tiles that the level's reduced capacity counts as full; the detailed router
  # resolves those.
  global_route -end_incremental -allow_congestion
  # VMU_ECO_DRY stops before detailed routing, with a report on global routing's estimates, for trying the
  # repairs on a routed database without the router's memory.
  if {[info exists ::env(VMU_ECO_DRY)] && $::env(VMU_ECO_DRY) ne "" && $::env(VMU_ECO_DRY)} {
    # Every net takes global routing's estimate here: the new nets have no extracted wires, and timing them as bare
    # pins hid r28's long HB1xp67 wire.
    estimate_parasitics -global_routing
    puts [format "eco: dry run, worst setup %.1f ps, worst hold %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}] \
      [expr {[sta::worst_slack_cmd min] * 1e12}]]
    report_tns
    report_check_types -max_slew -max_capacitance -violators
    exit
  }
  if {$changed > 0} {
    # The route's database is written first, for a route that stops on a pin without access to start again from
    # (flow/scripts/eco_route_lib.tcl).
    puts "eco: detailed routing of [vmu_nets_to_route] nets without wires"
    orfs_write_sdc $eco_dir/6_1_fill.sdc
    orfs_write_db $eco_dir/6_eco_pre_route.odb
    vmu_eco_route $eco_dir
    vmu_eco_hold_rounds $eco_dir
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  puts [format "eco: worst hold slack %.1f ps after repair (placement parasitics of the new wires)" \
    [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

orfs_write_db $eco_dir/6_1_fill.odb
orfs_write_sdc $eco_dir/6_1_fill.sdc
