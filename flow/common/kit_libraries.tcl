# OpenSTA passes no rising edge through an ICG whose ENA or SE is held at 1, because the condition
# on its falling-only arc disables the default arc. A SEQ view is therefore read from a copy
# without that condition, so that registers behind a clock gate held open in shift mode stay clocked.
proc clock_gate_view {lib scratch} {
  set name [file tail $lib]
  set source [open $lib r]
  set text [read $source]
  close $source
  if {[regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text] == 0} {
    error "$name has no clock gate arc to open"
  }
  file mkdir $scratch
  set copy [open $scratch/$name w]
  puts -nonewline $copy $text
  close $copy
  return $scratch/$name
}

# Every threshold-voltage flavour of the kit at one corner, and the SRAMs' views.
proc read_kit_libraries {corner scratch} {
  set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set tag [dict get {slow SS typical TT fast FF} $corner]
  foreach vt {L R SL} {
    foreach file {AO_%s_211120.lib.gz INVBUF_%s_220122.lib.gz OA_%s_211120.lib.gz SIMPLE_%s_211120.lib.gz} {
      read_liberty $platform/asap7sc7p5t_[format $file ${vt}VT_${tag}_nldm]
    }
    read_liberty [clock_gate_view $platform/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib $scratch]
  }
  read_liberty $platform/fakeram7_64x256.lib
  read_liberty $platform/fakeram7_64x28.lib
}
