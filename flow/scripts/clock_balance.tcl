# Clock balancing after the tree, sourced by post_cts.tcl.
# The tree builder puts the clock gates on a tree of their own and balances the free branches against the gated ones
# coarsely, so whole branches reach their registers early. Each branch whose registers all arrive more than one delay
# step before the target (a high percentile of all register arrivals at the slow corner) gets delay buffers in front
# of its buffer or clock gate, as high in the tree as the branch allows, so that a gated branch that arrives early
# has its delay in front of its gate.
#
# vmu_balance_clock ROOT_NET PERCENTILE MASTER STEP_PS [PREFIX]: returns the number of buffers inserted, named PREFIX_n_k
# (clkbal by default; a second balancing of the same tree needs another prefix).
# Also sourced for vmu_delay_chain alone.

# A chain of COUNT buffers of MASTER at LOCATION, fed from net FEED, named PREFIX_k and their output nets PREFIX_net_k;
# returns the last net. A net named like an instance breaks the SPEF's name map, whose readers then drop the net's
# parasitics.
proc vmu_delay_chain {feed count master location prefix} {
  set block [ord::get_db_block]
  for {set k 0} {$k < $count} {incr k} {
    set buffer [odb::dbInst_create $block $master ${prefix}_$k]
    set next [odb::dbNet_create $block ${prefix}_net_$k]
    $next setSigType CLOCK
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $next
    set feed $next
  }
  return $feed
}

proc vmu_clock_node_out {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return [[$inst findITerm GCLK] getNet]
  }
  if {[regexp {^(BUF|CKINV|INV)} $master]} {
    foreach it [$inst getITerms] {
      if {[$it isOutputSignal]} { return [$it getNet] }
    }
  }
  return ""
}

proc vmu_is_register {inst} {
  return [regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [[$inst getMaster] getName]]
}

# The latest register arrival below a net, through tree buffers and clock gates, or "" where no register hangs.
proc vmu_subtree_latest {net} {
  global vmu_latest vmu_arrival
  set name [$net getName]
  if {[dict exists $vmu_latest $name]} {
    return [dict get $vmu_latest $name]
  }
  set latest ""
  foreach it [$net getITerms] {
    if {![$it isInputSignal]} continue
    set inst [$it getInst]
    if {[vmu_is_register $inst]} {
      set key [$inst getName]/[[$it getMTerm] getName]
      if {[dict exists $vmu_arrival $key]} {
        set value [dict get $vmu_arrival $key]
        if {$latest eq "" || $value > $latest} { set latest $value }
      }
      continue
    }
    set out [vmu_clock_node_out $inst]
    if {$out eq "" || $out eq "NULL"} continue
    set below [vmu_subtree_latest $out]
    if {$below ne "" && ($latest eq "" || $below > $latest)} { set latest $below }
  }
  dict set vmu_latest $name $latest
  return $latest
}

proc vmu_balance_net {net inserted} {
  global vmu_balance
  set block [ord::get_db_block]
  foreach it [$net getITerms] {
    if {![$it isInputSignal]} continue
    set inst [$it getInst]
    set out [vmu_clock_node_out $inst]
    if {$out eq "" || $out eq "NULL"} continue
    set latest [vmu_subtree_latest $out]
    if {$latest eq ""} continue
    set count [expr {int(floor(([dict get $vmu_balance target] - $latest - $inserted) / [dict get $vmu_balance step]))}]
    if {$count > 0} {
      # A tree cell is dont_touch after the tree (post_cts.tcl), which odb holds against a change of its pins.
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $it disconnect
      set n [dict get $vmu_balance count]
      $it connect [vmu_delay_chain $net $count [dict get $vmu_balance master] [$inst getLocation] [dict get $vmu_balance prefix]_$n]
      $inst setDoNotTouch $kept
      dict incr vmu_balance count $count
    }
    vmu_balance_net $out [expr {$inserted + max(0, $count) * [dict get $vmu_balance step]}]
  }
}

# Register clock pin arrivals at the slow corner, in seconds, by odb name
proc vmu_register_arrivals {} {
  set arrival {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    if {![dict exists $corners slow]} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    if {![vmu_is_register [$iterm getInst]]} continue
    dict set arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [dict get $corners slow]
  }
  return $arrival
}

proc vmu_arrival_summary {arrival} {
  set values [lsort -real [dict values $arrival]]
  set n [llength $values]
  if {$n == 0} {
    error "clock_balance: no register arrivals"
  }
  return [format "%d registers, %.0f / %.0f / %.0f / %.0f ps (min / median / 98%% / max)" $n \
    [expr {[lindex $values 0] * 1e12}] [expr {[lindex $values [expr {$n / 2}]] * 1e12}] \
    [expr {[lindex $values [expr {int(0.98 * ($n - 1))}]] * 1e12}] [expr {[lindex $values end] * 1e12}]]
}

