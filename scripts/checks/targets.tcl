# Physical targets of both levels that signoff does not measure
# Run from the project root: openroad -exit -no_splash scripts/checks/targets.tcl (scripts/checks/targets.sh also
# runs the clock sessions first). Every setting below can be given as an environment variable of the same name.
package require json

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# databases and reports
set bank_results [setting BANK_RESULTS build/flow-bank/results/asap7/vmu_bank/base]
set top_results [setting TOP_RESULTS build/flow-top/results/asap7/vmu/base]
set latency_dir [setting LATENCY_DIR build/checks]
set bank_report [setting BANK_REPORT build/signoff/vmu_bank/report.json]
set top_report [setting TOP_REPORT build/signoff/vmu/report.json]
set bank_views [setting BANK_VIEWS $bank_results]
set bank_final [setting BANK_FINAL $bank_results/6_final.odb]
set top_final [setting TOP_FINAL $top_results/6_final.odb]
set corners [setting CORNERS "slow fast"]

# stages that the bars belong to
set slvt_stage [setting SLVT_STAGE 6_final]
set cells_stage [setting CELLS_STAGE 3_place]
set scan_stage [setting SCAN_STAGE 3_3_place_gp]

# bars
set utilization_target [setting UTILIZATION_TARGET 56.0]
set utilization_band [setting UTILIZATION_BAND 2.0]
# the bank's MACRO_ROWS_HALO, inside which no row is made
set halo_um [setting HALO_UM 2.5]
set channel_um [setting CHANNEL_UM 10.0]
set slvt_pct [setting SLVT_PCT 32.0]
set scan_chains [setting SCAN_CHAINS 8]
set scan_balance_pct [setting SCAN_BALANCE_PCT 2.0]
# placed plan of both levels (Specification, "Cell counts"), within 10%, and the requirement's estimate beside it
set cells_target [setting CELLS_TARGET 194000]
set cells_band_pct [setting CELLS_BAND_PCT 10.0]
set cells_estimate [setting CELLS_ESTIMATE 112000]
set clock_levels_ps [setting CLOCK_LEVELS_PS 47.0]
set ir_pct [setting IR_PCT 2.4]

# Test edits, sourced on a level's database after it is read; nothing is written back
set bank_edit [setting BANK_EDIT ""]
set top_edit [setting TOP_EDIT ""]

set failures 0

proc target {name value bar ok} {
  global failures
  if {!$ok} {
    incr failures
  }
  puts "TARGET $name $value $bar [expr {$ok ? "PASS" : "FAIL"}]"
}

proc detail {text} {
  puts "  $text"
}

# The latest stage of a level whose database is not older than the stage before it, so that a database left from an
# earlier run is not taken for the current one.
set stage_order {2_floorplan 3_3_place_gp 3_place 4_1_cts 5_1_grt 5_2_route 5_3_fillcell 6_final}

proc latest_stage {results} {
  global stage_order
  set found ""
  set time 0
  foreach stage $stage_order {
    set path $results/$stage.odb
    if {[file exists $path] && [file mtime $path] >= $time} {
      set found $stage
      set time [file mtime $path]
    }
  }
  return $found
}

proc reached {stage wanted} {
  global stage_order
  expr {$stage ne "" && [lsearch -exact $stage_order $stage] >= [lsearch -exact $stage_order $wanted]}
}

proc read_block {path edit} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  if {$edit ne ""} {
    source $edit
  }
  return $block
}

# Cells that count: instances in rows with a signal pin. Taps, fill and decap have none; macros and banks are apart.
proc is_counted {master} {
  if {[$master isBlock]} {
    return 0
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 1
    }
  }
  return 0
}

proc census {block} {
  set counted 0
  set slvt 0
  set area 0.0
  set other 0
  set blocks 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      incr blocks
    } elseif {[is_counted $master]} {
      incr counted
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
      if {[string match *_SL [$master getName]]} {
        incr slvt
      }
    } else {
      incr other
    }
  }
  return [dict create cells $counted slvt $slvt area $area physical $other blocks $blocks]
}

