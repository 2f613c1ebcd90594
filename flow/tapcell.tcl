# Taps double as end caps, so every row piece beside a macro has one at each end.
tapcell \
  -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_HALO) \
  -halo_width_y $::env(MACRO_HALO)

# SHORT ROWS
# A row piece that is left without a tap gets one at its west end.
set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    lassign [$inst getLocation] x y
    dict lappend taps_by_row $y $x
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set covered 0
  if {[dict exists $taps_by_row $y]} {
    foreach x [dict get $taps_by_row $y] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set covered 1
        break
      }
    }
  }
  if {!$covered && [$box dx] >= [$tap_master getWidth]} {
    set inst [odb::dbInst_create $block $tap_master "TAP_SHORT_ROW_$added"]
    $inst setOrient [$row getOrient]
    $inst setLocation [$box xMin] $y
    $inst setPlacementStatus FIRM
    incr added
  }
}
puts "Taps added in short rows: $added"
