# Flat timing of vmu with its banks linked in, one mode and one corner a session (ps, fF)

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set ideal $::env(FLAT_IDEAL)
set reports $::env(FLAT_REPORTS)
file mkdir $reports

# Faults are collected, so that one run names all of them. A fault that leaves nothing to time stops the run.
set faults {}

proc fault {message} {
  lappend ::faults $message
  puts "fault ($::mode $::corner): $message"
}

proc stop {message} {
  fault $message
  puts "FLAT $::mode $::corner setup_wns none hold_wns none"
  exit 2
}

proc need_file {path} {
  if {![file readable $path]} { stop "cannot read $path" }
}

# Warnings and errors that a command prints, counted, and the command's own error caught
proc quiet_run {label script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set lines [split [string trimright [sta::redirect_string_end] "\n"] "\n"]
  foreach line [lrange $lines 0 19] { puts $line }
  if {[llength $lines] > 20} { puts "... [expr {[llength $lines] - 20}] more lines" }
  set warnings [llength [lsearch -all -regexp $lines {^(Warning|Error)}]]
  if {$failed} { fault "$label: $message" }
  if {$warnings} { fault "$label: $warnings warnings or errors" }
}

proc ps {value} {
  if {abs($value) > 1e20} { return none }
  return [format %.1f $value]
}

# inputs
set inputs [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_BANK_NETLIST) constraints/vmu_$mode.sdc {*}$::env(FLAT_LIBS)]
if {!$ideal} { lappend inputs $::env(FLAT_TOP_SPEF) $::env(FLAT_BANK_SPEF) }
foreach path $inputs { need_file $path }

# libraries
# ASAP7's timing groups on output ports are harmless, and the platform silences them too.
suppress_msg 1212
foreach lib $::env(FLAT_LIBS) { read_liberty $lib }

# netlists
quiet_run "netlist" {
  read_verilog $::env(FLAT_BANK_NETLIST)
  read_verilog $::env(FLAT_TOP_NETLIST)
  link_design vmu
}
if {![sta::network_is_linked]} { stop "vmu did not link" }

set banks [get_cells -quiet -filter "ref_name == vmu_bank" *]
if {![llength $banks]} { stop "no vmu_bank instance in the top" }
set bank_names [lsort [lmap bank $banks { get_full_name $bank }]]
puts "banks: $bank_names"

# connectivity
# A module that is not found becomes a black box with only a warning, and an input that nothing drives starts no
# path, so both would drop paths without a word. A net with two drivers is timed from both.
set boxes {}
set floating {}
set shorted {}
set drivers [dict create]
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    lappend boxes [get_full_name $inst]
    continue
  }
  set pins [$inst pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_pwr_gnd]} continue
    set net [$pin net]
    if {$net eq "NULL"} {
      if {[$pin is_load]} { lappend floating [get_full_name $pin] }
      continue
    }
    if {![dict exists $drivers $net]} {
      set count [llength [sta::net_driver_pins $net]]
      dict set drivers $net $count
      if {$count > 1} { lappend shorted [get_full_name $net] }
    }
    if {[$pin is_load] && ![dict get $drivers $net]} { lappend floating [get_full_name $pin] }
  }
  $pins finish
}
puts "leaf instances: [sta::network_leaf_instance_count]"
set channel [open $reports/connectivity.rpt w]
puts $channel "no cell:\n[join $boxes \n]\nno driver:\n[join $floating \n]\nseveral drivers:\n[join $shorted \n]"
close $channel
if {[llength $boxes]} { fault "[llength $boxes] instances have no cell: [join [lrange $boxes 0 9]]" }
if {[llength $floating]} {
  fault "[llength $floating] inputs have no driver, see $reports/connectivity.rpt: [join [lrange $floating 0 9]]"
}
if {[llength $shorted]} {
  fault "[llength $shorted] nets have several drivers, see $reports/connectivity.rpt: [join [lrange $shorted 0 9]]"
}