set bank_stage [latest_stage $bank_results]
set top_stage [latest_stage $top_results]
foreach {level results stage} [list vmu_bank $bank_results $bank_stage vmu $top_results $top_stage] {
  puts "$level [expr {$stage eq "" ? "no database in $results" : "$results/$stage.odb"}]"
}

# starting utilization
# Standard-cell area over the core less every macro grown by its halo on each side, clipped to the core, with
# overlapping halos counted once. Cells are those with a signal pin, so well taps are left out of the numerator.
set floorplan $bank_results/2_floorplan.odb
if {![file exists $floorplan]} {
  detail "utilization: $floorplan is missing"
  target utilization_vmu_bank none "${utilization_target}+-$utilization_band" 0
} else {
  set block [read_block $floorplan $bank_edit]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set halo [expr {round($halo_um * $dbu)}]
  set xs [list [$core xMin] [$core xMax]]
  set ys [list [$core yMin] [$core yMax]]
  set keepouts {}
  set macro_area 0.0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + double([$box getDX]) * [$box getDY]}]
    set grown [list [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
      [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]]
    lappend keepouts $grown
    lappend xs [lindex $grown 0] [lindex $grown 2]
    lappend ys [lindex $grown 1] [lindex $grown 3]
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set kept_out 0.0
  for {set i 1} {$i < [llength $xs]} {incr i} {
    for {set j 1} {$j < [llength $ys]} {incr j} {
      set x [lindex $xs [expr {$i - 1}]]
      set y [lindex $ys [expr {$j - 1}]]
      foreach box $keepouts {
        if {$x >= [lindex $box 0] && $x < [lindex $box 2] && $y >= [lindex $box 1] && $y < [lindex $box 3]} {
          set kept_out [expr {$kept_out + double([lindex $xs $i] - $x) * ([lindex $ys $j] - $y)}]
          break
        }
      }
    }
  }
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
  }
  set cells [census $block]
  set square [expr {double($dbu) * $dbu}]
  # The bank was sized by cells and macros over the core, so that is the figure judged. The share of the free area
  # is printed beside it.
  set utilization [expr {100.0 * ([dict get $cells area] + $macro_area) / $core_area}]
  detail [format "utilization: %d cells of %.0f um2 and macros of %.0f um2 over the core of %.0f um2; cells over the\
 core less %d macros with %s um halos (%.0f um2) %.1f%%, rows %.0f um2" [dict get $cells cells] \
    [expr {[dict get $cells area] / $square}] [expr {$macro_area / $square}] [expr {$core_area / $square}] \
    [llength $keepouts] $halo_um [expr {($core_area - $kept_out) / $square}] \
    [expr {100.0 * [dict get $cells area] / ($core_area - $kept_out)}] [expr {$row_area / $square}]]
  if {[dict get $cells cells] == 0 || $core_area - $kept_out <= 0} {
    target utilization_vmu_bank none "${utilization_target}+-$utilization_band" 0
  } else {
    target utilization_vmu_bank [format %.1f $utilization] "${utilization_target}+-$utilization_band" \
      [expr {abs($utilization - $utilization_target) <= $utilization_band}]
  }
}

# Both levels at their latest stage, for the targets below
set bank_block ""
set top_block ""
if {$bank_stage ne ""} {
  set bank_block [read_block $bank_results/$bank_stage.odb $bank_edit]
}
if {$top_stage ne ""} {
  set top_block [read_block $top_results/$top_stage.odb $top_edit]
}