proc vmu_balance_clock {root_name percentile master_name step_ps {prefix clkbal}} {
  global vmu_latest vmu_arrival vmu_balance
  set block [ord::get_db_block]
  set root [$block findNet $root_name]
  set master [[ord::get_db] findMaster $master_name]
  if {$root eq "NULL" || $master eq "NULL"} {
    error "clock_balance: no net $root_name or cell $master_name"
  }
  set vmu_arrival [vmu_register_arrivals]
  set values [lsort -real [dict values $vmu_arrival]]
  if {[llength $values] == 0} {
    error "clock_balance: no register arrivals below $root_name"
  }
  set target [lindex $values [expr {int($percentile / 100.0 * ([llength $values] - 1))}]]
  puts "clock_balance: before, [vmu_arrival_summary $vmu_arrival]"
  set vmu_latest {}
  set vmu_balance [dict create target $target step [expr {$step_ps * 1e-12}] master $master count 0 prefix $prefix]
  vmu_balance_net $root 0.0
  set count [dict get $vmu_balance count]
  puts [format "clock_balance: target %.0f ps (%s%% of registers), %d buffers of %s inserted" \
    [expr {$target * 1e12}] $percentile $count $master_name]
  return $count
}


# The mean insertion delay of the bank's slow view (its clock_tree_path tables), in seconds
proc vmu_bank_view_insertion {} {
  set insertion {}
  foreach lib $::env(SLOW_LIB_FILES) {
    if {![string match *vmu_bank_slow.lib $lib]} continue
    set text [read [open $lib]]
    foreach {- value} [regexp -all -inline {clock_tree_path;[^v]*values\("([0-9.]+)"\)} $text] {
      lappend insertion $value
    }
  }
  if {[llength $insertion] == 0} {
    error "clock_balance: no clock tree path in the bank's slow view"
  }
  return [expr {[tcl::mathop::+ {*}$insertion] / [llength $insertion] * 1e-12}]
}

# The median clock arrivals at the slow corner of the top's registers and of the register port's registers with
# test_mode at 1, on the given parasitics (placement or global_routing)
proc vmu_test_latencies {{parasitics placement}} {
  set ::clock_tree_built 1
  read_sdc $::env(VMU_SDC)
  estimate_parasitics -$parasitics
  set domain {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] reg_clk] {
    dict set domain [get_full_name $pin] 1
  }
  set_case_analysis 1 [get_ports test_mode]
  set top {}
  set test {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    set name [get_full_name $pin]
    if {[string match u_bank* $name] || ![dict exists $corners slow]} continue
    if {[dict exists $domain $name]} {
      lappend test [dict get $corners slow]
    } else {
      lappend top [dict get $corners slow]
    }
  }
  set_case_analysis 0 [get_ports test_mode]
  if {[llength $test] == 0} {
    error "clock_balance: no register of reg_clk takes clk through the test clock mux"
  }
  set top [lsort -real $top]
  set test [lsort -real $test]
  return [list [lindex $top [expr {[llength $top] / 2}]] [lindex $test [expr {[llength $test] / 2}]]]
}

# A feed (post_cts.tcl) is a driver DRIVER whose input comes through the delay chain PREFIX_0 to PREFIX_n-1
# (vmu_delay_chain). DELTA buffers are added at the chain's end, beside the driver, or taken from its end. Returns the
# chain's new length.
proc vmu_feed_adjust {driver_name prefix delta} {
  set block [ord::get_db_block]
  set driver [$block findInst $driver_name]
  if {$driver eq "NULL"} {
    error "clock_balance: no feed driver $driver_name"
  }
  set input [$driver findITerm A]
  set kept [$driver isDoNotTouch]
  $driver setDoNotTouch 0
  set length 0
  while {[$block findInst ${prefix}_$length] ne "NULL"} { incr length }
  if {$delta > 0} {
    set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
    set feed [$input getNet]
    $input disconnect
    for {set k $length} {$k < $length + $delta} {incr k} {
      if {[$block findNet ${prefix}_net_$k] ne "NULL"} {
        error "clock_balance: net ${prefix}_net_$k exists"
      }
      set buffer [odb::dbInst_create $block $master ${prefix}_$k]
      set next [odb::dbNet_create $block ${prefix}_net_$k]
      $next setSigType CLOCK
      $buffer setLocation {*}[$driver getLocation]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $next
      $buffer setDoNotTouch 1
      set feed $next
    }
    $input connect $feed
    $driver setDoNotTouch $kept
    return [expr {$length + $delta}]
  }
  set keep [expr {max(0, $length + $delta)}]
  for {set k [expr {$length - 1}]} {$k >= $keep} {incr k -1} {
    set buffer [$block findInst ${prefix}_$k]
    set feed [[$buffer findITerm A] getNet]
    set out [[$buffer findITerm Y] getNet]
    $input disconnect
    $buffer setDoNotTouch 0
    odb::dbInst_destroy $buffer
    if {$out ne "NULL" && [llength [$out getITerms]] == 0} { odb::dbNet_destroy $out }
    $input connect $feed
  }
  $driver setDoNotTouch $kept
  return $keep
}
