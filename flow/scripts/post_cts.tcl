# After the clock tree.
# 0. Clock gates that the tree builder cloned are merged back into their originals.
# 1. Each SRAM clock pin that pre_cts.tcl took off goes back on the leaf net of the register tree whose driver is
#    nearest the pin, among the leaf nets that the pin's own clock net fans out to through tree buffers (never past a
#    clock gate), so the macro is clocked with the registers next to it.
# 2. Every branch whose registers arrive early is delayed (clock_balance.tcl), where VMU_CLOCK_BALANCE is set.
# 3. At the top, the banks are fed from the clock port with delay buffers to the median of the top's registers, and so
#    is the test clock mux's clk input.
# 4. Port budgets follow the built tree, so the constraints are read again before repair.
set block [ord::get_db_block]

proc vmu_is_tree_buffer {inst} {
  return [regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]
}

# leaf nets below a net: nets that drive at least one register or latch clock pin, reached through tree buffers only
proc vmu_leaf_nets {net} {
  set leaves {}
  set todo [list $net]
  set seen {}
  while {[llength $todo]} {
    set n [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {[dict exists $seen [$n getName]]} continue
    dict set seen [$n getName] 1
    set drives_register 0
    foreach it [$n getITerms] {
      if {![$it isInputSignal]} continue
      set inst [$it getInst]
      if {[vmu_is_tree_buffer $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend todo [$out getNet] }
        }
      } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [[$inst getMaster] getName]]} {
        set drives_register 1
      }
    }
    if {$drives_register} { lappend leaves $n }
  }
  return $leaves
}

proc vmu_driver_location {net} {
  foreach it [$net getITerms] {
    if {[$it isOutputSignal]} {
      return [[$it getInst] getLocation]
    }
  }
  return ""
}

# Gate clones
# The tree builder clones a clock gate for sinks that lie far from the rest of its registers, typically a chain's
# scan lockup latch, and puts the clone beside them, far from the logic of its enable: in r18 two such clones were
# the worst endpoints after the tree (-284.9 and -130.7 ps), and the nearest register of one's original gate was 349
# um from its latch. The clone and its buffers are removed. A lockup latch goes on the nearest leaf of the ungated
# register tree, since it only passes a chain's data on to the next scan input and holds it while the clock is high,
# which needs no gate; any other sink goes back on the nearest leaf of the original gate's tree.
proc vmu_subtree_cells {net} {
  set cells {}
  set nets [list $net]
  set todo [list $net]
  while {[llength $todo]} {
    set n [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach it [$n getITerms] {
      if {![$it isInputSignal]} continue
      set inst [$it getInst]
      if {![vmu_is_tree_buffer $inst]} continue
      lappend cells $inst
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
          lappend todo [$out getNet]
        }
      }
    }
  }
  return [list $cells $nets]
}

