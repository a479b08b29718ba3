# Run by scripts/handoff_check.py: sta -no_init -no_splash -exit scripts/handoff_timing.tcl, with
# KABRU_HANDOFF, KABRU_LEVEL, KABRU_MODE, KABRU_CORNER, KABRU_SCRATCH and FLOW_HOME set.
# The last line is "RESULT level mode corner figures..." or "ERROR level mode corner reason".
set level $::env(KABRU_LEVEL)
set mode $::env(KABRU_MODE)
set corner $::env(KABRU_CORNER)
set views $::env(KABRU_HANDOFF)/$level

proc stop {text} {
  puts "ERROR $::level $::mode $::corner $text"
  exit 1
}

# LIBRARIES
source [file join [file dirname [info script]] .. flow common kit_libraries.tcl]
if {[catch {read_kit_libraries $corner $::env(KABRU_SCRATCH)} message]} {
  stop $message
}
if {$level eq "kabru_mte"} {
  read_liberty $::env(KABRU_HANDOFF)/kabru_mac/kabru_mac_$corner.lib
}
set_cmd_units -time ps -capacitance fF

# NETLIST AND PARASITICS
read_verilog $views/$level.v
if {![link_design $level]} {
  stop "$level.v does not link"
}
read_spef $views/$level.spef

# CONSTRAINTS
# The mode's SDC alone, with nothing of the checkout or of sign-off around it. Every message that
# reading it gives counts against it.
sta::redirect_string_begin
set failed [catch {read_sdc $views/${level}_$mode.sdc} message]
set messages [sta::redirect_string_end]
puts $messages
if {$failed} {
  stop "${level}_$mode.sdc: $message"
}
set sdc_messages [regexp -all -line {^(?:Warning|Error)} $messages]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# CHECKS
# A driver without parasitics counts only where its net has a load, since the tree's dummy loads
# drive nothing.
puts "\nhand-off timing of $level, mode $mode, corner $corner: [llength [get_cells *]] cells, [llength [get_ports *]] ports"
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
foreach name [split $annotation "\n"] {
  set name [string trim $name]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    incr unannotated
    puts "unannotated driver $name not found"
  } elseif {[$pin net] ne "NULL" && [llength [sta::net_load_pins [$pin net]]] > 0} {
    incr unannotated
    puts "unannotated driver $name"
  }
}
puts "[lindex [split [string trim $annotation] "\n"] 0] $unannotated of them with loads"

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -generated_clocks -loops
set setup_text [sta::redirect_string_end]
puts $setup_text
set unconstrained 0
regexp {There (?:is|are) (\d+) unconstrained endpoints?} $setup_text -> unconstrained
set unclocked 0
regexp {There (?:is|are) (\d+) register/latch pins? with no clock} $setup_text -> unclocked
set setup_warnings [regexp -all -line {^Warning} $setup_text]

set figures {}
foreach side {max min} {
  set check [dict get {max setup min hold} $side]
  set count 0
  foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    if {[sta::time_sta_ui [$end slack]] < 0} {
      incr count
    }
  }
  puts "\nworst $check path"
  report_checks -path_delay $side -fields {slew cap input_pins} -digits 1
  report_tns -[dict get {max max min min} $side] -digits 1
  lappend figures $check [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd $side]]] \
    ${check}_endpoints $count ${check}_tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
}

lappend figures ports [llength [get_ports *]] sdc_messages $sdc_messages unannotated $unannotated
lappend figures unconstrained $unconstrained unclocked $unclocked setup_warnings $setup_warnings
puts "RESULT $level $mode $corner $figures"
