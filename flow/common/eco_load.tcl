source [file join [file dirname [info script]] kit_libraries.tcl]

# LIBRARIES
# Each corner of KABRU_ECO_CORNERS reads the flow's list for that corner, its sequential views from
# copies that keep the registers behind a clock gate clocked in scan_shift. Without them the ECO of
# signoff-clean-3 did not see the configuration registers' hold in scan_shift, which sign-off then
# found at -5.2 ps.
source_env_var_if_exists PLATFORM_TCL
set eco_corners $::env(KABRU_ECO_CORNERS)
set corner_libs [dict create]
foreach corner $eco_corners {
  set libs {}
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    if {[string match *_SEQ_* [file tail $lib]]} {
      set lib [clock_gate_view $lib [file join $::env(OBJECTS_DIR) eco_lib $corner]]
    }
    lappend libs $lib
  }
  dict set corner_libs $corner $libs
  foreach lib $libs {
    read_liberty $lib
  }
}

# SCENES
# Each mode of KABRU_MODES at each corner of KABRU_ECO_CORNERS is a mode of its own with one scene,
# named MODE_CORNER, whose constraints the check at that corner wrote. With the three corners in
# one mode and the constraints read in one session, func's hold on the wires of signoff-clean-3
# read 4.5 ps worse at the fast corner and 8 ps worse at the slow corner than sessions of one
# corner. With one scene a mode, every scene reads as its own session does. The scenes are made
# before the wire RC is set, because the estimator sizes its tables by the scenes that exist then.
set eco_scenes {}
foreach mode $::env(KABRU_MODES) {
  foreach corner $eco_corners {
    set_mode ${mode}_$corner
    define_scene ${mode}_$corner -mode ${mode}_$corner -liberty [dict get $corner_libs $corner]
    lappend eco_scenes ${mode}_$corner
  }
}

# ROUNDS
# The first round works on the detailed route's database, its extracted wires and the faults that
# the route left. A further round works on the database that the round before it wrote, the wires
# that it extracted after its route and the faults that its route left (the ECO steps of the
# Makefile). Names count from the results and reports folders, and each round has its own log.
proc eco_input {name default} {
  if {[env_var_exists_and_non_empty $name]} {
    return $::env($name)
  }
  return $default
}
set eco_db [eco_input KABRU_ECO_DB 5_3_fillcell.odb]
set eco_spef $::env(RESULTS_DIR)/[eco_input KABRU_ECO_SPEF 5_4_eco_check.spef]
set eco_faults $::env(REPORTS_DIR)/[eco_input KABRU_ECO_FAULTS 5_route_drc.rpt]
set eco_log $::env(LOG_DIR)/[eco_input KABRU_ECO_LOG 5_4_eco.log]

read_db {*}[hier_options] $::env(RESULTS_DIR)/$eco_db

if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# read_spef without a scene annotates one scene alone, and the others keep the placement's estimate.
# On the wires of signoff-clean-3 the fast scene then read 5 slew faults, where a session of the
# fast corner read 75. ASAP7 has one set of extraction rules, so one SPEF serves every corner.
proc read_extracted {spef} {
  foreach scene $::eco_scenes {
    read_spef -corner $scene $spef
  }
}

# Worst setup and hold slack, and the slew and capacitance faults, of every scene.
proc violations {check scene} {
  sta::redirect_string_begin
  report_check_types -$check -violators -scenes $scene -max_count 1000000
  return [regexp -all {\(VIOLATED\)} [sta::redirect_string_end]]
}
proc report_scenes {title} {
  foreach scene $::eco_scenes {
    set setup [expr {[sta::worst_slack_scene [sta::find_scene $scene] max] * 1e12}]
    set hold [expr {[sta::worst_slack_scene [sta::find_scene $scene] min] * 1e12}]
    puts [format "%s %s: setup %.2f ps, hold %.2f ps, %d slew and %d capacitance violations" $title $scene \
      $setup $hold [violations max_slew $scene] [violations max_capacitance $scene]]
  }
}
