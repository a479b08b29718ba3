source [file join [file dirname [info script]] kit_libraries.tcl]
read_kit_libraries slow $::env(KABRU_SCRATCH)
foreach view $::env(KABRU_LIBS) {
  read_liberty $view
}
read_db $::env(KABRU_DB)
read_spef $::env(KABRU_SPEF)

# CONSTRAINTS
# The mode is read as sign-off reads it, on the extracted wires with the tree built, so that every
# port budget counts from the mean clock arrival at the registers. write_sdc then gives the
# constraints with every value as a number.
set ::env(SIGNOFF_MODE) $::env(KABRU_MODE)
set ::clock_tree_built 1
read_sdc $::env(KABRU_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(KABRU_OUT)
