set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]

# SUPPLY NETS
# kabru_mac is the whole VDD_MAC domain, so its rail is joined by instance.
foreach name {VDD VDD_MAC VSS} {
  if {[$block findNet $name] eq ""} {
    set net [odb::dbNet_create $block $name]
    $net setSpecial
    $net setSigType [expr {$name eq "VSS" ? "GROUND" : "POWER"}]
  }
}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_MAC -inst_pattern {^u_mac$} -pin_pattern {^VDD_MAC$} -power
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_MAC

# PARTITION MARGIN
# The partition's abstract obstructs its core area only, so straps and signals
# of the top could run through its 1 um margin. Obstructions close the margin
# above the pin edge.
set partition [$block findInst u_mac]
set mac_box [$partition getBBox]
set margin [ord::microns_to_dbu 1.08]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [$mac_box xMin] [expr {[$mac_box yMin] + $margin}] [$mac_box xMax] [$mac_box yMax]
}

# BUMP ARRAY
# The M8 and M9 mesh is laid out from the bump map: under every bump column
# (and every row) a strap of each net falls inside the 16 um pad, so each
# bump lands on a strap of its own net.
set bumps [open $::env(KABRU_BUMPS) r]
gets $bumps
set columns {}
set rows {}
while {[gets $bumps line] >= 0} {
  lassign [split $line ,] name x y net
  lappend columns $x
  lappend rows $y
}
close $bumps
set columns [lsort -real -unique $columns]
set rows [lsort -real -unique $rows]
set bump_pitch [expr {[lindex $columns 1] - [lindex $columns 0]}]

# With straps of 1.6 um every 20 um, VDD dropped 3.24% at the top (top-final-1), twice its share,
# across the whole west half and not only at the tag macros. M8 and M9 carry no signal, so the
# core mesh repeats every 5 um, VDD 2.5 um from VSS. Straps 1 um wide or more need 1 um of space
# beside them on M8 and M9, which sets their width at 1.5 um. Over the partition VDD_MAC and VSS
# have 2.0 um straps.
set mesh_width 1.5
set partition_width 2.0
set core_pitch [expr {$bump_pitch / 8.0}]
set core_step 2.5

# The partition's current reaches the top only through its M7 pins, which are 0.544 um wide. With
# M8 straps every 20 um the middle of each pin lay 10 um from the nearest VSS strap, and VSS dropped
# 1.613% there (signoff-clean-3). Over the partition M8 repeats every 10 um, VDD_MAC halfway between
# VSS straps, which puts a VSS strap on the pins' middle. M9 keeps 20 um with VDD_MAC 6 um east of
# VSS, since only one strap of each net fits under a pad.
set partition_m8_pitch [expr {$bump_pitch / 4.0}]
set partition_m8_step [expr {$partition_m8_pitch / 2.0}]
set partition_m9_pitch [expr {$bump_pitch / 2.0}]
set partition_m9_step 6.0

# Offsets count from the grid's lower-left corner to the first strap's centre.
proc mesh_offset {bump origin shift pitch} {
  set edge [expr {$bump + $shift - $origin}]
  return [expr {fmod(fmod($edge, $pitch) + $pitch, $pitch)}]
}

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.50 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {$core_step - $mesh_width}] -pitch $core_pitch \
  -offset [mesh_offset [lindex $rows 0] $core_ly -$core_step $core_pitch] -nets {VDD VSS}
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {$core_step - $mesh_width}] -pitch $core_pitch \
  -offset [mesh_offset [lindex $columns 0] $core_lx -$core_step $core_pitch] -nets {VDD VSS}

# Vias above M6 need a wider cut pitch than pdngen's default arrays, which
# break the kit's via spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMS
# Their VDD and VSS pins are M4 rows, crossed here by M5 straps.
define_pdn_grid -name sram -macro -cells {fakeram7_64x256} -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0 -nets {VDD VSS}
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# The four tag macros draw as much as a data macro on a sixth of its area, stacked in one column,
# and their M4 pins dropped 10 mV below the cells around them. They get M5 straps at half the
# pitch and M6 straps of their own down to each pin row.
define_pdn_grid -name tag -macro -cells {fakeram7_64x28} -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid tag -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.46 -nets {VDD VSS}
add_pdn_stripe -grid tag -layer M6 -width 0.288 -spacing 0.096 -pitch 1.152 -offset 0.3 -nets {VDD VSS}
add_pdn_connect -grid tag -layers {M4 M5}
add_pdn_connect -grid tag -layers {M5 M6}
add_pdn_connect -grid tag -layers {M6 M7} -cut_pitch 0.078

# KABRU_MAC
# Its grid ends in M7 pins. Over the partition M8 and M9 carry VDD_MAC and VSS
# only. VSS straps keep the core grid's tracks, and post_pdn.tcl joins them
# across the gap that pdngen leaves at the edge. VDD_MAC M9 straps take the
# third track of the pad, clear of every VDD strap.
set mac_lx [expr {[[$partition getBBox] xMin] / double($dbu)}]
set mac_ly [expr {[[$partition getBBox] yMin] / double($dbu)}]
define_pdn_grid -name partition -macro -instances u_mac -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid partition -layer M8 -width $partition_width -spacing [expr {$partition_m8_step - $partition_width}] \
  -pitch $partition_m8_pitch -offset [mesh_offset [lindex $rows 0] $mac_ly 0 $partition_m8_pitch] -nets {VSS VDD_MAC} \
  -extend_to_boundary
add_pdn_stripe -grid partition -layer M9 -width $partition_width -spacing [expr {$partition_m9_step - $partition_width}] \
  -pitch $partition_m9_pitch -offset [mesh_offset [lindex $columns 0] $mac_lx 0 $partition_m9_pitch] -nets {VSS VDD_MAC} \
  -extend_to_boundary
add_pdn_connect -grid partition -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid partition -layers {M8 M9} -cut_pitch 0.114
