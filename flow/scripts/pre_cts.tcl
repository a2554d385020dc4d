# Before the clock tree: clock wires are estimated on M5, where the global router puts them (MIN_CLK_ROUTING_LAYER),
# and the macros' clock pins are taken off the tree. The tree builder would put the SRAMs and the banks on a macro tree
# with the clock gates and balance it against the registers with long delay chains, which left 270 ps between gated
# branches at the top. post_cts.tcl hangs each SRAM on the register tree next to it and feeds the banks from the root.
set_wire_rc -clock -layer M5

set ::vmu_macro_clocks {}
set ::vmu_bank_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match fakeram* $master]} {
    set kind ::vmu_macro_clocks
  } elseif {$master eq "vmu_bank"} {
    set kind ::vmu_bank_clocks
  } else {
    continue
  }
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "macro [$inst getName] has no connected clk pin"
  }
  lappend $kind [list [$inst getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "pre_cts: [llength $::vmu_macro_clocks] SRAM and [llength $::vmu_bank_clocks] bank clock pins taken off the tree"
