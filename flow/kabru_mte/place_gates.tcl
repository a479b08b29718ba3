# CLOCK GATES
# Each gate goes beside its loads, so that its gated clock starts with no long wire: the configuration
# clock gate at the median of its registers, the lane clock gate at the partition's clock pin. The
# detailed placement that follows legalizes both.
proc place_clock_gate {gate x y} {
  set master [$gate getMaster]
  set left [expr {$x - [$master getWidth] / 2}]
  set bottom [expr {$y - [$master getHeight] / 2}]
  $gate setLocation $left $bottom
  $gate setPlacementStatus PLACED
  puts "Clock gate [$gate getName] placed at [expr {$left / 1000.0}] [expr {$bottom / 1000.0}]"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 941 "place_gates: net [$net getName] has no driver"
}

set block [ord::get_db_block]

set cfg_clock [$block findNet cfg_clk]
if {$cfg_clock eq "NULL"} {
  utl::error FLW 942 "place_gates: no net cfg_clk"
}
set cfg_gate [net_driver $cfg_clock]
set xs {}
set ys {}
foreach iterm [$cfg_clock getITerms] {
  if {[$iterm getInst] eq $cfg_gate} continue
  set location [$iterm getAvgXY]
  lappend xs [lindex $location 1]
  lappend ys [lindex $location 2]
}
set middle [expr {[llength $xs] / 2}]
place_clock_gate $cfg_gate [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]

set partition [$block findInst u_mac]
set lane_pin [$partition findITerm clk]
set lane_gate [net_driver [$lane_pin getNet]]
set location [$lane_pin getAvgXY]
place_clock_gate $lane_gate [lindex $location 1] [lindex $location 2]