set merged 0
set free_leaves [vmu_leaf_nets [[$block findBTerm clk] getNet]]
foreach clone [$block getInsts] {
  if {![string match clone* [$clone getName]] || ![string match ICG* [[$clone getMaster] getName]]} continue
  set enable [[$clone findITerm ENA] getNet]
  set original ""
  foreach it [$enable getITerms] {
    set inst [$it getInst]
    if {$inst ne $clone && [[$it getMTerm] getName] eq "ENA" && [string match ICG* [[$inst getMaster] getName]] &&
        ![string match clone* [$inst getName]]} {
      set original $inst
    }
  }
  if {$original eq ""} {
    error "post_cts: no original gate for [$clone getName]"
  }
  set leaves [vmu_leaf_nets [[$original findITerm GCLK] getNet]]
  if {[llength $leaves] == 0} {
    error "post_cts: [$original getName] clocks no register"
  }
  lassign [vmu_subtree_cells [[$clone findITerm GCLK] getNet]] cells nets
  set sinks {}
  foreach net $nets {
    foreach it [$net getITerms] {
      if {[$it isInputSignal] && ![vmu_is_tree_buffer [$it getInst]]} { lappend sinks $it }
    }
  }
  set moves {}
  set farthest 0
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] sx sy
    set best ""
    set latch [string match DLL* [[[$sink getInst] getMaster] getName]]
    set candidates [expr {$latch ? $free_leaves : $leaves}]
    foreach leaf $candidates {
      lassign [vmu_driver_location $leaf] lx ly
      set distance [expr {abs($lx - $sx) + abs($ly - $sy)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    lappend moves [list $sink $best $best_distance]
    if {!$latch} {
      set farthest [expr {max($farthest, $best_distance)}]
    }
  }
  # A clone whose registers lie far from every leaf of the original stays: in r28 the tree builder cloned the gate of
  # the AGU's request registers for 53 of them next to bank 3, and moved back onto the original's tree they hung 200
  # um from its nearest leaf, about 400 ps late (hold -384 ps on their scan inputs before repair).
  set reach [expr {([info exists ::env(VMU_GATE_CLONE_REACH)] ? $::env(VMU_GATE_CLONE_REACH) : 50) * \
    [$block getDbUnitsPerMicron]}]
  if {$farthest > $reach} {
    puts [format "post_cts: gate clone %s of %s kept, its registers up to %.1f um from the original's leaves" \
      [$clone getName] [$original getName] [expr {double($farthest) / [$block getDbUnitsPerMicron]}]]
    continue
  }
  foreach move $moves {
    lassign $move sink best best_distance
    $sink disconnect
    $sink connect $best
    puts [format "post_cts: %s/%s from %s onto %s, driver %.1f um away" [[$sink getInst] getName] \
      [[$sink getMTerm] getName] [$clone getName] [$best getName] [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
  }
  foreach cell $cells {
    odb::dbInst_destroy $cell
  }
  set clone_name [$clone getName]
  odb::dbInst_destroy $clone
  foreach net $nets {
    if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
  }
  puts "post_cts: gate clone $clone_name of [$original getName] removed, [llength $sinks] sinks moved"
  incr merged
}
puts "post_cts: $merged gate clones removed"

if {[info exists ::vmu_macro_clocks]} {
  foreach entry $::vmu_macro_clocks {
    lassign $entry inst_name net_name
    set inst [$block findInst $inst_name]
    set root [$block findNet $net_name]
    if {$inst eq "NULL" || $root eq "NULL"} {
      error "post_cts: cannot find $inst_name or its clock net $net_name"
    }
    set pin_bbox [[$inst findITerm clk] getBBox]
    set px [expr {([$pin_bbox xMin] + [$pin_bbox xMax]) / 2}]
    set py [expr {([$pin_bbox yMin] + [$pin_bbox yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach leaf [vmu_leaf_nets $root] {
      set location [vmu_driver_location $leaf]
      if {$location eq ""} continue
      lassign $location lx ly
      set distance [expr {abs($lx - $px) + abs($ly - $py)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "post_cts: no register leaf below $net_name for $inst_name"
    }
    [$inst findITerm clk] connect $best
    puts [format "post_cts: %s clk on %s, driver %.1f um away" $inst_name [$best getName] \
      [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
  }
}

# Clock gates on long wires
# The tree builder puts a gated branch's first buffer among the branch's registers, which can leave a gate's weak output
# on a long wire: in r22 the gate _91166_ (ICGx1) lay 27 um from its branch's first buffer, and under routing that wire
# took 21 fF, 329 ps of slew and 171 ps, the worst hold at sign-off (-209.5 ps at the refill's line registers). A gate
# with a load more than VMU_GATE_REACH um away (default 10) becomes ICGx3, before the branches are balanced.
set gate_reach [expr {([info exists ::env(VMU_GATE_REACH)] ? $::env(VMU_GATE_REACH) : 10) * [$block getDbUnitsPerMicron]}]
set strong_gate [[ord::get_db] findMaster ICGx3_ASAP7_75t_R]
if {$strong_gate eq "NULL"} {
  error "post_cts: no ICGx3_ASAP7_75t_R"
}
set upsized 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ICGx1_ASAP7_75t_R"} continue
  set out [[$inst findITerm GCLK] getNet]
  if {$out eq "NULL"} continue
  lassign [$inst getLocation] gx gy
  set far 0
  foreach it [$out getITerms] {
    if {![$it isInputSignal]} continue
    lassign [[$it getInst] getLocation] x y
    set far [expr {max($far, abs($x - $gx) + abs($y - $gy))}]
  }
  if {$far > $gate_reach} {
    $inst swapMaster $strong_gate
    puts [format "post_cts: clock gate %s to ICGx3, its farthest load %.1f um away" [$inst getName] \
      [expr {double($far) / [$block getDbUnitsPerMicron]}]]
    incr upsized
  }
}
puts "post_cts: $upsized clock gates upsized"
if {$upsized} {
  detailed_placement
}

# Balance
# VMU_CLOCK_BALANCE gives the percentile of register arrivals that every earlier branch is delayed to (clock_balance.tcl).
source $::env(VMU_ROOT)/flow/scripts/clock_balance.tcl
if {[info exists ::env(VMU_CLOCK_BALANCE)] && $::env(VMU_CLOCK_BALANCE) ne ""} {
  set ::clock_tree_built 1
  read_sdc $::env(VMU_SDC)
  estimate_parasitics -placement
  set root [[[$block findBTerm clk] getNet] getName]
  if {[vmu_balance_clock $root $::env(VMU_CLOCK_BALANCE) BUFx12_ASAP7_75t_L 24] > 0} {
    detailed_placement
    estimate_parasitics -placement
    puts "clock_balance: after, [vmu_arrival_summary [vmu_register_arrivals]]"
  }
}

# Feeds from the tree
# A new driver NAME (clkfeed_*) for a load at LOCATION, fed from the ungated tree net within 30, 100, 200 or 400 um,
# the nearest reach first, whose buffer output arrives latest but no later than TARGET (s, slow corner), or else
# earliest, with delay buffers for the rest. The driver and its delay buffers sit beside
# that net's buffer, so the wire to the load hangs on the new driver alone. Returns the driver's output net.
proc vmu_tree_feed {target location name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  lassign $location x y
  lassign [vmu_subtree_cells [[$block findBTerm clk] getNet]] cells nets
  sta::worst_slack_cmd max
  set best ""
  # Tree nets within 30 um first, then within 100 um. In r40 the chain-end latches' feeds were taken from tree nets
  # 85 to 100 um away (none lay nearer to the latches at the west edge), and the wire from the feed's driver to its
  # latch gave 63 to 103 ps of slew at the latch's clock pin after global routing; the ECO stage's clock slew step put
  # a buffer behind four of them, which took those latches 96 ps after the port registers' mean at SS (sign-off's
  # port skew).
  # A reach that holds no net arriving by the target gives way to the next; with none by the target within 400 um,
  # the earliest net within 400 um serves. In r40 no tree net within 100 um of the chain-end latches at the west
  # edge arrived early enough for a feed with a second buffer.
  foreach reach_um {30 100 200 400} {
    set reach [expr {$reach_um * [$block getDbUnitsPerMicron]}]
    vmu_tree_feed_pick $nets $x $y $reach $target best best_arrival best_early best_location
    if {$best ne "" && $best_early} break
  }
  if {$best eq ""} {
    error "post_cts: no tree net within 400 um of $location for $name"
  }
  set stages [expr {max(0, int(round(($target - $best_arrival) / 24e-12)))}]
  set feed [vmu_delay_chain $best $stages $master $best_location ${name}_delay]
  set driver [odb::dbInst_create $block $master $name]
  $driver setLocation {*}$best_location
  $driver setPlacementStatus PLACED
  [$driver findITerm A] connect $feed
  set out [odb::dbNet_create $block ${name}_net]
  $out setSigType CLOCK
  [$driver findITerm Y] connect $out
  # A driver more than 30 um from its load gets a second buffer beside the load, so that the long wire ends on a
  # buffer's input rather than on the latch's clock pin.
  lassign $best_location bx by
  set far [expr {abs($bx - $x) + abs($by - $y) > 30 * [$block getDbUnitsPerMicron]}]
  if {$far} {
    set end [odb::dbInst_create $block $master ${name}_end]
    $end setLocation $x $y
    $end setPlacementStatus PLACED
    [$end findITerm A] connect $out
    set out [odb::dbNet_create $block ${name}_end_net]
    $out setSigType CLOCK
    [$end findITerm Y] connect $out
  }
  puts [format "post_cts: %s fed from %s (%.0f ps) through %d delay buffers for %.0f ps%s" $name [$best getName] \
    [expr {$best_arrival * 1e12}] $stages [expr {$target * 1e12}] [expr {$far ? ", with a buffer beside its load" : ""}]]
  return $out
}

# The tree net for a feed among nets: the latest that arrives by target, or else the earliest, of those whose driver
# lies within reach (dbu) of (x, y); sets the caller's best ("" if none), best_arrival, best_early and best_location.
proc vmu_tree_feed_pick {nets x y reach target best_var arrival_var early_var location_var} {
  upvar 1 $best_var best $arrival_var best_arrival $early_var best_early $location_var best_location
  set best ""
  foreach net $nets {
    set driver ""
    foreach it [$net getITerms] {
      if {[$it isOutputSignal]} { set driver $it }
    }
    if {$driver eq "" || [string match clkfeed_* [[$driver getInst] getName]]} continue
    lassign [[$driver getInst] getLocation] dx dy
    if {abs($dx - $x) + abs($dy - $y) > $reach} continue
    set pin [sta::find_pin [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times clk slow]} continue
    set arrival [dict get $times clk slow]
    set early [expr {$arrival <= $target}]
    if {$best eq "" || ($early && (!$best_early || $arrival > $best_arrival)) ||
        (!$early && !$best_early && $arrival < $best_arrival)} {
      set best $net
      set best_arrival $arrival
      set best_early $early
      set best_location [list $dx $dy]
    }
  }
}

# Takes a feed of vmu_tree_feed out again
proc vmu_tree_unfeed {name} {
  set block [ord::get_db_block]
  set names [list $name ${name}_end]
  for {set k 0} {[$block findInst ${name}_delay_$k] ne "NULL"} {incr k} { lappend names ${name}_delay_$k }
  foreach inst_name $names {
    set inst [$block findInst $inst_name]
    if {$inst ne "NULL"} { odb::dbInst_destroy $inst }
  }
  set names [list ${name}_net ${name}_end_net]
  for {set k 0} {[$block findNet ${name}_delay_net_$k] ne "NULL"} {incr k} { lappend names ${name}_delay_net_$k }
  foreach net_name $names {
    set net [$block findNet $net_name]
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
  }
}

# Chain-end lockup latches
# The latch at each chain's end drives scan_out, so it counts among the port registers, whose skew is held to 5% of
# the period. In r19 they sat on the leaves nearest the scan ports, 58 ps after the port registers' mean at SS. Each
# gets a driver of its own fed from the tree, aimed at the mean of all registers and corrected for the measured
# arrival in up to three passes.
set lockups_out {}
foreach inst [$block getInsts] {
  if {[string match scan_lockup_*_out [$inst getName]]} { lappend lockups_out $inst }
}
if {[llength $lockups_out]} {
  set ::clock_tree_built 1
  read_sdc $::env(VMU_SDC)
  estimate_parasitics -placement
  set arrivals [vmu_register_arrivals]
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set targets {}
  foreach latch $lockups_out {
    dict set targets [$latch getName] [expr {$mean - 25e-12}]
  }
  for {set pass 1} {$pass <= 3} {incr pass} {
    foreach latch $lockups_out {
      set clock_pin [$latch findITerm CLK]
      $clock_pin disconnect
      vmu_tree_unfeed clkfeed_[$latch getName]
      $clock_pin connect [vmu_tree_feed [dict get $targets [$latch getName]] [$latch getLocation] clkfeed_[$latch getName]]
    }
    estimate_parasitics -placement
    set arrivals [vmu_register_arrivals]
    set worst 0
    foreach latch $lockups_out {
      set error [expr {[dict get $arrivals [$latch getName]/CLK] - $mean}]
      dict set targets [$latch getName] [expr {[dict get $targets [$latch getName]] - $error}]
      set worst [expr {max($worst, abs($error))}]
    }
    puts [format "post_cts: lockup latch feeds, pass %d: at most %.0f ps from the mean %.0f ps" $pass \
      [expr {$worst * 1e12}] [expr {$mean * 1e12}]]
    if {$worst < 8e-12} break
  }
  detailed_placement
}

# Bank feed
# Each bank's clock arrives through its own tree, about 290 ps at SS, so its pin is fed from the clock port ahead of
# the register tree: one driver at the port, and one buffer above each bank's pin on a trunk along the banks' north
# edge. That puts the banks' registers within a few tens of ps of the top's.
if {[info exists ::vmu_bank_clocks] && [llength $::vmu_bank_clocks]} {
  set db [ord::get_db]
  set root_master [$db findMaster BUFx16f_ASAP7_75t_L]
  set leaf_master [$db findMaster BUFx12_ASAP7_75t_L]
  set port_net [$block findNet [lindex $::vmu_bank_clocks 0 1]]
  set port [lindex [$port_net getBTerms] 0]
  lassign [[lindex [$port getBPins] 0] getBoxes] port_box
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
  set dbu [$block getDbUnitsPerMicron]
  set trunk [odb::dbNet_create $block bank_clk_trunk]
  $trunk setSigType CLOCK
  set root [odb::dbInst_create $block $root_master bank_clk_root]
  $root setLocation $port_x [expr {$port_y - 3 * $dbu}]
  $root setPlacementStatus PLACED
  [$root findITerm A] connect $port_net
  [$root findITerm Y] connect $trunk
  foreach entry $::vmu_bank_clocks {
    lassign $entry inst_name net_name
    set bank [$block findInst $inst_name]
    set pin [$bank findITerm clk]
    set pin_box [$pin getBBox]
    set net [odb::dbNet_create $block bank_clk_[string map {. _} $inst_name]]
    $net setSigType CLOCK
    set driver [odb::dbInst_create $block $leaf_master bank_clk_drv_[string map {. _} $inst_name]]
    $driver setLocation [$pin_box xMin] [expr {[$pin_box yMax] + $dbu}]
    $driver setPlacementStatus PLACED
    [$driver findITerm A] connect $trunk
    [$driver findITerm Y] connect $net
    $pin connect $net
    puts "post_cts: $inst_name clk fed from the port through [$driver getName]"
  }

  # The banks' registers sit a view's insertion delay behind the pin. Delay each feed until they meet the median of
  # the top's registers at the slow corner, one buffer of about 24 ps at a time.
  set insertion [vmu_bank_view_insertion]
  set ::clock_tree_built 1
  read_sdc $::env(VMU_SDC)
  estimate_parasitics -placement
  set top_latencies {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    if {[string match u_bank* [get_full_name $pin]] || ![dict exists $corners slow]} continue
    lappend top_latencies [dict get $corners slow]
  }
  set top_latencies [lsort -real $top_latencies]
  set median [lindex $top_latencies [expr {[llength $top_latencies] / 2}]]
  foreach entry $::vmu_bank_clocks {
    set inst_name [lindex $entry 0]
    set driver [$block findInst bank_clk_drv_[string map {. _} $inst_name]]
    set arrival [dict get [::clock_arrival::at_vertex [lindex [[sta::find_pin $inst_name/clk] vertices] 0] rise 1] clk slow]
    set stages [expr {max(0, int(round(($median - $insertion - $arrival) / 24e-12)))}]
    set feed [vmu_delay_chain [[$driver findITerm A] getNet] $stages $leaf_master [$driver getLocation] \
      bank_clk_delay_[string map {. _} $inst_name]]
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $feed
    puts [format "post_cts: %s pin at %.0f ps, view insertion %.0f ps, top median %.0f ps: %d delay buffers" \
      $inst_name [expr {$arrival * 1e12}] [expr {$insertion * 1e12}] [expr {$median * 1e12}] $stages]
  }
  global_connect
  detailed_placement
}

# Test clock feed
# The test clock mux's clk input (taken off by pre_cts.tcl) goes beside the mux's output cell, the root of the register
# port's tree, and is fed from the clk tree so that the register port's registers, with test_mode at 1, meet the
# median of the top's registers at the slow corner. Fed from the port in a first try (r21), its gate left 56 fF of
# wire to the output cell at 343 ps of slew, and the domain came 134 ps late.
if {[info exists ::vmu_test_clock_pins] && [llength $::vmu_test_clock_pins]} {
  lassign [lindex $::vmu_test_clock_pins 0] gate_name pin_name
  set gate [$block findInst $gate_name]

  # Buffers that repair put between the gate and the output cell go, since the two now sit together.
  set gate_net ""
  foreach it [$gate getITerms] {
    if {[$it isOutputSignal]} { set gate_net [$it getNet] }
  }
  set net $gate_net
  while 1 {
    set loads {}
    foreach it [$net getITerms] {
      if {[$it isInputSignal]} { lappend loads $it }
    }
    if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      set buffer [[lindex $loads 0] getInst]
      foreach it [$buffer getITerms] {
        if {[$it isOutputSignal]} { set next [$it getNet] }
      }
      odb::dbInst_destroy $buffer
      if {$net ne $gate_net} { odb::dbNet_destroy $net }
      set net $next
      continue
    }
    break
  }
  # Repair during placement can clone the mux's output cell (clone_1__91093_ in r22); the clone's loads go back on the
  # original's output.
  set originals [lmap it $loads {expr {[string match clone* [[$it getInst] getName]] ? [continue] : $it}}]
  if {[llength $originals] != 1} {
    error "post_cts: the test clock gate $gate_name reaches [lmap it $loads {[$it getInst] getName}], not one mux cell"
  }
  set mux_pin [lindex $originals 0]
  set mux_out ""
  foreach it [[$mux_pin getInst] getITerms] {
    if {[$it isOutputSignal]} { set mux_out [$it getNet] }
  }
  foreach it $loads {
    set clone [$it getInst]
    if {$clone eq [$mux_pin getInst]} continue
    if {[[$clone getMaster] getName] ne [[[$mux_pin getInst] getMaster] getName]} {
      error "post_cts: [$clone getName] on the test clock gate's output is no copy of the mux cell"
    }
    foreach out [$clone getITerms] {
      if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
      set clone_net [$out getNet]
      foreach load [$clone_net getITerms] {
        if {[$load isInputSignal]} {
          $load disconnect
          $load connect $mux_out
        }
      }
    }
    puts "post_cts: [$clone getName] merged into [[$mux_pin getInst] getName]"
    odb::dbInst_destroy $clone
    odb::dbNet_destroy $clone_net
  }
  if {$net ne $gate_net} {
    $mux_pin disconnect
    odb::dbNet_destroy $net
    $mux_pin connect $gate_net
  }
  set mux [$mux_pin getInst]
  $gate setLocation {*}[$mux getLocation]
  $gate setPlacementStatus PLACED

  # The delay from the gate's pin to the domain's registers, measured on a plain feed from the port first
  set clock_pin [$gate findITerm $pin_name]
  $clock_pin connect [[$block findBTerm clk] getNet]
  lassign [vmu_test_latencies] top_median test_median
  set_case_analysis 1 [get_ports test_mode]
  sta::worst_slack_cmd max
  set pin [sta::find_pin [$gate getName]/$pin_name]
  set port_arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] clk slow]
  set_case_analysis 0 [get_ports test_mode]
  set target [expr {$top_median - ($test_median - $port_arrival)}]
  for {set pass 1} {$pass <= 3} {incr pass} {
    $clock_pin disconnect
    vmu_tree_unfeed clkfeed_test
    $clock_pin connect [vmu_tree_feed $target [$gate getLocation] clkfeed_test]
    lassign [vmu_test_latencies] top_median test_median
    set error [expr {$test_median - $top_median}]
    puts [format "post_cts: test clock feed, pass %d: register port's registers at %.0f ps against the top's median %.0f ps" \
      $pass [expr {$test_median * 1e12}] [expr {$top_median * 1e12}]]
    if {abs($error) < 10e-12} break
    set target [expr {$target - $error}]
  }
  global_connect
  detailed_placement
}

# The tree stays as built and balanced. Repair after the tree swapped 21 of r17's tree buffers (clkbal, clkbuf,
# delaybuf) above the AGU's clock gates to SLVT, which took the gated registers 40 to 70 ps ahead of the balance
# (element_low at 484 ps at SS against the balance's 526 to 575) and made paths from the register tree into them the
# worst after the tree (-96 ps). Tree buffers and delay buffers are dont_touch from here on. Clock gates are left
# free, because a dont_touch gate stops the repair from buffering its enable or scan enable net (RSZ-3006 in r20's
# global routing); their cells are all dont_use, so no repair can resize them.
set tree_cells 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach it [$net getITerms] {
    if {![$it isOutputSignal]} continue
    set inst [$it getInst]
    if {[regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      incr tree_cells
    }
  }
}
puts "post_cts: $tree_cells tree cells set dont_touch"

set ::clock_tree_built 1
read_sdc $::env(VMU_SDC)
estimate_parasitics -placement
# VMU_CTS_REPAIR gives repair_timing's extra arguments, or "none" to leave timing as the tree left it.
set repair [expr {[info exists ::env(VMU_CTS_REPAIR)] ? $::env(VMU_CTS_REPAIR) : ""}]
# Lockup latches stay DLLx1, as the plan has them and as the repairs after global routing and in the ECO stage keep
# them (grt_repair.tcl): in r40 this repair sized the mid-chain latch scan_lockup_0_0 up to DLLx2, which no later
# stage sized back, and the project's scan structure check failed on it.
set_dont_use {DLLx2_ASAP7_75t_* DLLx3_ASAP7_75t_*}
if {$repair ne "none"} {
  repair_timing_helper {*}$repair
  detailed_placement
}
