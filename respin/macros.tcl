# OUTLINE
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_west [ord::dbu_to_microns [$core xMin]]
set core_south [ord::dbu_to_microns [$core yMin]]
set core_east [ord::dbu_to_microns [$core xMax]]
set core_north [ord::dbu_to_microns [$core yMax]]
set die [$block getDieArea]
set notch_x [expr {[ord::dbu_to_microns [$die dx]] / 2}]
set notch_y [expr {[ord::dbu_to_microns [$die dy]] / 2}]
set arm_east [expr {$notch_x - $core_west}]
set halo $::env(MACRO_HALO)

# Macros that stand back to back keep more than the 0.072 um that M4 wants between their
# obstructions, after the shift of up to one M5 pitch that place makes.
set back 0.12

# The instances of one macro in the order of their names, so that way 0 and slice 0 come first.
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }
}

proc macro_width {inst} {
  ord::dbu_to_microns [[$inst getMaster] getWidth]
}

proc macro_height {inst} {
  ord::dbu_to_microns [[$inst getMaster] getHeight]
}

# Every macro has its pins on M4 along its west side, so MY and R180 turn them to the east. Macros only
# mirror.
# Each macro also moves west by less than an M5 pitch, so that an M5 track runs 0.012 um outside the
# edge with its pins and none over them. With a track over its pins, the router's M4 wire ends there
# broke the spacing to the supply rails of fakeregfile_128x64, which stop 0.048 um from that edge.
proc place {inst x y orient} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M5]]
  set tracks [$grid getGridX]
  set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set width [[$inst getMaster] getWidth]
  set east [expr {$orient in {MY R180}}]
  set outside [ord::microns_to_dbu [expr {$east ? 0.012 : -0.012}]]
  set edge [expr {[ord::microns_to_dbu $x] + ($east ? $width : 0) + $outside}]
  set track [expr {[lindex $tracks 0] + $pitch * int(floor(double($edge - [lindex $tracks 0]) / $pitch))}]
  set x [expr {$x - [ord::dbu_to_microns [expr {$edge - $track}]]}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# Places macros west to east from x. Each entry is a list of insts stacked north to south from top,
# the orientation, and the space to the next entry. Stacked macros stand a little apart, so that the
# M4 wires from the pins next to the joint keep their spacing to the other macro. place_macro puts
# each pin row on an M4 track, which can move a macro up by half a track, so top stays that much
# below any edge.
proc place_row {x top entries} {
  set stack_gap 0.96
  foreach entry $entries {
    lassign $entry stack orient space
    set y [expr {$top - 0.024}]
    foreach inst $stack {
      set y [expr {$y - [macro_height $inst]}]
      place $inst $x $y $orient
      set y [expr {$y - $stack_gap}]
    }
    set x [expr {$x + [macro_width [lindex $stack 0]] + $space}]
  }
}

set tags [macros_of fakeram_256x64]
set states [macros_of fakeram_256x128]
set slices [macros_of fakeregfile_64x64]
set reorders [macros_of fakeregfile_128x64]

# EXCHANGE LOOKUP
# Tag and state SRAMs fill the north of the west arm, flush with the north and west core edges, in
# three pairs whose pins face a shared channel: state 0 and 1, the four tags, state 2 and 3. The way
# compare and select sit in the channels and under the row, on the way to the session table.
set lookup_width [expr {4 * [macro_width [lindex $states 0]] + 2 * [macro_width [lindex $tags 0]]}]
set lookup_channel [expr {($arm_east - $core_west - 3 * $back - $lookup_width) / 3}]
place_row [expr {$core_west + $back}] $core_north [list \
  [list [list [lindex $states 0]] MY $lookup_channel] \
  [list [list [lindex $states 1]] R0 $back] \
  [list [lrange $tags 0 1] MY $lookup_channel] \
  [list [lrange $tags 2 3] R0 $back] \
  [list [list [lindex $states 2]] MY $lookup_channel] \
  [list [list [lindex $states 3]] R0 0]]

# PAYLOAD DELAY
# The eight slices keep release 1.0's order and x, between the parser and the pay_* pins, but stand
# on the south core edge. Release 1.0 had 14 um of rows under them, and the receive data fanned east
# over the row on M6 alone, which overflowed global routing. On the edge, the write data come down
# into the channels from the rows north of the row, where M2, M4 and M6 are free, and each channel
# stands over the pay_* pins of the slices that face it, so the output registers reach them straight
# down. Slice 0 faces west instead, to the receive input register beside the rx_* pins that carry
# its bytes, which lie lowest on the west edge, so its write data no longer cross it. It is also
# flipped north to south, which puts its read data pins at the top of its edge, from where they
# reach its pay_* pins east of it over the slice rather than under it.
set slice_width [macro_width [lindex $slices 0]]
set slice_channel 9.0
set slice_span [expr {8 * $slice_width + 4 * $slice_channel + 3 * $back}]
set slice_west [expr {$notch_x - $halo - $slice_span}]
set edge_room 0.1
set slice_top [expr {$core_south + $edge_room + 0.024 + [macro_height [lindex $slices 0]]}]
set entries {}
foreach {even odd} $slices {
  set orient [expr {$even eq [lindex $slices 0] ? "MX" : "MY"}]
  lappend entries [list [list $even] $orient $slice_channel] [list [list $odd] R0 $back]
}
place_row $slice_west $slice_top $entries

# DESCRIPTOR REORDER BUFFER
# Both halves face one channel in the south-east corner, next to the ordering unit and the desc_* pins.
set reorder_width [macro_width [lindex $reorders 0]]
set reorder_channel 9.0
set reorder_west [expr {$core_east - 2 * $reorder_width - $reorder_channel}]
place_row $reorder_west [expr {$core_south + $edge_room + 0.024 + [macro_height [lindex $reorders 0]]}] [list \
  [list [list [lindex $reorders 0]] MY $reorder_channel] \
  [list [list [lindex $reorders 1]] R0 0]]
