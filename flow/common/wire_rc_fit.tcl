# Writes the routed length of every signal net on each layer, and its vias, for wire_rc_fit.py.
# Generator of the fit of the layer capacitances in flow/kabru_mte/wire_rc.tcl: run by
# 'make wire-rc-fit-top' on the top's routed database, ahead of its ECO.
read_db $::env(KABRU_FIT_DB)
set out [open $::env(KABRU_FIT_WIRES) w]
set path [odb::dbWirePath]
set shape [odb::new_dbWirePathShape]
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
  set lengths [dict create]
  set vias [dict create]
  set paths [odb::new_dbWirePathItr]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set s [$shape cget -shape]
      if {[$s isVia]} {
        set via [$s getTechVia]
        dict incr vias [expr {$via ne "NULL" ? [$via getName] : "block"}]
      } else {
        set width [expr {min([$s getDX], [$s getDY])}]
        dict incr lengths [[$s getTechLayer] getName] [expr {max([$s getDX], [$s getDY]) - $width}]
      }
    }
  }
  puts $out "[$net getName]\t[llength [$net getITerms]]\t$lengths\t$vias"
}
close $out
