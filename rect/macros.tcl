# RELEASE 3.0'S PLAN FIRST
# Its lookup group stands against the north and west core edges, as the rectangle wants it, and is
# kept exactly. The payload-delay row and the reorder pair then move.
source $::env(RESPIN_DIR)/macros.tcl
foreach inst [concat $slices $reorders] {
  $inst setPlacementStatus PLACED
}

# DESCRIPTOR REORDER BUFFER
# Both halves face one channel in the south-west corner, beside the desc_* pins and the ordering unit.
place_row [expr {$core_west + $back}] [expr {$core_south + $edge_room + 0.024 + [macro_height [lindex $reorders 0]]}] [list \
  [list [list [lindex $reorders 0]] MY $reorder_channel] \
  [list [list [lindex $reorders 1]] R0 0]]

# PAYLOAD DELAY
# The eight slices stand on the south core edge in the east half, under the pay_* pins, so that the
# payload runs straight down from the receive input register under the rx_* pins. Each pair faces
# one channel, as in release 3.0, and the row ends at the east core edge.
set slice_east $core_east
set slice_west [expr {$slice_east - $slice_span}]
set entries {}
foreach {even odd} $slices {
  lappend entries [list [list $even] MY $slice_channel] [list [list $odd] R0 $back]
}
place_row $slice_west $slice_top $entries

foreach inst [concat $tags $states $slices $reorders] {
  set box [$inst getBBox]
  puts [format "macro %s %s at (%.3f, %.3f) to (%.3f, %.3f)" [$inst getName] [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
