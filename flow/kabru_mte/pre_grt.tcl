# LEGALIZATION AFTER GLOBAL-ROUTE REPAIR
# Thirty-two nets run from the memory-controller response registers on the east side to the
# system-cache side above the partition's south edge. Repair at global route buffers them along a
# straight line over kabru_mac, which has no rows, and the stock legalizer searches only 100 rows
# around a cell, so it stopped with DPL-0036. Here it may move a cell 100 um across and 60 um up or
# down, which puts those buffers on the partition's south edge, where their wires run.
if {[info commands stock_detailed_placement] eq ""} {
  rename detailed_placement stock_detailed_placement
  proc detailed_placement {args} {
    stock_detailed_placement -max_displacement {100 60} {*}$args
  }
}
