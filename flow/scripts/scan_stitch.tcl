# Scan chains in placement order, after global placement
# Each chain is a horizontal band of flops with equal counts, walked in a serpentine from west to east, or with
# SCAN_CLOCK_GROUPS one clock branch after another. A DLLx1 lockup latch, clocked like the flop before it, ends every
# run of flops that passes into another clock tree and every chain that leaves the level. At the top, chain k runs
# through chain k of bank 0 to 3 and then the top's own band k.
set block [ord::get_db_block]
set db [ord::get_db]
set chains $::env(SCAN_CHAINS)
set dbu [$block getDbUnitsPerMicron]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

# domains
set domain {}
foreach clock [all_clocks] {
  foreach cell [all_registers -clock $clock -cells] {
    dict set domain [[sta::sta_to_db_inst $cell] getName] [get_name $clock]
  }
}

# flops
# The branch is the net on the clock pin before the tree exists: a clock gate's output, the test clock mux's, or clk.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    set clock_net [[$inst findITerm CLK] getNet]
    lappend flops [list $inst $x $y [expr {$clock_net eq "NULL" ? "" : [$clock_net getName]}]]
  }
}
if {[llength $flops] < $chains} {
  error "scan_stitch: [llength $flops] scan flops for $chains chains"
}

# bands
# Each clock domain is cut into one band per chain, of equal counts. Within a band, rows of flops 2 um apart are walked
# east and west in turn. Chain k takes band k of every domain, so it changes clock tree at most once per domain.
# With SCAN_REGION_GAP (um) set, a band is first cut where its flops leave a gap that wide in x, as over the top's
# banks, and each region is walked on its own, west to east; otherwise every row hop would cross the gap.
proc walk_rows {flops pitch} {
  set rows {}
  foreach flop $flops {
    lappend rows [list [lindex $flop 0] [lindex $flop 1] [expr {[lindex $flop 2] / $pitch}]]
  }
  set walk {}
  set row ""
  set run {}
  foreach flop [lsort -integer -index 2 [lsort -integer -index 1 $rows]] {
    if {[lindex $flop 2] ne $row && [llength $run]} {
      set turn [expr {$row % 2}]
      lappend walk {*}[expr {$turn ? [lreverse $run] : $run}]
      set run {}
    }
    set row [lindex $flop 2]
    lappend run [lindex $flop 0]
  }
  lappend walk {*}[expr {$row ne "" && $row % 2 ? [lreverse $run] : $run}]
  return $walk
}

proc distance {from to} {
  lassign [$from getLocation] x0 y0
  lassign [$to getLocation] x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# With SCAN_CLOCK_GROUPS set, a region is walked one clock branch after another, because a hop between two branches
# took a hold cell far more often than a hop within one (r33). The branches go in order of their mean x, and each is
# walked from whichever end lies nearer the flop before it.
# A branch's flops lie among those of other branches, so a sparse branch is walked in taller rows: sqrt(3 A / n) for n
# flops over a bounding box of area A, the strip height that gives the shortest serpentine through evenly spread points.
proc walk_groups {flops pitch} {
  set groups {}
  foreach flop $flops {
    dict lappend groups [lindex $flop 3] $flop
  }
  set order {}
  dict for {branch members} $groups {
    set xs [lmap flop $members {lindex $flop 1}]
    set ys [lmap flop $members {lindex $flop 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + $pitch}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + $pitch}]
    set strip [expr {max($pitch, round(sqrt(3.0 * $width * $height / [llength $members])))}]
    lappend order [list [expr {double([tcl::mathop::+ {*}$xs]) / [llength $members]}] $members $strip]
  }
  set walk {}
  foreach group [lsort -real -index 0 $order] {
    lassign $group mean members strip
    set run [walk_rows $members $strip]
    if {[llength $walk] && [distance [lindex $walk end] [lindex $run end]] < [distance [lindex $walk end] [lindex $run 0]]} {
      set run [lreverse $run]
    }
    lappend walk {*}$run
  }
  return $walk
}

proc regions_of {flops gap} {
  if {$gap <= 0} {
    return [list $flops]
  }
  set regions {}
  set region {}
  set last ""
  foreach flop [lsort -integer -index 1 $flops] {
    if {$last ne "" && [lindex $flop 1] - $last > $gap} {
      lappend regions $region
      set region {}
    }
    lappend region $flop
    set last [lindex $flop 1]
  }
  if {[llength $region]} { lappend regions $region }
  return $regions
}

proc bands_of {flops chains row_pitch gap grouped} {
  set flops [lsort -integer -index 2 $flops]
  set per_chain [expr {double([llength $flops]) / $chains}]
  set bands {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set band [lrange $flops [expr {round($chain * $per_chain)}] [expr {round(($chain + 1) * $per_chain) - 1}]]
    set walk {}
    foreach region [regions_of $band $gap] {
      lappend walk {*}[expr {$grouped ? [walk_groups $region $row_pitch] : [walk_rows $region $row_pitch]}]
    }
    lappend bands $walk
  }
  return $bands
}

# A synchroniser's first stage (vmu_sync's sync_meta) may feed its second stage and scan inputs only, never a lockup
# latch (r19: scan_lockup_7_14 on the register port's acknowledge), so no run of one clock tree and no chain may end on
# one. Such a flop trades places with the last flop before it that is not one.
proc end_off_sync {walk} {
  for {set last [expr {[llength $walk] - 1}]} {$last > 0 && [string match *sync_meta* [[lindex $walk $last] getName]]} {incr last -1} {}
  if {$last < [llength $walk] - 1} {
    set end [lindex $walk end]
    lset walk end [lindex $walk $last]
    lset walk $last $end
  }
  return $walk
}

