source [file join [file dirname [info script]] place_gates.tcl]

# SETUP REPAIR
# The port budgets and the partition's views hold from placement on, so setup is
# repaired here. Hold waits for the clock tree, whose skew it depends on.
estimate_parasitics -placement

# The margin covers the few picoseconds that legalization costs afterwards.
repair_timing -setup -setup_margin 10 -repair_tns 100

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns

source [file join [file dirname [info script]] .. common place_checks.tcl]
