# VSS BRIDGES
# pdngen stops the core grid's M8 and M9 straps short of the partition's own
# grid. VSS straps of both grids share their tracks, so each gap is closed here
# with a piece of strap, which joins the two grounds in metal.
set block [ord::get_db_block]
set vss [$block findNet VSS]
set partition [[$block findInst u_mac] getBBox]

proc inside {box area} {
  return [expr {[$box xMin] >= [$area xMin] && [$box xMax] <= [$area xMax] &&
                [$box yMin] >= [$area yMin] && [$box yMax] <= [$area yMax]}]
}

set straps {}
foreach swire [$vss getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia]} continue
    set layer [[$box getTechLayer] getName]
    if {$layer ni {M8 M9}} continue
    lappend straps [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] [inside $box $partition]]
  }
}

set bridges [odb::dbSWire_create $vss ROUTED]
set joined 0
foreach strap $straps {
  lassign $strap layer x1 y1 x2 y2 over
  if {!$over} continue
  foreach other $straps {
    lassign $other other_layer ox1 oy1 ox2 oy2 other_over
    if {$other_over || $other_layer ne $layer} continue
    # Straps on one track share their centre line. The bridge takes the narrower width.
    set gap {}
    if {$layer eq "M9" && $ox1 + $ox2 == $x1 + $x2 && $oy2 < $y1} {
      set gap [list [expr {max($x1, $ox1)}] $oy2 [expr {min($x2, $ox2)}] $y1]
    } elseif {$layer eq "M8" && $oy1 + $oy2 == $y1 + $y2 && $ox2 < $x1} {
      set gap [list $ox2 [expr {max($y1, $oy1)}] $x1 [expr {min($y2, $oy2)}]]
    } elseif {$layer eq "M8" && $oy1 + $oy2 == $y1 + $y2 && $ox1 > $x2} {
      set gap [list $x2 [expr {max($y1, $oy1)}] $ox1 [expr {min($y2, $oy2)}]]
    }
    if {[llength $gap] && [ord::dbu_to_microns [expr {max([lindex $gap 2] - [lindex $gap 0], [lindex $gap 3] - [lindex $gap 1])}]] < 25.0} {
      odb::dbSBox_create $bridges [[ord::get_db_tech] findLayer $layer] {*}$gap STRIPE
      incr joined
    }
  }
}
if {$joined == 0} {
  utl::error FLW 941 "post_pdn: no VSS strap of the partition's grid meets the core grid"
}
puts "VSS bridges between the core grid and the partition grid: $joined"

# pdngen also ends the partition's M9 VSS straps at their last M8 crossing, 14 um short of the
# core's north edge, where bump BG2 puts a feed point. They are carried on to the partition's edge.
set vss_ends 0
foreach strap $straps {
  lassign $strap layer x1 y1 x2 y2 over
  if {!$over || $layer ne "M9" || $y2 >= [$partition yMax]} continue
  odb::dbSBox_create $bridges [[ord::get_db_tech] findLayer M9] $x1 $y2 $x2 [$partition yMax] STRIPE
  incr vss_ends
}
puts "VSS straps carried to the partition's north edge: $vss_ends"

# VDD_MAC STRAPS
# pdngen ends the partition's M9 straps at their outermost M8 crossing. They
# are carried on to the partition's edges, so every VDD_MAC bump lands on them.
set switched [$block findNet VDD_MAC]
set m9 [[ord::get_db_tech] findLayer M9]
set pieces {}
foreach swire [$switched getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [$box getTechLayer] ne $m9} continue
    if {[$box yMin] > [$partition yMin]} {
      lappend pieces [list [$box xMin] [$partition yMin] [$box xMax] [$box yMin]]
    }
    if {[$box yMax] < [$partition yMax]} {
      lappend pieces [list [$box xMin] [$box yMax] [$box xMax] [$partition yMax]]
    }
  }
}
set extensions [odb::dbSWire_create $switched ROUTED]
foreach piece $pieces {
  odb::dbSBox_create $extensions $m9 {*}$piece STRIPE
}

# VDD_MAC PINS
# pdngen gives a macro grid no pins, so the M9 VDD_MAC straps under the
# bumps become the port here, as the core grid's M9 straps are for VDD and VSS.
set term [$block findBTerm VDD_MAC]
if {$term eq "NULL"} {
  set term [odb::dbBTerm_create $switched VDD_MAC]
}
$term setSigType POWER
$term setIoType INOUT
$term setSpecial
set pins 0
foreach swire [$switched getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
    set pin [odb::dbBPin_create $term]
    odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $pin setPlacementStatus FIRM
    incr pins
  }
}
if {$pins == 0} {
  utl::error FLW 942 "post_pdn: the partition grid has no M9 VDD_MAC strap"
}

# VSS PINS
# pdngen gives pins to the core grid's M9 straps only, so the three VSS bumps over the partition
# would land on no VSS pin of the abstract. The partition grid's M9 VSS straps become pins as well.
set vss_term [$block findBTerm VSS]
if {$vss_term eq "NULL"} {
  utl::error FLW 944 "post_pdn: the core grid gave VSS no pin"
}
set vss_pins 0
foreach swire [$vss getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [$box getTechLayer] ne $m9 || ![inside $box $partition]} continue
    set pin [odb::dbBPin_create $vss_term]
    odb::dbBox_create $pin $m9 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $pin setPlacementStatus FIRM
    incr vss_pins
  }
}
if {$vss_pins == 0} {
  utl::error FLW 943 "post_pdn: the partition grid has no M9 VSS strap"
}
puts "VSS pins on the partition grid's M9 straps: $vss_pins"

# CLAMP INPUTS
# Each output of kabru_mac must reach its clamp with no cell between them, since any cell there
# would sit on VDD with a floating input while VDD_MAC is off. The nets are held from repair.
set held 0
foreach iterm [[$block findInst u_mac] getITerms] {
  if {![$iterm isOutputSignal]} continue
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  $net setDoNotTouch 1
  incr held
}
puts "Partition output nets held from repair: $held"
