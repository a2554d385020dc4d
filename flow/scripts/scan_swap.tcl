# Scan flops in place of plain ones, and scan_en on every clock gate
# scan_replace fails on this platform, so the swap is done in odb. The TAP is not scanned.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]

set tap_registers {}
if {[llength [get_clocks -quiet tck]]} {
  foreach cell [all_registers -clock tck -cells] {
    lappend tap_registers [[sta::sta_to_db_inst $cell] getName]
  }
}

# flops
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QN(x[123]_ASAP7_75t_\w+)$} $master -> edge size]} continue
  if {[$inst getName] in $tap_registers} continue
  set twin [$db findMaster SDF$edge$size]
  if {$twin eq "NULL"} {
    error "no scan twin for $master"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_en
  incr swapped
}
puts "scan_swap: $swapped flops replaced by scan flops, [llength $tap_registers] TAP registers left out"

# clock gates
# Synthesis ties SE low. Tie cells left without a load go too.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set enable [$inst findITerm SE]
  set tie [$enable getNet]
  $enable disconnect
  $enable connect $scan_en
  incr gates
  if {$tie ne "NULL" && [llength [$tie getITerms]] == 1} {
    set driver [[lindex [$tie getITerms] 0] getInst]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tie
  }
}
puts "scan_swap: SE of $gates clock gates joined to scan_en"