# channels between neighbouring banks
# Each bank's nearest bank to the east among those beside it, and likewise to the north.
set banks {}
if {$top_block ne ""} {
  foreach inst [$top_block getInsts] {
    if {[[$inst getMaster] getName] eq "vmu_bank" && [$inst isPlaced]} {
      lappend banks $inst
    }
  }
}
if {[llength $banks] < 2} {
  detail "channels: [llength $banks] placed banks in the top's $top_stage database"
  target channel_vmu none <=$channel_um 0
} else {
  set dbu [$top_block getDbUnitsPerMicron]
  set gaps {}
  foreach one $banks {
    set a [$one getBBox]
    set east ""
    set north ""
    foreach other $banks {
      if {$other eq $one} continue
      set b [$other getBBox]
      if {[$b yMin] < [$a yMax] && [$a yMin] < [$b yMax] && [$b xMin] >= [$a xMax]} {
        set gap [expr {[$b xMin] - [$a xMax]}]
        if {$east eq "" || $gap < [lindex $east 0]} {
          set east [list $gap [$other getName]]
        }
      }
      if {[$b xMin] < [$a xMax] && [$a xMin] < [$b xMax] && [$b yMin] >= [$a yMax]} {
        set gap [expr {[$b yMin] - [$a yMax]}]
        if {$north eq "" || $gap < [lindex $north 0]} {
          set north [list $gap [$other getName]]
        }
      }
    }
    foreach neighbour [list $east $north] {
      if {$neighbour ne ""} {
        lappend gaps [list [expr {double([lindex $neighbour 0]) / $dbu}] "[$one getName]-[lindex $neighbour 1]"]
      }
    }
  }
  foreach gap [lsort -real -index 0 $gaps] {
    detail [format "channel %s %.3f um" [lindex $gap 1] [lindex $gap 0]]
  }
  set widest [lindex [lsort -real -index 0 $gaps] end 0]
  if {![llength $gaps]} {
    target channel_vmu none <=$channel_um 0
  } else {
    target channel_vmu [format %.3f $widest] <=$channel_um [expr {$widest <= $channel_um}]
  }
}

# SLVT share and cell count
# The share belongs to the final layout, and the count to placement.
set bank_cells [expr {$bank_block ne "" ? [census $bank_block] : ""}]
set top_cells [expr {$top_block ne "" ? [census $top_block] : ""}]
set copies [llength $banks]
set all_cells 0
set all_slvt 0
foreach level {vmu_bank vmu} {
  set cells [expr {$level eq "vmu" ? $top_cells : $bank_cells}]
  set stage [expr {$level eq "vmu" ? $top_stage : $bank_stage}]
  if {$cells eq "" || [dict get $cells cells] == 0} {
    detail "slvt $level: no cells at stage '$stage'"
    target slvt_$level none <=$slvt_pct 0
    set all_cells ""
    continue
  }
  set share [expr {100.0 * [dict get $cells slvt] / [dict get $cells cells]}]
  set final [reached $stage $slvt_stage]
  detail [format "slvt %s: %d of %d cells at %s%s" $level [dict get $cells slvt] [dict get $cells cells] $stage \
    [expr {$final ? "" : ", $slvt_stage not reached"}]]
  target slvt_$level [format %.1f $share] <=$slvt_pct [expr {$final && $share <= $slvt_pct}]
  if {$all_cells ne ""} {
    set times [expr {$level eq "vmu" ? 1 : $copies}]
    incr all_cells [expr {$times * [dict get $cells cells]}]
    incr all_slvt [expr {$times * [dict get $cells slvt]}]
  }
}
if {$all_cells eq "" || $all_cells == 0 || $copies == 0} {
  detail "slvt whole: a level has no cells or the top has no banks"
  target slvt_whole none <=$slvt_pct 0
} else {
  set share [expr {100.0 * $all_slvt / $all_cells}]
  set final [expr {[reached $bank_stage $slvt_stage] && [reached $top_stage $slvt_stage]}]
  detail [format "slvt whole: %d of %d cells, %d banks%s" $all_slvt $all_cells $copies \
    [expr {$final ? "" : ", $slvt_stage not reached"}]]
  target slvt_whole [format %.1f $share] <=$slvt_pct [expr {$final && $share <= $slvt_pct}]
}

