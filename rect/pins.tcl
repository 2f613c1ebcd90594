# PINS OF AN EARLIER RELEASE
# When RECT_PIN_FILE names a list of pins, every signal pin takes the layer and box that it gives, is
# made firm, and nothing places it again.
if {[info exists ::env(RECT_PIN_FILE)] && $::env(RECT_PIN_FILE) ne ""} {
  source $::env(RECT_PIN_FILE)
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set kept 0
  foreach {name layer x0 y0 x1 y1} $kept_pins {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pins: $::env(RECT_PIN_FILE) has the pin $name, which the design lacks"
    }
    foreach old [$bterm getBPins] {
      odb::dbBPin_destroy $old
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [$tech findLayer $layer] [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
      [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
    $pin setPlacementStatus FIRM
    incr kept
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND" && [llength [$bterm getBPins]] == 0} {
      error "pins: [$bterm getName] has no pin in $::env(RECT_PIN_FILE)"
    }
  }
  puts "Pins kept from $::env(RECT_PIN_FILE): $kept"
  return
}

# PIN PLAN
# Every group keeps to the edge that the chip gives it. Along an edge the groups stand over the units
# that they serve. The first run places them on the floorplan, and the run ahead of the global
# placement places them again next to their cells as the first placement put them, within the same
# spans.
set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
set middle [expr {$width / 2}]

proc span {from to} {
  format "%.3f-%.3f" $from $to
}

# NORTH EDGE
# The exchange install port stands over the lookup group, the receive port over the parser.
set_io_pin_constraint -pin_names [get_ports {xi_*}] -region top:[span 4 [expr {$middle - 6}]]
set_io_pin_constraint -pin_names [get_ports {rx_*}] -region top:[span [expr {$middle + 4}] [expr {$width - 4}]]

# SOUTH EDGE
set_io_pin_constraint -pin_names [get_ports {desc_*}] -region bottom:[span $::env(DESC_PINS_WEST) [expr {$middle - 4}]]
set_io_pin_constraint -pin_names [get_ports {pay_*}] -region bottom:[span [expr {$middle + 4}] [expr {$width - 4}]]

# EAST AND WEST EDGES
# The scan ports stand south of the lookup group, whose 85 um stand against the west edge.
set_io_pin_constraint -pin_names [get_ports {reg_*}] -region right:[span 4 [expr {$height - 4}]]
set_io_pin_constraint -pin_names [get_ports {scan_*}] -region left:[span 4 [expr {$height - 92}]]

# CLOCK AND CORE RESET
# Both enter at the middle of the north edge, so that the clock root and the shift mode's reset tree
# start nearest the centre of the cells. Each stands on an M5 track by hand, and place_pins leaves
# them there.
proc track_near {layer value} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set wanted [ord::microns_to_dbu $value]
  set best {}
  foreach track [$grid getGridX] {
    if {$best eq "" || abs($track - $wanted) < abs($best - $wanted)} {
      set best $track
    }
  }
  ord::dbu_to_microns $best
}

foreach {name offset} {clk -1.0 rst_n 1.0} {
  place_pin -pin_name $name -layer M5 -pin_size {0.024 0.084} \
    -location [list [track_near M5 [expr {$middle + $offset}]] [expr {$height - 0.042}]]
}

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}
