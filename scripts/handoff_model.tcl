# Run by scripts/handoff_check.py: sta -no_init -no_splash -exit scripts/handoff_model.tcl, with
# KABRU_HANDOFF and KABRU_LEVEL set. Prints a MODEL line and the PIN lines of each corner's model,
# and ends with "RESULT level" or "ERROR level reason".
set level $::env(KABRU_LEVEL)

proc stop {text} {
  puts "ERROR $::level $text"
  exit 1
}

foreach corner {slow typical fast} {
  set name ${level}_$corner
  if {[catch {read_liberty $::env(KABRU_HANDOFF)/$level/$name.lib} message]} {
    stop "$name.lib: $message"
  }
  set cells [get_lib_cells -quiet $name/*]
  if {[llength $cells] != 1 || [get_name [lindex $cells 0]] ne $level} {
    stop "$name.lib holds [llength $cells] cells, not $level alone"
  }
  set cell [lindex $cells 0]
  set ports [$cell liberty_port_iterator]
  set pins 0
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        set member [$members next]
        puts "PIN $corner [get_name $member] [get_property $member direction]"
        incr pins
      }
      $members finish
    } else {
      puts "PIN $corner [get_name $port] [get_property $port direction]"
      incr pins
    }
  }
  $ports finish
  puts "MODEL $corner library $name cell [get_name $cell] area [format %.1f [get_property $cell area]] pins $pins"
}
puts "RESULT $level"