# parasitics
if {$ideal} {
  puts "no parasitics: wires are ideal"
} else {
  quiet_run "top SPEF" { read_spef $::env(FLAT_TOP_SPEF) }
  foreach bank $bank_names {
    quiet_run "$bank SPEF" { read_spef -path $bank $::env(FLAT_BANK_SPEF) }
  }

  # A driver whose net has no load is left out of the count, since no delay depends on it.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set missing {}
  set section ""
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
      set section [expr {$partial eq "" ? "none" : "partial"}]
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
      if {$section eq "partial"} {
        lappend missing $name
        continue
      }
      set driver [sta::find_pin $name]
      set loads 0
      set others [$driver connected_pin_iterator]
      while {[$others has_next]} {
        set other [$others next]
        if {[$other is_load] && ![$other is_hierarchical]} { incr loads }
      }
      $others finish
      if {$loads} { lappend missing $name }
    }
  }
  set channel [open $reports/unannotated.rpt w]
  puts $channel $annotation
  close $channel
  set unannotated_limit $::env(FLAT_UNANNOTATED)
  puts "unannotated drivers with loads: [llength $missing] (limit $unannotated_limit)"
  if {[llength $missing] > $unannotated_limit} {
    fault "[llength $missing] drivers are not fully annotated: [join [lrange $missing 0 9]]"
  }
}

# constraints
# The SDC sets propagated clocks itself once the tree is built.
set clock_tree_built [expr {!$ideal}]
set sdc constraints/vmu_$mode.sdc
quiet_run "SDC $sdc" { read_sdc $sdc }
if {![llength [all_clocks]]} { stop "$sdc creates no clock" }
foreach clock [all_clocks] {
  if {!$ideal && ![get_property $clock is_propagated]} { fault "clock [get_name $clock] is not propagated" }
}

# The top's SDC derates its own typical-only macros. The banks' data macros take the same 10% as in the bank's SDC.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# clock gates held open
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so in shift mode, where scan_en holds every
# gate's SE there, the registers behind the gates were left untimed (r34: 25,260 unconstrained endpoints). Such SE
# pins are held at 0 in the timer instead: the gate passes the clock on the same CLK to GCLK arc, and its enable check
# is timed as well. The timer warns on each such pin that the propagated value differs (in check_setup.rpt).
set gate_se {}
foreach pin [get_pins -quiet -hierarchical */SE] {
  if {![string match ICG* [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]]} continue
  if {[sta::pin_sim_logic_value $pin] eq "1"} { lappend gate_se $pin }
}
if {[llength $gate_se]} {
  set_case_analysis 0 $gate_se
  puts "clock gates with SE held at 1, held at 0 in the timer: [llength $gate_se]"
}

# Full check_setup goes to the reports. Unclocked registers and unconstrained endpoints fail, since their paths are
# not timed at all, except an endpoint that only the register port's lockup latches reach through buffers, in a mode
# whose constraints cut the latches' outputs (tap mode; scripts/checks/scan_structure.tcl proves on the same netlists
# that the latches reach nothing but scan inputs through buffers). The cut is read from the timer: no path may run
# through the latch's output.
check_setup -verbose > $reports/check_setup.rpt
sta::redirect_string_begin
check_setup -verbose -no_clock -unconstrained_endpoints
set untimed [string trim [sta::redirect_string_end]]

# The lockup latch that drives a pin or port through buffers and inverters alone, or ""
proc lockup_source {name} {
  if {[string first / $name] >= 0} {
    set net [get_nets -quiet -of_objects [sta::find_pin $name]]
  } else {
    # A port: its net carries its name, since the ECO stage renames port nets.
    set net [get_nets -quiet $name]
  }
  for {set step 0} {$step < 20} {incr step} {
    if {$net eq ""} { return "" }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} { return "" }
    set driver [lindex $drivers 0]
    set inst [get_cells -of_objects $driver]
    if {[string match *scan_lockup_* [get_full_name $inst]]} { return $driver }
    set cell [get_lib_cells -quiet -of_objects $inst]
    if {$cell eq "" || ![regexp {^(BUF|INV|HB)} [get_name $cell]]} { return "" }
    set ins [get_pins -quiet -of_objects $inst -filter "direction == input"]
    if {[llength $ins] != 1} { return "" }
    set net [get_nets -quiet -of_objects [lindex $ins 0]]
  }
  return ""
}