set low [expr {round($cells_target * (1 - $cells_band_pct / 100.0))}]
set high [expr {round($cells_target * (1 + $cells_band_pct / 100.0))}]
detail "cells: plan $cells_target within $cells_band_pct%, the requirement's estimate about $cells_estimate"
if {$all_cells eq "" || $all_cells == 0 || $copies == 0} {
  target cells_all_levels none $low..$high 0
} else {
  set placed [expr {[reached $bank_stage $cells_stage] && [reached $top_stage $cells_stage]}]
  detail [format "cells: %d banks x %d (%s) + %d (%s); not counted: bank %d and top %d taps, fill and decap, %d macros and banks at the top" \
    $copies [dict get $bank_cells cells] $bank_stage [dict get $top_cells cells] $top_stage \
    [dict get $bank_cells physical] [dict get $top_cells physical] [dict get $top_cells blocks]]
  if {!$placed} {
    detail "cells: $cells_stage not reached at both levels"
  }
  target cells_all_levels $all_cells $low..$high [expr {$placed && $all_cells >= $low && $all_cells <= $high}]
}

# scan chains
# Each chain is traced from scan_in through buffers and inverters to the next scan input (SI of a scan flop, D of a
# lockup latch or a bank's scan_in), and on to scan_out. A flop's output also feeds its logic, so the search is breadth
# first, and two scan inputs on one output fail the chain.
proc is_repeater {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    switch [$mterm getIoType] {
      INPUT {incr inputs}
      OUTPUT {incr outputs}
    }
  }
  expr {![$master isBlock] && $inputs == 1 && $outputs == 1}
}

proc output_net {inst} {
  foreach name {Q QN} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The root of the clock tree at a pin: the port, or the first cell that is not a buffer, inverter or clock gate
proc tree_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 100} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return "port [[lindex [$net getBTerms] 0] getName]"
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return "undriven [$net getName]"
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_repeater $master]} {
      set net ""
      foreach candidate [$inst getITerms] {
        if {[$candidate isInputSignal]} {
          set net [$candidate getNet]
        }
      }
    } else {
      return "cell [$inst getName]"
    }
  }
  return "unknown"
}

proc next_stage {net finish} {
  set frontier [list $net]
  set seen {}
  for {set depth 0} {$depth < 64 && [llength $frontier]} {incr depth} {
    set found {}
    set next {}
    foreach net $frontier {
      if {[dict exists $seen $net]} continue
      dict set seen $net 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $finish} {
          lappend found [list port $bterm]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set name [$master getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDF* $name] && $pin eq "SI"} {
          lappend found [list flop $inst]
        } elseif {[regexp {^D[HL]L} $name] && $pin eq "D"} {
          lappend found [list latch $inst]
        } elseif {$name eq "vmu_bank" && [string match scan_in* $pin]} {
          lappend found [list bank $iterm]
        } elseif {[is_repeater $master]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        }
      }
    }
    if {[llength $found]} {
      return $found
    }
    set frontier $next
  }
  return {}
}

