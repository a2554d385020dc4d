# Bank views for the top, from the placed bank, one corner a session
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# CI takes its views from the globally placed bank, the top's placement from the legalized one, and its clock tree
# and routing from the routed and extracted bank.
# "eco" names the final database of the ECO variant.
set stage [expr {[info exists ::env(ABSTRACT_STAGE)] ? $::env(ABSTRACT_STAGE) : "3_place"}]
set out_dir $::env(RESULTS_DIR)
if {$stage eq "eco"} {
  set source_dir [file join [file dirname $::env(RESULTS_DIR)] eco]
  # The hand-off views (make views) name the final database's folder, the corner's SPEF and their own folder.
  if {[info exists ::env(ABSTRACT_SOURCE)]} {
    set source_dir $::env(ABSTRACT_SOURCE)
    set out_dir $::env(ABSTRACT_DIR)
  }
  read_db $source_dir/6_final.odb
} else {
  set source_dir $::env(RESULTS_DIR)
  read_db $source_dir/$stage.odb
}
if {![string match 3_* $stage]} {
  set ::clock_tree_built 1
}

# Drivers stay off the clock port, because write_timing_model would count one into every arc.
set vmu_abstract 1
set vmu_mode flow
source constraints/vmu_bank.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(ABSTRACT_SPEF)]} {
  read_spef $::env(ABSTRACT_SPEF)
} elseif {$stage in {6_final eco}} {
  read_spef $source_dir/6_final.spef
} else {
  estimate_parasitics -placement
}

set corner [lindex $::env(CORNERS) 0]
write_timing_model -scene $corner $out_dir/vmu_bank_$corner.lib
if {$corner eq "slow"} {
  set lef_file $out_dir/vmu_bank.lef
  write_abstract_lef -bloat_occupied_layers $lef_file

  # M6 is left to the top. The bank routes on M2 to M5 (MAX_ROUTING_LAYER), and its only M6 shapes are its supply
  # straps, which the view already gives as the VDD and VSS pins; the bloated obstruction would block the whole layer
  # over the bank, and the top's nets would cross the banks on M7 alone. A bank with any signal wire on M6 keeps it.
  set open_layer M6
  set block [ord::get_db_block]
  set on_layer 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getName] eq $open_layer} {
        incr on_layer
        break
      }
    }
  }
  if {$on_layer > 0} {
    puts "bank_abstract: $on_layer signal nets have wires on $open_layer, so the view blocks all of it"
  } else {
    set in [open $lef_file]
    set lines [split [read $in] "\n"]
    close $in
    set kept {}
    set in_obs 0
    set skipping 0
    set removed 0
    foreach line $lines {
      if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1 }
      if {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
        set skipping [expr {$name eq $open_layer}]
        if {$skipping} { incr removed }
      } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
        set skipping 0
        set in_obs 0
      }
      if {!$skipping} { lappend kept $line }
    }
    if {$removed != 1} {
      error "bank_abstract: expected one $open_layer obstruction in $lef_file, found $removed"
    }
    set out [open $lef_file w]
    puts -nonewline $out [join $kept "\n"]
    close $out
    puts "bank_abstract: no signal wire on $open_layer, its obstruction taken out of the view"
  }
}
