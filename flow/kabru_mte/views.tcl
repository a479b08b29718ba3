set corner $::env(KABRU_CORNER)
set views $::env(KABRU_VIEWS)
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tag [dict get {slow SS typical TT fast FF} $corner]
foreach vt {L R SL} {
  foreach file {AO_%s_211120.lib.gz INVBUF_%s_220122.lib.gz OA_%s_211120.lib.gz SIMPLE_%s_211120.lib.gz SEQ_%s_220123.lib} {
    read_liberty $platform/asap7sc7p5t_[format $file ${vt}VT_${tag}_nldm]
  }
}
read_liberty $platform/fakeram7_64x256.lib
read_liberty $platform/fakeram7_64x28.lib
read_liberty $::env(KABRU_MAC_VIEWS)/kabru_mac_$corner.lib
read_db $::env(KABRU_DB)

# CONSTRAINTS
# write_timing_model counts a clock port's driving cell into every arc, so the views are written
# from a copy of the functional constraints without set_driving_cell.
set source [open $::env(KABRU_SDC) r]
set kept {}
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    lappend kept $line
  }
}
close $source
set copy $views/read_[file rootname [file tail $::env(KABRU_SDC)]]_$corner.sdc
set file [open $copy w]
puts $file [join $kept "\n"]
close $file
set ::clock_tree_built 1
read_sdc $copy

# PARASITICS
# ASAP7 has one set of extraction rules, so the flow's SPEF serves every corner.
read_spef $::env(KABRU_SPEF)
set_propagated_clock [all_clocks]

# VIEWS
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/kabru_mte.lef
}
write_timing_model -library_name kabru_mte_$corner $views/kabru_mte_$corner.lib