# {chains {{index flops lockups missing fault} ...} scan_flops n chained n}
proc trace_chains {block} {
  set result {}
  set on_chain {}
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }
  set starts {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[\d+\]$} [$bterm getName]]} {
      lappend starts [$bterm getName]
    }
  }
  set starts [lsort -dictionary $starts]
  foreach start $starts {
    regexp {\[(\d+)\]} $start -> index
    set finish "scan_out\[$index\]"
    set net [[$block findBTerm $start] getNet]
    set flops 0
    set lockups 0
    set missing {}
    set fault ""
    # the last sequential element: kind, name and clock tree
    set last [list port $start ""]
    for {set step 0} {$step < 200000} {incr step} {
      if {$net eq "NULL"} {
        set fault "chain broken after [lindex $last 1]"
        break
      }
      set found [next_stage $net $finish]
      if {[llength $found] != 1} {
        set fault "[llength $found] scan inputs after [lindex $last 1]"
        break
      }
      lassign [lindex $found 0] kind object
      if {$kind eq "port"} {
        # A chain leaves the level through a lockup latch. At the top the last bank's own latch serves.
        if {[lindex $last 0] eq "flop"} {
          lappend missing "[lindex $last 1] to $finish"
        }
        break
      }
      if {$kind eq "bank"} {
        set inst [$object getInst]
        if {[lindex $last 0] eq "flop"} {
          lappend missing "[lindex $last 1] to [$inst getName]"
        }
        set pin [[$object getMTerm] getName]
        regexp {\[(\d+)\]} $pin -> bank_chain
        if {$bank_chain != $index} {
          set fault "chain $index enters [$inst getName] on $pin"
          break
        }
        set last [list bank [$inst getName] ""]
        set net [[$inst findITerm "scan_out\[$bank_chain\]"] getNet]
        continue
      }
      set inst $object
      if {[dict exists $on_chain [$inst getName]]} {
        set fault "[$inst getName] is reached twice"
        break
      }
      dict set on_chain [$inst getName] $index
      set tree [tree_of [$inst findITerm CLK]]
      if {$kind eq "latch"} {
        incr lockups
        if {![string match DLLx1_* [[$inst getMaster] getName]]} {
          lappend missing "[$inst getName] is a [[$inst getMaster] getName]"
        }
        # The latch takes the clock of the flop before it.
        if {[lindex $last 0] eq "flop" && [lindex $last 2] ne $tree} {
          lappend missing "[$inst getName] on $tree after a flop on [lindex $last 2]"
        }
      } else {
        incr flops
        if {[lindex $last 0] eq "flop" && [lindex $last 2] ne $tree} {
          lappend missing "[lindex $last 1] on [lindex $last 2] to [$inst getName] on $tree"
        }
      }
      set last [list $kind [$inst getName] $tree]
      set net [output_net $inst]
    }
    lappend result [list $index $flops $lockups $missing $fault]
  }
  return [dict create chains $result scan_flops $scan_flops chained [dict size $on_chain]]
}

foreach level {vmu_bank vmu} {
  set block [expr {$level eq "vmu" ? $top_block : $bank_block}]
  set stage [expr {$level eq "vmu" ? $top_stage : $bank_stage}]
  if {$block eq "" || ![reached $stage $scan_stage]} {
    detail "scan $level: chains are stitched at global placement, and the database is at '$stage'"
    target scan_chains_$level none =$scan_chains 0
    target scan_balance_$level none <=$scan_balance_pct 0
    target scan_lockups_$level none =0 0
    continue
  }
  set traced [trace_chains $block]
  set complete 0
  set lengths {}
  set missing {}
  set lockups 0
  foreach chain [dict get $traced chains] {
    lassign $chain index flops latches gaps fault
    if {$fault eq ""} {
      incr complete
    } else {
      detail "scan $level chain $index: $fault"
    }
    lappend lengths $flops
    incr lockups $latches
    lappend missing {*}$gaps
  }
  set unchained [expr {[dict get $traced scan_flops] - [dict get $traced chained] + $lockups}]
  detail "scan $level at $stage: [llength $lengths] chains of $lengths flops, $lockups lockup latches,\
 $unchained of [dict get $traced scan_flops] scan flops on no chain"
  target scan_chains_$level $complete =$scan_chains \
    [expr {$complete == $scan_chains && [llength $lengths] == $scan_chains && $unchained == 0}]
  if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] > 0} {
    set longest [tcl::mathfunc::max {*}$lengths]
    set spread [expr {100.0 * ($longest - [tcl::mathfunc::min {*}$lengths]) / $longest}]
    target scan_balance_$level [format %.2f $spread] <=$scan_balance_pct [expr {$spread <= $scan_balance_pct}]
  } else {
    target scan_balance_$level none <=$scan_balance_pct 0
  }
  foreach gap [lrange $missing 0 9] {
    detail "scan $level needs a lockup: $gap"
  }
  target scan_lockups_$level [llength $missing] =0 [expr {[llength $missing] == 0 && $complete == [llength $lengths]}]
}

