read_db $::env(CONGESTION_ODB)

# GCELL GRID
# The router keeps each gcell's capacity and usage per layer in the database at the end of the
# stage. Usage counts blocked tracks and the layer adjustment as used, so a gcell is over capacity
# exactly where usage exceeds capacity.
set block [ord::get_db_block]
set grid [$block getGCellGrid]
if {$grid eq "NULL" || $grid eq ""} {
  puts "FAIL congestion grid: $::env(CONGESTION_ODB) holds no gcell grid"
  exit 1
}
set xs [$grid getGridX]
set ys [$grid getGridY]
set die [$block getDieArea]

set out [open $::env(CONGESTION_GRID) w]
puts $out "units [$block getDefUnits]"
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $out "x $xs"
puts $out "y $ys"
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getRoutingLevel] < 1} continue
  puts $out "layer [$layer getName] [$layer getDirection]"
  for {set j 0} {$j < [llength $ys]} {incr j} {
    set row {}
    for {set i 0} {$i < [llength $xs]} {incr i} {
      lappend row "[$grid getCapacity $layer $i $j]/[$grid getUsage $layer $i $j]"
    }
    puts $out $row
  }
}
puts $out "end"
close $out
puts "congestion grid: [llength $xs] x [llength $ys] gcells written to $::env(CONGESTION_GRID)"