set region_gap [expr {[info exists ::env(SCAN_REGION_GAP)] && $::env(SCAN_REGION_GAP) ne "" ? \
  round($::env(SCAN_REGION_GAP) * $dbu) : 0}]
set grouped [expr {[info exists ::env(SCAN_CLOCK_GROUPS)] && $::env(SCAN_CLOCK_GROUPS) ne "" && $::env(SCAN_CLOCK_GROUPS)}]

set by_domain {}
foreach flop $flops {
  set name [[lindex $flop 0] getName]
  dict lappend by_domain [expr {[dict exists $domain $name] ? [dict get $domain $name] : "none"}] $flop
}
# The clk domain goes last, so that every chain leaves on clk, the clock of the scan ports.
set walks [lrepeat $chains {}]
set order [lsort [dict keys $by_domain]]
if {"clk" in $order} {
  set order [concat [lsearch -all -inline -not -exact $order clk] clk]
}
foreach name $order {
  set chain 0
  foreach band [bands_of [dict get $by_domain $name] $chains [expr {2 * $dbu}] $region_gap $grouped] {
    lset walks $chain [concat [lindex $walks $chain] [end_off_sync $band]]
    incr chain
  }
}

proc place_beside {inst anchor} {
  $inst setLocation {*}[$anchor getLocation]
  $inst setPlacementStatus PLACED
}

proc place_at_pin {inst block port} {
  set box [[$block findBTerm $port] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc new_net {block name} {
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "scan_stitch: net $name exists"
  }
  return $net
}

# The net that leaves a port, on a new net, so that the tie cell that the RTL put there is left alone. The new net
# takes the port's name and the old one gives it up, because write_verilog leaves a port unconnected whose net is
# named otherwise.
proc port_net {block port} {
  set bterm [$block findBTerm $port]
  set old [$bterm getNet]
  $bterm disconnect
  if {$old ne "NULL"} {
    $old rename scan_rtl_$port
  }
  set net [new_net $block $port]
  $bterm connect $net
  return $net
}

# stitching
set lockups 0
set top_level [expr {[llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] vmu_bank]] > 0}]
set banks {}
if {$top_level} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "vmu_bank"} {
      lappend banks [list $inst [lindex [$inst getLocation] 0]]
    }
  }
  set banks [lmap bank [lsort -integer -index 1 $banks] {lindex $bank 0}]
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set walk [lindex $walks $chain]

  # input buffer
  set input [odb::dbInst_create $block $buffer_master scan_in_buf_$chain]
  place_at_pin $input $block "scan_in\[$chain\]"
  [$input findITerm A] connect [port_net $block "scan_in\[$chain\]"]
  set previous [new_net $block scan_chain_${chain}_in]
  [$input findITerm Y] connect $previous

  # banks, west to east
  foreach bank $banks {
    set pin [$bank findITerm "scan_in\[$chain\]"]
    $pin disconnect
    $pin connect $previous
    set previous [new_net $block scan_chain_${chain}_[$bank getName]]
    set pin [$bank findITerm "scan_out\[$chain\]"]
    $pin disconnect
    $pin connect $previous
  }

  # own flops
  set count 0
  set last_domain ""
  foreach flop $walk {
    set name [$flop getName]
    set flop_domain [expr {[dict exists $domain $name] ? [dict get $domain $name] : "none"}]
    if {$last_domain ne "" && $flop_domain ne $last_domain && $count > 0} {
      # Placed at the next flop, so that the long hop between the domains' bands is on the latch's D side, which has
      # half a cycle before the latch opens.
      set lockup [odb::dbInst_create $block $lockup_master scan_lockup_${chain}_$lockups]
      place_beside $lockup $flop
      [$lockup findITerm CLK] connect [[$before findITerm CLK] getNet]
      [$lockup findITerm D] connect $previous
      set previous [new_net $block scan_chain_${chain}_lockup_$lockups]
      [$lockup findITerm Q] connect $previous
      incr lockups
    }
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [new_net $block scan_chain_${chain}_$count]
      [$flop findITerm QN] connect $previous
    }
    set last_domain $flop_domain
    set before $flop
    incr count
  }

  # lockup latch and output buffer
  # The latch opens half a cycle after the last flop launches, so it goes next to the pin and the long wire is on its D side.
  set lockup [odb::dbInst_create $block $lockup_master scan_lockup_${chain}_out]
  place_at_pin $lockup $block "scan_out\[$chain\]"
  [$lockup findITerm CLK] connect [[$before findITerm CLK] getNet]
  [$lockup findITerm D] connect $previous
  set previous [new_net $block scan_chain_${chain}_out]
  [$lockup findITerm Q] connect $previous
  incr lockups
  set output [odb::dbInst_create $block $buffer_master scan_out_buf_$chain]
  place_at_pin $output $block "scan_out\[$chain\]"
  [$output findITerm A] connect $previous
  [$output findITerm Y] connect [port_net $block "scan_out\[$chain\]"]
  puts "scan_stitch: chain $chain has $count flops"
}
puts "scan_stitch: $chains chains, [llength $flops] flops, $lockups lockup latches"

# Cells that the RTL's ties and the port buffers on the scan ports leave without a use: a tie or buffer whose output
# reaches nothing, or whose input nothing drives, until none is left, and then the empty nets
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} continue
    set dead 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
          set dead 1
        }
      } elseif {[$iterm isInputSignal]} {
        set driven [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
        if {$net ne "NULL"} {
          foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driven 1 }
          }
        }
        if {!$driven} { set dead 1 }
      }
    }
    if {$dead} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
}
foreach net [$block getNets] {
  if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Supplies of the new cells, and of the buffers that timing-driven placement added
global_connect
