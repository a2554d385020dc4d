# Holds a placed database and the flow settings to the floorplan and scan targets
# Run in a level's flow settings: make -f flow/Makefile.inc bank-run RUN_SCRIPT=$PWD/scripts/flow/check_floorplan.tcl
# CHECK_STAGE=3_3_place_gp (top-run for the top). CHECK_EDIT names a script that changes the database first, to show
# that a check fails.
read_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb
set level $::env(DESIGN_NAME)
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set passed 0
set failed 0

proc verdict {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "pass  $name: $detail"
  } else {
    incr failed
    puts "FAIL  $name: $detail"
  }
}

proc um {value} {
  return [format %.2f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

set macros {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master isCore] && ![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}

# utilization
# Cells other than taps, and the macros, over the core area.
if {$level eq "vmu_bank"} {
  set macro_area 0.0
  foreach inst $macros {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + double([$box getDX]) * [$box getDY]}]
  }
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set target $::env(UTILIZATION_TARGET)
  verdict utilization [expr {abs($utilization - $target) <= 2.0}] [format "%.1f%% (target %s%% within 2 points)" $utilization $target]
}

# macros
# Every macro is R0: the SRAMs keep their pins on the west edge and their M4 rails across, and the banks are copies.
set grid [[$block getTech] getManufacturingGrid]
foreach inst $macros {
  set box [$inst getBBox]
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  verdict "macro [$inst getName]" [expr {[$inst getOrient] eq "R0" && $inside && $on_grid && [$inst isFixed]}] \
    "[[$inst getMaster] getName] [$inst getOrient] at [um [$box xMin]] [um [$box yMin]], [expr {$inside ? "inside" : "outside"}] the core,\
 [expr {$on_grid ? "on" : "off"}] the manufacturing grid, [$inst getPlacementStatus]"
}
foreach one $macros {
  foreach other $macros {
    if {[string compare [$one getName] [$other getName]] >= 0} continue
    set a [$one getBBox]
    set b [$other getBBox]
    set apart [expr {[$a xMax] <= [$b xMin] || [$b xMax] <= [$a xMin] || [$a yMax] <= [$b yMin] || [$b yMax] <= [$a yMin]}]
    if {!$apart} {
      verdict overlap 0 "[$one getName] overlaps [$other getName]"
    }
  }
}

# keep-outs
# No row may come within 2 um of an SRAM, so no cell can sit in its halo.
set halo [expr {round(2.0 * $dbu) - 1}]
foreach inst $macros {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set close {}
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMax] > [$box xMin] - $halo && [$rbox xMin] < [$box xMax] + $halo && [$rbox yMax] > [$box yMin] - $halo && [$rbox yMin] < [$box yMax] + $halo} {
      lappend close [$row getName]
    }
  }
  verdict "halo [$inst getName]" [expr {[llength $close] == 0}] "[llength $close] rows within 2 um"
}

# placement of the macros in the plan
set core_right [$core xMax]
if {$level eq "vmu_bank"} {
  foreach inst $macros {
    set gap [um [expr {$core_right - [[$inst getBBox] xMax]}]]
    verdict "east side [$inst getName]" [expr {$gap < 1.0}] "$gap um from the core's east edge"
  }
} else {
  set banks {}
  foreach inst $macros {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {$master eq "vmu_bank"} {
      lappend banks [list [$box xMin] [$box xMax] [$box yMin]]
    } elseif {$master eq "fakeram7_64x256"} {
      set column [um [expr {[$die xMax] - [$box xMin]}]]
      verdict "TLB in the east column" [expr {$column <= $::env(EAST_COLUMN)}] "$column um from the east edge"
    }
  }
  # The outline is a 2:1 rectangle, within one step of the banks' 2.16 um grid (specification, Floorplan).
  set die_width [expr {double([$die dx]) / $dbu}]
  set die_height [expr {double([$die dy]) / $dbu}]
  set off [expr {abs($die_width - 2 * $die_height)}]
  verdict outline [expr {$off <= 2.16 + 1e-6}] \
    [format "%.3f x %.3f um, %.3f:1, width %.3f um from twice the height (at most 2.16)" $die_width $die_height \
      [expr {$die_width / $die_height}] $off]
  set banks [lsort -integer -index 0 $banks]
  set channels {}
  for {set bank 1} {$bank < [llength $banks]} {incr bank} {
    lappend channels [um [expr {[lindex $banks $bank 0] - [lindex $banks [expr {$bank - 1}] 1]}]]
  }
  set rows [lsort -unique [lmap bank $banks {lindex $bank 2}]]
  verdict "banks in a row" [expr {[llength $banks] == 4 && [llength $rows] == 1}] "[llength $banks] banks on [llength $rows] rows"
  verdict channels [expr {[llength $channels] == 3 && [tcl::mathfunc::max {*}$channels 0] <= 10.0}] "$channels um (at most 10)"
}