# clock latency within and across levels
# Each level is timed in its own session (latency.tcl, func mode, propagated clocks, one corner). The bank's port
# registers as the top sees them are the top's arrival at the bank's clock pin plus the bank's own latency to them,
# and they are held to the mean of the top registers that drive or take the bank's pins. The bar is 5% of the 938 ps
# period, the distance that a port register may stand from the mean of its own level, so that the budgets at the bank
# edge hold across the boundary as they do inside each level. The top is timed and its tree balanced through the
# view's clock tree paths, so these must match report_clock_latency in the bank's own session, which is what
# write_timing_model puts into a view.
proc read_latency {path} {
  if {![file exists $path]} {
    return ""
  }
  set stream [open $path]
  set lines [split [string trim [read $stream]] \n]
  close $stream
  if {[lindex $lines end] ne "end" && ![string match "stage * notree" [lindex $lines 1]]} {
    return ""
  }
  set found {}
  foreach line $lines {
    switch -glob -- $line {
      "stage *" {dict set found stage [lrange $line 1 end]}
      "parasitics *" {dict set found parasitics [lindex $line 1]}
      "ports *" {dict set found ports [lindex $line 1] [lrange $line 2 end]}
      "sinks *" {dict set found sinks [lindex $line 1] [lrange $line 2 end]}
      "tree *" {dict set found tree [lindex $line 1] [lrange $line 2 end]}
      "bank_pin *" {dict set found pin [lindex $line 1] [lindex $line 2]}
      "facing_* *" {dict set found facing [string range [lindex $line 0] 7 end] [lindex $line 1] [lrange $line 2 end]}
      "unclocked *" {dict lappend found unclocked [lrange $line 1 end]}
    }
  }
  return $found
}

# min and max clock tree path of the bank view's clock pin, rising, in ps
proc view_insertion {path} {
  if {![file exists $path]} {
    return ""
  }
  set stream [open $path]
  set text [read $stream]
  close $stream
  if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
    return ""
  }
  set found {}
  foreach side {min max} {
    set pattern [format {%s_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE+]+)"\)} $side]
    if {![regexp -- $pattern $text -> value]} {
      return ""
    }
    dict set found $side $value
  }
  return $found
}

