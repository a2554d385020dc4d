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

# The test clock mux's clk input
# With test_mode at 1 the register port's domain runs on clk through the mux, which synthesis maps to plain gates. The
# tree builder takes the gate's clk pin for a sink and the balance delays it to the registers' arrival, so the domain's
# own tree came on top of a full tree (r19: about 0.7 ns late, hold -750 ps in shift and tap mode). The pin comes off
# here and post_cts.tcl feeds it from the clock port.
set ::vmu_test_clock_pins {}
set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set master [[[$iterm getInst] getMaster] getName]
  if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC|ICG|BUF|fakeram|vmu_bank)} $master]} continue
  lappend ::vmu_test_clock_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  $iterm disconnect
}
set expected [expr {[llength $::vmu_bank_clocks] > 0 ? 1 : 0}]
if {[llength $::vmu_test_clock_pins] != $expected} {
  error "pre_cts: expected $expected logic gates on clk (the top's test clock mux), found $::vmu_test_clock_pins"
}
puts "pre_cts: test clock mux input $::vmu_test_clock_pins taken off the tree"

# Lockup latches inside the chains
# The stitch puts each latch at the first flop of the next clock tree's band, but the latch takes the clock of the band
# before. The register port's eight latches stood all over the die, and the tree builder spread the register port's
# small tree to reach them (the domain at 907 ps against the top's median of 534 ps in r22's first tree). Each goes
# beside the flop that drives its D, among the registers of its own clock.
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match scan_lockup_* [$inst getName]] || [string match *_out [$inst getName]]} continue
  # Repair can put buffers between the flop and the latch.
  set net [[$inst findITerm D] getNet]
  set launch ""
  while {$launch eq ""} {
    set driver ""
    foreach it [$net getITerms] {
      if {[$it isOutputSignal]} { set driver [$it getInst] }
    }
    if {$driver eq ""} break
    if {[regexp {^(SDF|DFF)} [[$driver getMaster] getName]]} {
      set launch $driver
    } elseif {[regexp {^BUF} [[$driver getMaster] getName]]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  if {$launch eq ""} {
    puts "pre_cts: [$inst getName] left in place, no flop found behind its D"
    continue
  }
  $inst setLocation {*}[$launch getLocation]
  $inst setPlacementStatus PLACED
  incr moved
}
puts "pre_cts: $moved lockup latches moved beside their launching flops"

# Chain-end lockup latches
# Each chain's last latch takes the clock of the chain's last flop, often a gated branch, and post_cts.tcl gives it a
# feed of its own from the tree. Left on its gate's net until then, it counts among the gate's sinks for the tree
# builder, which puts each clock gate at the centre of its sinks: in r37 the latch scan_lockup_1_out, 70 um north of
# the 172 return-unit registers that the gate _87418_ clocks along the south strip, drew the gate into the channel
# between the banks (103.0, 85.9 um), so that the gate's clock pin came 448 ps before head_local[2]'s and its enable
# missed setup by 262 ps after the tree; the tree builder also cloned gates for such latches (five clones in r37,
# merged back by post_cts.tcl). With VMU_CTS_LOCKUPS_OFF set, the latches come off the tree here.
set lockups_off 0
set lockups_on [expr {[info exists ::env(VMU_CTS_LOCKUPS_OFF)] && $::env(VMU_CTS_LOCKUPS_OFF) ne "" && $::env(VMU_CTS_LOCKUPS_OFF)}]
foreach inst [expr {$lockups_on ? [[ord::get_db_block] getInsts] : {}}] {
  if {![string match scan_lockup_*_out [$inst getName]]} continue
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "pre_cts: chain-end lockup latch [$inst getName] has no connected CLK pin"
  }
  $iterm disconnect
  incr lockups_off
}
puts "pre_cts: $lockups_off chain-end lockup latches taken off the tree"