# pins
if {$level eq "vmu_bank"} {
  set sides {req_* bottom ld_* bottom miss_* top fill_* top wr_* top prot_* top clk top rst_n top bist_* left scan_in* left
             test_mode left scan_en left scan_out* right}
} else {
  set sides {axi_* top clk top rst_n top lane* bottom cmd_* bottom mmu_* right reg_* right tck left tms left tdi left tdo left
             trst_n left test_mode left scan_* left}
}
set wrong {}
set count 0
set signals 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signals
  foreach {pattern side} $sides {
    if {![string match $pattern $name]} continue
    incr count
    set box [$bterm getBBox]
    set at [expr {[$box yMax] >= [$die yMax] ? "top" : [$box yMin] <= [$die yMin] ? "bottom" : [$box xMin] <= [$die xMin] ? "left" : [$box xMax] >= [$die xMax] ? "right" : "inside"}]
    if {$at ne $side} {
      lappend wrong "$name on $at"
    }
    break
  }
}
verdict "pin sides" [expr {[llength $wrong] == 0 && $count == $signals}] \
  "$count of $signals pins by prefix, [llength $wrong] on the wrong side [lrange $wrong 0 4]"

# routing layers
set top_layer $::env(MAX_ROUTING_LAYER)
# The bank routes signals up to M5 and leaves M6 to its supply straps and to the top (specification, Floorplan).
set wanted [expr {$level eq "vmu_bank" ? "M5" : "M7"}]
set above {}
set top_level [[[$block getTech] findLayer $top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level && [$bterm getSigType] ni {POWER GROUND}} {
        lappend above [$bterm getName]
      }
    }
  }
}
verdict "routing layers" [expr {$top_layer eq $wanted && [llength $above] == 0}] "MAX_ROUTING_LAYER $top_layer (wanted $wanted), [llength $above] signal pins above it"
if {$level eq "vmu_bank"} {
  set supply_layers {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend supply_layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  set supply_layers [lsort -unique $supply_layers]
  verdict "supply pins" [expr {$supply_layers eq "M6"}] "on [expr {[llength $supply_layers] ? $supply_layers : "no layer"}]"
}

# scan chains
# Each chain is traced from its scan_in port through buffers, flops, latches and banks to its scan_out port.
# A flop's output also feeds its logic, and repair can put buffers on both, so buffers are searched breadth first
# until a scan input, a lockup latch, a bank or the scan_out port turns up. Repair adds no inverters to a scan path.
proc next_stage {net finish} {
  set frontier [list $net]
  for {set depth 0} {$depth < 64 && [llength $frontier]} {incr depth} {
    set buffers {}
    foreach net $frontier {
      if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $finish] >= 0} {
        return [list port $net]
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDF* $master] && $pin eq "SI"} {
          return [list flop [[$inst findITerm QN] getNet]]
        } elseif {[string match DLL* $master] && $pin eq "D"} {
          return [list latch [[$inst findITerm Q] getNet]]
        } elseif {$master eq "vmu_bank" && [regexp {^scan_in\[(\d+)\]$} $pin -> chain]} {
          return [list bank [[$inst findITerm "scan_out\[$chain\]"] getNet]]
        } elseif {[string match BUF* $master]} {
          lappend buffers [[$inst findITerm Y] getNet]
        }
      }
    }
    set frontier [lsearch -all -inline -not -exact $buffers NULL]
  }
  return [list end NULL]
}

set chains $::env(SCAN_CHAINS)
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set start [$block findBTerm "scan_in\[$chain\]"]
  set finish [$block findBTerm "scan_out\[$chain\]"]
  set net [$start getNet]
  set flops 0
  set reached 0
  for {set step 0} {$step < 100000 && $net ne "NULL"} {incr step} {
    lassign [next_stage $net [$finish getName]] kind net
    if {$kind eq "port"} {
      set reached 1
      break
    }
    if {$kind eq "flop"} {
      incr flops
    }
  }
  verdict "chain $chain" $reached "$flops own flops[expr {$reached ? "" : ", does not reach scan_out"}]"
  lappend lengths $flops
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {$longest ? 100.0 * ($longest - $shortest) / $longest : 100.0}]
verdict "chain balance" [expr {$longest > 0 && $spread <= 2.0}] [format "%d to %d flops, %.2f%% apart (at most 2%%)" $shortest $longest $spread]

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
