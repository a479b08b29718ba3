source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

# Port budgets count from the built tree, as in the clock tree step.
set ::clock_tree_built 1
source $::env(KABRU_FLOW_SDC)
set_propagated_clock [all_clocks]

# EXTRACTION
# The routed wires are extracted here, in a session of their own, because extraction drops the
# router's patches from the database that it reads and the ECO keeps most wires. The ECO reads
# this SPEF and runs only where it breaks a limit.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_check.spef
read_spef $::env(RESULTS_DIR)/5_4_eco_check.spef

set slew [sta::max_slew_violation_count]
set capacitance [sta::max_capacitance_violation_count]
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts "ECO check: $slew slew and $capacitance capacitance violations"
report_worst_slack -max
report_worst_slack -min
set needed [expr {$slew > 0 || $capacitance > 0 || $setup < 0 || $hold < 0}]
set file [open $::env(RESULTS_DIR)/5_4_eco_needed w]
puts $file $needed
close $file