foreach corner $corners {
  set bank [read_latency $latency_dir/latency_vmu_bank_$corner.txt]
  set top [read_latency $latency_dir/latency_vmu_$corner.txt]
  set view [view_insertion $bank_views/vmu_bank_$corner.lib]
  set ready 1
  foreach {level found} [list vmu_bank $bank vmu $top] {
    if {$found eq ""} {
      detail "latency $level $corner: $latency_dir/latency_${level}_$corner.txt is missing or cut short"
      set ready 0
    } elseif {[llength [dict get $found stage]] > 1 || ![reached [lindex [dict get $found stage] 0] 4_1_cts]} {
      detail "latency $level $corner: no clock tree at stage [lindex [dict get $found stage] 0]"
      set ready 0
    } elseif {[dict exists $found unclocked]} {
      detail "latency $level $corner: [llength [dict get $found unclocked]] port registers unclocked"
      set ready 0
    } else {
      dict for {clock figures} [dict get $found ports] {
        detail "latency $level $corner [dict get $found stage] ([dict get $found parasitics]): port registers on $clock\
 [lindex $figures 0], min [lindex $figures 1], max [lindex $figures 2], mean [lindex $figures 3] ps"
      }
    }
  }
  if {$view eq ""} {
    detail "latency $corner: no clock tree paths in $bank_views/vmu_bank_$corner.lib"
  }
  if {!$ready || $view eq "" || ![dict exists $bank ports clk] || ![dict exists $top pin]} {
    target clock_levels_$corner none <=$clock_levels_ps 0
  } else {
    set bank_mean [lindex [dict get $bank ports clk] 3]
    set worst 0.0
    set complete [expr {[dict size [dict get $top pin]] > 0}]
    dict for {name arrival} [dict get $top pin] {
      if {![dict exists $top facing $name clk]} {
        detail "latency $corner $name: no top register on its pins"
        set complete 0
        continue
      }
      set facing [dict get $top facing $name clk]
      set seen [expr {$arrival + $bank_mean}]
      set difference [expr {$seen - [lindex $facing 3]}]
      detail [format "latency %s %s: clock pin %.1f, bank port registers %.1f as the top sees them, %d top registers\
 on its pins min %.1f max %.1f mean %.1f, difference %.1f ps" $corner $name $arrival $seen {*}$facing $difference]
      set worst [expr {max($worst, abs($difference))}]
    }
    target clock_levels_$corner [format %.1f $worst] <=$clock_levels_ps [expr {$complete && $worst <= $clock_levels_ps}]
  }

  if {$bank eq "" || ![dict exists $bank tree clk] || ![dict exists $bank sinks clk] || $view eq ""} {
    target bank_view_$corner none <=$clock_levels_ps 0
    continue
  }

  lassign [dict get $bank tree clk] earliest latest
  set off [expr {max(abs([dict get $view min] - $earliest), abs([dict get $view max] - $latest))}]
  set sinks [dict get $bank sinks clk]
  detail [format "latency %s view: %.1f to %.1f ps, the bank's tree at %s %.1f to %.1f ps (%d sinks, earliest %s,\
 latest %s)" $corner [dict get $view min] [dict get $view max] [dict get $bank stage] $earliest $latest \
    [lindex $sinks 0] [lindex $sinks 4] [lindex $sinks 5]]
  target bank_view_$corner [format %.1f $off] <=$clock_levels_ps [expr {$off <= $clock_levels_ps}]
}

# IR drop of the two levels
# A bank's grid hangs from the top's straps, so the drops add. Each level's share comes from its own signoff run,
# which must have judged the final database that is there now.
set total 0.0
set complete 1
foreach {level report final} [list vmu_bank $bank_report $bank_final vmu $top_report $top_final] {
  if {![file exists $report]} {
    detail "ir $level: $report is missing"
    set complete 0
    continue
  }
  set stream [open $report]
  if {[catch {set run [json::json2dict [read $stream]]} why]} {
    close $stream
    detail "ir $level: $report is not read ($why)"
    set complete 0
    continue
  }
  close $stream
  if {![dict exists $run figures ir_drop_pct] || ![string is double -strict [dict get $run figures ir_drop_pct]]} {
    set status [expr {[dict exists $run checks ir status] ? [dict get $run checks ir status] : "not run"}]
    detail "ir $level: $report has no ir_drop_pct (check ir: $status)"
    set complete 0
    continue
  }
  set share [dict get $run figures ir_drop_pct]
  set odb ""
  set inputs [expr {[dict exists $run inputs] ? [dict get $run inputs] : {}}]
  foreach input [dict keys $inputs] {
    if {[file normalize $input] eq [file normalize $final]} {
      set odb $input
    }
  }
  set current ""
  if {$odb ne "" && [file exists $final]} {
    set current [lindex [exec sha256sum $final] 0]
  }
  if {$current eq "" || $current ne [dict get $inputs $odb]} {
    detail "ir $level: $report ($share%) was not made on $final as it is now"
    set complete 0
    continue
  }
  detail "ir $level: $share% from $report"
  set total [expr {$total + $share}]
}
if {$complete} {
  target ir_drop_levels [format %.3f $total] <=$ir_pct [expr {$total <= $ir_pct}]
} else {
  target ir_drop_levels none <=$ir_pct 0
}

if {$failures} {
  puts "TARGETS FAIL"
  exit 1
}
puts "TARGETS PASS"
