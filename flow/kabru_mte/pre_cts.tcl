# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4 to M7, which have 12
# to 20, and the builder chooses its levels from this estimate.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked well
# ahead of the registers that read them. Their clock pins leave the net here, and
# post_cts.tcl hangs each one on the register tree next to it.
set block [ord::get_db_block]
set ::kabru_sram_clocks {}
foreach inst [$block getInsts] {
  if {![string match fakeram7_* [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    utl::error FLW 931 "pre_cts: [$inst getName]/clk is not connected"
  }
  lappend ::kabru_sram_clocks [list $inst [$net getName]]
  $iterm disconnect
}
puts "SRAM clock pins held out of the tree: [llength $::kabru_sram_clocks]"

# PARTITION CLOCK GATE
# The lane clock gate feeds kabru_mac's clock pin, behind which lies the partition's own tree. Its
# clock pin leaves the net too, and post_cts.tcl hangs it on the tree net that drives the partition
# early by that tree's insertion delay.
set partition [$block findInst u_mac]
set lane_clock [[$partition findITerm clk] getNet]
set ::kabru_lane_gate ""
foreach iterm [$lane_clock getITerms] {
  if {[$iterm isOutputSignal]} {
    set gate [$iterm getInst]
    set gate_clock [$gate findITerm CLK]
    set ::kabru_lane_gate [list $gate [[$gate_clock getNet] getName]]
    $gate_clock disconnect
  }
}
if {$::kabru_lane_gate eq ""} {
  utl::error FLW 933 "pre_cts: no driver on kabru_mac's clock pin"
}
puts "Lane clock gate held out of the tree: [[lindex $::kabru_lane_gate 0] getName]"
