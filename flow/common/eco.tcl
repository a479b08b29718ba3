source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_load.tcl]

# EXTRACTED PARASITICS
# The routed wires were extracted in a session of their own ahead of the checks, and the repairs
# work from them. The SPEF covers only the nets that exist now. A net that a repair makes
# would have no wire at all, and the resizer once put a delay cell alone on a 172 um net that way
# (top-final-1). The placement's Steiner estimate is therefore made first: the SPEF replaces it
# on every net that it holds, and new nets get the estimate.
# Fill is taken out before that, so that new buffers find room. A database that the ECO wrote
# has its fill tied to the supplies, so taking it out after the estimate left changed nets behind
# it, and the second round's repair_design stopped with EST-0104, inconsistent parasitics state
# (release-1). The fill has no signal net, so the order changes no estimate.
remove_fillers
estimate_parasitics -placement
read_extracted $eco_spef

# CONSTRAINTS
# Every mode at every corner, each scene with its mode's constraints as the check at its corner
# wrote them. The ECO of signoff-clean-3 timed func alone, on extracted wires at the slow corner
# only, and left hold in scan_shift at -5.2 ps on 8 endpoints and 20 and 30 pins over the slew
# limit at the typical and fast corners. set_mode does not switch to a mode that already has
# scenes in this version of OpenSTA, and read_sdc reads into the mode of the command scene, so
# each scene is made the command scene for its own.
foreach scene $eco_scenes {
  sta::set_cmd_scene [sta::find_scene $scene]
  read_sdc $::env(RESULTS_DIR)/5_4_eco_$scene.sdc
}
sta::set_cmd_scene [sta::find_scene [lindex $eco_scenes 0]]

report_scenes "ECO before repair"

# RECORD
# Every cell's footprint and place are noted, to find what the repairs changed. The kit's threshold
# voltage flavours of a cell differ only in their implant layers, so a swap between them keeps the
# pins and the wires that reach them.
proc footprint {inst} {
  regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {} cell
  return [list $cell {*}[$inst getLocation] [$inst getOrient]]
}
set block [ord::get_db_block]
set before_cells [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [footprint $inst]
}

# A removed buffer leaves its neighbours' pins on a net whose wires no longer reach them, so the
# pins of every net are noted too.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before_nets [$net getName] [net_pins $net]
  }
}

# REPAIR
# Slew and capacitance get a margin of 15%, and setup and hold 10 ps. Hold inside the partition reads
# a few picoseconds worse in flat timing than alone. No incremental global route is open during the repairs: with the Steiner estimate
# in place, repair_timing stopped in it with GRT-0703 (top-final-1). Each repair works on every
# scene at once, and a hold buffer goes in only where the setup slack of every scene keeps its
# margin.
repair_design -slew_margin 15 -cap_margin 15 -verbose
repair_timing -setup -setup_margin 10 -verbose
repair_timing -hold -hold_margin 10 -setup_margin 10 -verbose

report_scenes "ECO after repair"

# LEGALIZE
# Cells that the repairs left alone are locked, so that only new and resized cells move and the
# wires of every other net stay valid.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  if {[dict exists $before_cells $name] && [dict get $before_cells $name] eq [footprint $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# UNROUTE
# Only the nets of new, resized or moved cells lose their wires. A re-route of the whole netlist
# gave new wires everywhere and undid the repairs (-104.85 ps against +10.44 ps planned). The
# router keeps a net that still has its wires in its first three passes and routes the rest.
set touched_nets [dict create]
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_cells $name] && [dict get $before_cells $name] eq [footprint $inst]} continue
  incr touched
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched_nets [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
    dict set touched_nets $name $net
  }
}
set destroyed 0
foreach net [dict values $touched_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL"} { incr unrouted }
}
puts "ECO: $touched cells added, resized or moved, [dict size $touched_nets] nets touched, $destroyed wires removed, $unrouted nets to route"

# PINS ON A WINDOW'S EDGE
# In its first pass the router takes a kept wire whose piece ends on a pin as that pin's
# connection, and then looks for the pin's access points inside the window that it routes. A
# wire cut at a window's edge on top of a pin, with none of the pin's access points inside that
# window, stops it with DRT-1231: at the top, the scan enable of lane_in_data[234]'s register,
# whose kept M2 wire was cut at x = 175.560 um, a gcell edge, on the register's M2 pin (top-eco-1).
# Windows are made of whole gcells, so every net with a wire point on a gcell edge inside one of
# its pins loses its wires ahead of each route: 211 of 73,541 routed nets on the first route of
# the top. A pin is taken as its bounding box, which can only add nets. A level turns this on with
# KABRU_ECO_EDGE_PINS = 1. The top does; the partition's ECO route met no such stop and is kept as
# it was signed off (signoff-clean-3).
proc unroute_edge_pins {block} {
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    utl::error FLW 962 "eco: the database has no gcell grid"
  }
  set edges [dict create]
  foreach x [$grid getGridX] { dict set edges x$x 1 }
  foreach y [$grid getGridY] { dict set edges y$y 1 }
  set decoder [odb::dbWireDecoder]
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set boxes {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    $decoder begin [$net getWire]
    set hit 0
    # The decoder's operations: 0 path, 1 junction, 4 point, 5 point with extension, 12 end.
    while {!$hit} {
      set op [$decoder next]
      if {$op == 12} break
      if {$op != 0 && $op != 1 && $op != 4 && $op != 5} continue
      lassign [$decoder getPoint] x y
      if {![dict exists $edges x$x] && ![dict exists $edges y$y]} continue
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set hit 1
          break
        }
      }
    }
    if {$hit} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  puts "ECO: $count nets with a wire on a gcell edge inside a pin unrouted"
}

