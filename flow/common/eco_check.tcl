source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_load.tcl]
read_extracted $eco_spef

# CONSTRAINTS
# One mode at one corner, as sign-off times them. The constraints are read after the extracted
# wires, so that the port budgets count from the tree's mean arrival on them at this corner, and
# from the built tree, as in the clock tree step. The ECO reads them as written here, with their
# reference pins.
set scene [lindex $eco_scenes 0]
set ::clock_tree_built 1
read_sdc [file join [file dirname $::env(KABRU_FLOW_SDC)] $::env(DESIGN_NAME)_$::env(KABRU_MODES).sdc]
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco_$scene.sdc

# The ECO runs only where the extracted wires break a limit in some mode at some corner.
set slew [violations max_slew $scene]
set capacitance [violations max_capacitance $scene]
set setup [sta::worst_slack_scene [sta::find_scene $scene] max]
set hold [sta::worst_slack_scene [sta::find_scene $scene] min]
puts "ECO check $scene: $slew slew and $capacitance capacitance violations"
report_worst_slack -max
report_worst_slack -min

# A fault that the detailed route left calls for the ECO too, which routes its nets again.
set route_report $eco_faults
if {![file exists $route_report]} {
  utl::error FLW 962 "eco_check: no detailed route report at $route_report"
}
set file [open $route_report r]
set route_faults [regexp -all {violation type:} [read $file]]
close $file
puts "ECO check $scene: $route_faults faults left by the detailed route"
set needed [expr {$slew > 0 || $capacitance > 0 || $setup < 0 || $hold < 0 || $route_faults > 0}]
set file [open $::env(RESULTS_DIR)/5_4_eco_needed_$scene w]
puts $file $needed
close $file
