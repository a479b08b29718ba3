# LEGALIZATION AFTER GLOBAL-ROUTE REPAIR
# Thirty-two nets run from the memory-controller response registers on the east side to the
# system-cache side above the partition's south edge. Repair at global route buffers them along a
# straight line over kabru_mac, which has no rows, and the stock legalizer searches only 100 rows
# around a cell, so it stopped with DPL-0036. Here it may move a cell 100 um across and 60 um up or
# down, which puts those buffers on the partition's south edge, where their wires run.
if {[info commands stock_detailed_placement] eq ""} {
  rename detailed_placement stock_detailed_placement
  proc detailed_placement {args} {
    stock_detailed_placement -max_displacement {100 60} {*}$args
  }
}

# TIMING REPAIR AT GLOBAL ROUTE
# The repair gets -max_iterations 170. Without it two runs reached -53.2 ps in 170 passes, moved only
# total slack for 40 more, and at pass 210 OpenROAD crashed with signal 11 in the pin access of the
# incremental global route that the repair runs between its passes (drt::FlexPA::genInstRowPattern),
# 59 minutes into the stage. With it no such route ran after pass 170, and the pass count went on
# past 1,600 without a crash (signoff-clean-3).
if {[info commands stock_repair_timing] eq ""} {
  rename repair_timing stock_repair_timing
  proc repair_timing {args} {
    stock_repair_timing -max_iterations 170 {*}$args
  }
}

# NETS ACROSS THE PARTITION
# A net with pins beside kabru_mac on both sides takes its Steiner tree straight across the partition,
# where repair at global route puts its buffers, deeper than the legalizer inside repair_design can
# move them (DPL-0036, top-route-8). Each such net gets a buffer at the partition's south corner on
# the side of its driver, which drives every load off that side, and one at the far corner, which
# drives the loads beside the partition there. Every segment then lies beside or below the partition.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set partition_box [[$block findInst u_mac] getBBox]
set partition_west [expr {[$partition_box xMin] / $dbu}]
set partition_east [expr {[$partition_box xMax] / $dbu}]
set partition_south [expr {[$partition_box yMin] / $dbu}]
set corner_y [expr {$partition_south - 3.0}]
set corner_west [expr {$partition_west - 2.0}]
set corner_east [expr {$partition_east + 2.0}]
set reach 20.0
# The flow sources this file inside a procedure, so the procedures below read the outline from here.
set ::kabru_partition [list $partition_west $partition_east $partition_south $reach]

proc pin_point {iterm} {
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
}

proc side_of {x y} {
  lassign $::kabru_partition west east south reach
  if {$x < $west && $y > $south + $reach} { return west }
  if {$x > $east && $y > $south + $reach} { return east }
  if {$x < $west} { return low_west }
  if {$x > $east} { return low_east }
  return middle
}

proc net_pins {net} {
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getName] eq "u_mac"} { return {} }
    lassign [pin_point $iterm] x y
    if {[$iterm isOutputSignal]} {
      set driver [list $iterm $x $y]
    } else {
      lappend loads [list $iterm $x $y]
    }
  }
  if {$driver eq ""} { return {} }
  return [list $driver $loads]
}

proc load_names {loads} {
  set names {}
  foreach load $loads {
    set iterm [lindex $load 0]
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $names
}

set corner_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} continue
  set pins [net_pins $net]
  if {$pins eq ""} continue
  lassign $pins driver loads
  set high {}
  foreach load $loads {
    lassign $load iterm x y
    set side [side_of $x $y]
    if {$side eq "west" && [lindex $driver 1] > $partition_west + $reach} { lappend high west }
    if {$side eq "east" && [lindex $driver 1] < $partition_east - $reach} { lappend high east }
  }
  set driver_side [side_of [lindex $driver 1] [lindex $driver 2]]
  if {$driver_side in {west east}} {
    foreach load $loads {
      lassign $load iterm x y
      if {($driver_side eq "west" && $x > $partition_west + $reach) || ($driver_side eq "east" && $x < $partition_east - $reach)} {
        lappend high $driver_side
      }
    }
  }
  if {[llength $high] > 0} { lappend corner_nets [$net getName] }
}

set corner_count 0
foreach name $corner_nets {
  set net [$block findNet $name]
  lassign [net_pins $net] driver loads
  set driver_side [side_of [lindex $driver 1] [lindex $driver 2]]

  # near corner: the loads off the driver's side
  if {$driver_side in {west east}} {
    set off {}
    foreach load $loads {
      set x [lindex $load 1]
      if {($driver_side eq "west" && $x >= $partition_west) || ($driver_side eq "east" && $x <= $partition_east)} {
        lappend off $load
      }
    }
    if {[llength $off] > 0} {
      set corner_x [expr {$driver_side eq "west" ? $corner_west : $corner_east}]
      # insert_buffer crashes while it makes a name of its own, so each buffer is given one.
      set buffer [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net $name -load_pins [load_names $off] \
        -location [list $corner_x $corner_y] -buffer_name corner_buffer -net_name corner_net]
      set net [[[sta::sta_to_db_inst $buffer] findITerm Y] getNet]
      incr corner_count
    }
  }

  # far corners: the loads beside the partition on the other sides
  foreach side {west east} {
    if {$side eq $driver_side} continue
    lassign [net_pins $net] driver loads
    set beside {}
    foreach load $loads {
      if {[side_of [lindex $load 1] [lindex $load 2]] eq $side} { lappend beside $load }
    }
    if {[llength $beside] == 0} continue
    set corner_x [expr {$side eq "west" ? $corner_west : $corner_east}]
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net [$net getName] -load_pins [load_names $beside] \
      -location [list $corner_x $corner_y] -buffer_name corner_buffer -net_name corner_net
    incr corner_count
  }
}
puts "Corner buffers: $corner_count on [llength $corner_nets] nets across the partition"
detailed_placement
