# Counts the router's patches (RECT shapes in the nets' wires) of a routed database before and after the ECO stage's
# extraction for its hold rounds (vmu_eco_extract_apart in flow/scripts/eco_route_lib.tcl), and in the database
# written after it. PROBE_INLINE=1 extracts in this session instead, as the hold rounds did before.
source $::env(VMU_ROOT)/flow/scripts/eco_route_lib.tcl

proc probe_patches {} {
  set decoder [odb::dbWireDecoder]
  set rects 0
  set nets 0
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set has 0
    $decoder begin $wire
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$op == $::odb::dbWireDecoder_RECT} {
        incr rects
        set has 1
      }
    }
    incr nets $has
  }
  $decoder -delete
  return [list $rects $nets]
}

set work $::env(PROBE_WORK)
if {[info exists ::env(PROBE_READ)]} {
  read_db $::env(PROBE_READ)
  puts "PROBE written [probe_patches]"
  exit
}
read_db $::env(PROBE_ODB)
puts "PROBE before [probe_patches]"
if {[info exists ::env(PROBE_INLINE)] && $::env(PROBE_INLINE)} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $work/6_eco_check.spef
} else {
  vmu_eco_extract_apart $work
}
puts "PROBE spef [file size $work/6_eco_check.spef]"
puts "PROBE after [probe_patches]"
write_db $work/written.odb