# The router's error names the pin in the log only.
proc blocked_pin {} {
  set file [open $::eco_log r]
  set log [read $file]
  close $file
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
  return [lindex $pins end]
}

# Removes the wires of every net on a cell.
proc unroute_cell {inst} {
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr count
  }
  return $count
}

# ROUTE
# global_route routes only the nets without wires, with the level's layer adjustments where it
# has its own. Should the detailed route still stop with DRT-1231, the nets of the named cell lose
# their wires too and both routes run again. After three such stops, or where the log names no
# pin, every wire is removed and the whole design is routed again. The route after antenna repair
# keeps the first route's wires, so it gets the same treatment.
source_env_var_if_exists FASTROUTE_TCL
set grt_args {-congestion_iterations 30 -verbose}
if {[env_var_exists_and_non_empty GLOBAL_ROUTE_ARGS]} { set grt_args $::env(GLOBAL_ROUTE_ARGS) }
if {[env_var_equals ENABLE_RESISTANCE_AWARE 1]} { lappend grt_args -resistance_aware }
set route_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
set route_args [list -output_drc $route_report -verbose 1]
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

# Removes the wires of every net named in a fault of a router's report.
proc unroute_fault_nets {block report} {
  set file [open $report r]
  set entries [lsort -unique [regexp -all -inline {net:\S+} [read $file]]]
  close $file
  set count 0
  foreach entry $entries {
    set net [$block findNet [string range $entry 4 end]]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

proc route_faults {report} {
  set file [open $report r]
  set faults [regexp -all {violation type:} [read $file]]
  close $file
  return $faults
}

# A route that ends with faults left gives up their nets and routes them again, once. The ECO route
# of top-route-10 held 2 faults from its sixteenth iteration past its twentieth, so the route stops
# at the level's iteration cap and the nets of what it leaves start afresh. In release-1's first
# round the first route left 1 fault and three more routes of this kind left 4, 4 and 5 at the same
# pin edges, half an hour each, while the nets that they took up came back longer; so one is kept,
# and the next round checks what is left.
proc route_eco {block grt_args route_args route_report} {
  set stops 0
  set rounds 0
  while {1} {
    if {[env_var_equals KABRU_ECO_EDGE_PINS 1]} {
      unroute_edge_pins $block
    }
    global_route {*}$grt_args
    if {![catch {detailed_route {*}$route_args} message]} {
      set faults [route_faults $route_report]
      if {$faults == 0 || $rounds == 1} break
      incr rounds
      puts "ECO: route round $rounds left $faults faults, [unroute_fault_nets $block $route_report] of their nets unrouted"
      continue
    }
    incr stops
    if {$stops > 3 || ![regexp {DRT-1231} $message]} {
      error $message
    }
    set pin [blocked_pin]
    if {$stops == 3 || $pin eq ""} {
      set stops 3
      set destroyed 0
      foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr destroyed
        }
      }
      puts "ECO: route attempt $stops stopped at $pin, all $destroyed wires removed"
      continue
    }
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} {
      error $message
    }
    puts "ECO: route attempt $stops stopped at $pin, [unroute_cell $inst] nets of [$inst getName] unrouted"
  }
}

# The nets named in a fault that the detailed route left lose their wires, so that the route below
# takes them again around the new cells. The routed top of top-route-7 kept one M3 spacing fault
# between a net and a metadata macro after 60 iterations.
puts "ECO: [unroute_fault_nets $block $eco_faults] nets in faults of the detailed route unrouted"

route_eco $block $grt_args $route_args $route_report
if {[repair_antennas]} {
  route_eco $block $grt_args $route_args $route_report
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 961 "eco: the design has unrouted nets"
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The database is written before the wires are extracted again, because extraction drops the
# router's patches, which hold the minimum-area shapes.
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

# AFTER
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_after.spef
read_extracted $::env(RESULTS_DIR)/5_4_eco_after.spef
report_scenes "ECO after route"
