set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# MACROS BY NAME
set partition ""
set meta_data [dict create]
set meta_tag [dict create]
set line_data [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [$inst getName]
  if {[$master getName] eq "kabru_mac"} {
    set partition $inst
  } elseif {[regexp {u_meta_data_(\d)_(\d)} $name -> way beat]} {
    dict set meta_data $way,$beat $inst
  } elseif {[regexp {u_meta_tag_(\d)|g_way\\?\[(\d)\\?\]\.u_meta_tag} $name -> way loop_way]} {
    dict set meta_tag "$way$loop_way" $inst
  } elseif {[regexp {u_line_data_(\d)} $name -> beat]} {
    dict set line_data $beat $inst
  } else {
    utl::error FLW 901 "floorplan: no place is planned for macro $name"
  }
}
if {$partition eq "" || [dict size $meta_data] != 8 || [dict size $meta_tag] != 4 || [dict size $line_data] != 2} {
  utl::error FLW 902 "floorplan: found kabru_mac '$partition', [dict size $meta_data] metadata data, [dict size $meta_tag] tag and [dict size $line_data] line-buffer macros"
}

# Hooks are sourced inside a procedure, so these read the database themselves.
proc snap {value} {
  set tech [ord::get_db_tech]
  set grid [expr {[$tech getManufacturingGrid] / double([$tech getDbUnitsPerMicron])}]
  return [expr {round($value / $grid) * $grid}]
}

proc size_of {inst} {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

proc put {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list [snap $x] [snap $y]] -orientation $orient
  $inst setPlacementStatus FIRM
}

# PARTITION
# Flush with the north edge and 38.5 um in from the east edge, so that the
# memory-controller link keeps a channel beside it and the bump columns over it
# lie wholly inside it.
set east_channel 38.5
lassign [size_of $partition] mac_w mac_h
set mac_x [expr {$core_ux - $east_channel - $mac_w}]
set mac_y [expr {$core_uy - $mac_h}]
put $partition $mac_x $mac_y R0

# METADATA DATA MACROS
# Way w is one facing pair, beat 0 mirrored (pins east) and beat 1 upright
# (pins west), so both pin edges face the channel between them. Ways 0 and 1
# form the lower row flush with the south edge, ways 2 and 3 the row above.
# Channels on the west and east edges hold the system-cache and the
# memory-controller link registers.
# The row select and the write bus join all eight macros, so 2 x 256 bits run
# between the two pair channels of each row. Over a macro only M6 runs
# horizontally, which the lower row overflowed when the rows abutted, so an
# 8 um channel between the rows carries that traffic.
set west_channel 24.0
set east_edge_channel 16.0
lassign [size_of [dict get $meta_data 0,0]] ram_w ram_h
set pair_channel [expr {($core_ux - $core_lx - $west_channel - $east_edge_channel - 4 * $ram_w) / 2.0}]
if {$pair_channel < 12.0} {
  utl::error FLW 903 "floorplan: the metadata pair channel is [format %.2f $pair_channel] um, under 12 um"
}
set pair_w [expr {2 * $ram_w + $pair_channel}]
set row_channel 8.0
foreach way {0 1 2 3} {
  set x [expr {$core_lx + $west_channel + ($way % 2) * $pair_w}]
  set y [expr {$core_ly + ($way / 2) * ($ram_h + $row_channel)}]
  put [dict get $meta_data $way,0] $x $y MY
  put [dict get $meta_data $way,1] [expr {$x + $ram_w + $pair_channel}] $y R0
}
set meta_top [expr {$core_ly + 2 * $ram_h + $row_channel}]

# LINE BUFFER
# A facing pair south of the partition and right-aligned with it, between the
# memory-controller channel and the dispatcher, which takes the 17 um channel
# up to the partition's input pins.
set line_channel 16.0
set dispatch_channel 17.0
set line_x [expr {$mac_x + $mac_w - 2 * $ram_w - $line_channel}]
set line_y [expr {$mac_y - $dispatch_channel - $ram_h}]
put [dict get $line_data 0] $line_x $line_y MY
put [dict get $line_data 1] [expr {$line_x + $ram_w + $line_channel}] $line_y R0
if {$line_y - $meta_top < 14.0} {
  utl::error FLW 904 "floorplan: [format %.2f [expr {$line_y - $meta_top}]] um between the metadata array and the line buffer, under 14 um"
}

# TAG MACROS
# A stack above the metadata array west of the lookup logic, pins east. The
# macro's lowest pin ends on its bottom edge, and against an abutting macro it
# broke the M4 spacing rule in detailed routing, so each macro stands 1.08 um
# clear of the one below.
lassign [size_of [dict get $meta_tag 0]] tag_w tag_h
set tag_x [expr {$core_lx + $west_channel + 6.0}]
set tag_gap 1.08
foreach way {0 1 2 3} {
  put [dict get $meta_tag $way] $tag_x [expr {$meta_top + $tag_gap + $way * ($tag_h + $tag_gap)}] MY
}

# PINS BY SIDE
# Explicit, in bus order: system-cache link west, memory-controller link
# east, configuration, power handshake, test and resets south. clk sits
# mid-height on the west edge, the edge closest to the centre of the
# register mass. Requests take the lower half of each link edge and
# responses the upper half.
proc ports_like {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

proc spread {names side from to layers} {
  set die_ux [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] xMax]]
  set count [llength $names]
  if {$count == 0} return
  set step [expr {($to - $from) / double($count)}]
  set k 0
  foreach name $names {
    set along [expr {$from + ($k + 0.5) * $step}]
    set layer [lindex $layers [expr {$k % [llength $layers]}]]
    switch $side {
      west  { set location [list 0 $along] }
      east  { set location [list $die_ux $along] }
      south { set location [list $along 0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr k
  }
}

set die [$block getDieArea]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]
set middle [expr {$die_uy / 2.0}]

spread [ports_like {sc_req_*}] west 3.0 [expr {$middle - 2.0}] {M4 M6}
spread {clk} west [expr {$middle - 1.0}] [expr {$middle + 1.0}] {M4}
spread [ports_like {sc_rsp_*}] west [expr {$middle + 2.0}] [expr {$die_uy - 3.0}] {M4 M6}

spread [ports_like {mc_req_*}] east 3.0 [expr {$middle - 1.0}] {M4 M6}
spread [ports_like {mc_rsp_*}] east [expr {$middle + 1.0}] [expr {$die_uy - 3.0}] {M4 M6}

spread [ports_like {rst_cfg_n pwr_* scan_*}] south 3.0 [expr {$core_lx + $west_channel}] {M5}
set cfg_end [expr {$core_lx + $west_channel + $pair_w}]
spread [ports_like {cfg_*}] south [expr {$core_lx + $west_channel}] $cfg_end {M5 M7}

# rst_n closes the ready and valid outputs of both links within one clk period, through port
# gates next to their pins. It sits east of the configuration pins, near the middle of the edge,
# so that its wires to the west and the east link are about as long.
spread {rst_n} south [expr {$cfg_end + 1.0}] [expr {$cfg_end + 3.0}] {M5}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} {
  utl::error FLW 905 "floorplan: ports without a side: [lrange $unplaced 0 9]"
}