set unconstrained {}
set cut_hops 0
set section ""
foreach line [split $untimed "\n"] {
  if {[regexp {^Warning: There are \d+ unconstrained endpoints} $line]} {
    set section endpoints
    continue
  } elseif {[regexp {^Warning} $line]} {
    set section other
    lappend unconstrained $line
    continue
  }
  set name [string trim $line]
  if {$name eq ""} continue
  if {$section eq "endpoints"} {
    set latch [lockup_source $name]
    # The search warns once a path that no clock pair can time (clk with tck), which says nothing here.
    sta::redirect_string_begin
    set timed [expr {$latch ne "" ? [llength [find_timing_paths -through $latch -path_delay min_max -group_path_count 1]] : 1}]
    sta::redirect_string_end
    if {$latch ne "" && !$timed} {
      incr cut_hops
      continue
    }
  }
  lappend unconstrained $name
}
if {$cut_hops} {
  puts "unconstrained endpoints behind the cut lockup latches: $cut_hops"
}
if {[llength $unconstrained]} {
  puts [join [lrange $unconstrained 0 19] "\n"]
  fault "registers without a clock or unconstrained endpoints, see $reports/check_setup.rpt"
}

# The bank's own SDC is not read, so its mode pins hold only what the top's constants reach. Each is read at its
# first leaf load inside the bank.
foreach bank $bank_names {
  set held {}
  foreach port {test_mode scan_en bist_sel rst_n} {
    set value unused
    set pin [sta::find_pin $bank/$port]
    if {$pin ne "NULL"} {
      set others [$pin connected_pin_iterator]
      while {[$others has_next]} {
        set other [$others next]
        if {[$other is_leaf] && [$other is_load] && [string match $bank/* [get_full_name $other]]} {
          set value [sta::pin_sim_logic_value $other]
          break
        }
      }
      $others finish
    }
    lappend held $port=$value
  }
  puts "mode pins of $bank: [join $held]"
}

# worst paths
set path_count 20
set fields {slew capacitance input_pin fanout}
report_checks -path_delay max -group_path_count $path_count -format full_clock_expanded -fields $fields \
  -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count $path_count -format full_clock_expanded -fields $fields \
  -digits 1 > $reports/hold.rpt

# paths across the bank edge
# Any path through a bank pin: top to bank, bank to top, and bank to bank through the top.
set edge [get_pins -of_objects $banks]
report_checks -through $edge -path_delay max -group_path_count $path_count -format full_clock_expanded \
  -fields $fields -digits 1 > $reports/edge_setup.rpt
report_checks -through $edge -path_delay min -group_path_count $path_count -format full_clock_expanded \
  -fields $fields -digits 1 > $reports/edge_hold.rpt

proc worst_paths {side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 5 -sort_by_slack {*}$args]
  set worst 1e30
  set lines {}
  foreach path_end [lrange $ends 0 4] {
    set slack [sta::time_sta_ui [$path_end slack]]
    set worst [expr {min($worst, $slack)}]
    lappend lines [format "  %8s  %s -> %s" [ps $slack] [get_full_name [get_property $path_end startpoint]] \
      [get_full_name [get_property $path_end endpoint]]]
  }
  return [list $worst $lines]
}

lassign [worst_paths max -through $edge] edge_setup edge_setup_lines
lassign [worst_paths min -through $edge] edge_hold edge_hold_lines
puts "worst setup paths:\n[join [lindex [worst_paths max] 1] \n]"
puts "worst hold paths:\n[join [lindex [worst_paths min] 1] \n]"
puts "worst setup paths across the bank edge:\n[join $edge_setup_lines \n]"
puts "worst hold paths across the bank edge:\n[join $edge_hold_lines \n]"

# summary
set setup_wns [sta::worst_slack -max]
set hold_wns [sta::worst_slack -min]
set setup_tns [sta::total_negative_slack -max]
set hold_tns [sta::total_negative_slack -min]
puts "totals: setup_tns [ps $setup_tns] hold_tns [ps $hold_tns] edge_setup_wns [ps $edge_setup]\
  edge_hold_wns [ps $edge_hold]"
if {$setup_wns < 0} { fault "setup slack [ps $setup_wns] ps" }
if {$hold_wns < 0} { fault "hold slack [ps $hold_wns] ps" }
puts "FLAT $mode $corner setup_wns [ps $setup_wns] hold_wns [ps $hold_wns]"
exit [expr {[llength $faults] ? 1 : 0}]
