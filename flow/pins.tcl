# OUTLINE
set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
set notch_x [expr {$width / 2}]
set notch_y [expr {$height / 2}]

proc span {from to} {
  format "%.3f-%.3f" $from $to
}

# WEST EDGE
set_io_pin_constraint -pin_names [get_ports {rx_*}] -region left:[span 4 [expr {$notch_y - 2}]]
set_io_pin_constraint -pin_names [get_ports {xi_*}] -region left:[span [expr {$notch_y + 2}] [expr {$height - 4}]]

# SOUTH EDGE
set_io_pin_constraint -pin_names [get_ports {pay_*}] -region bottom:[span 4 [expr {$notch_x - 2}]]
set_io_pin_constraint -pin_names [get_ports {desc_*}] -region bottom:[span [expr {$notch_x + 0.4 * $notch_x}] [expr {$width - 4}]]

# NORTH EDGE OF THE WEST ARM
set_io_pin_constraint -pin_names [get_ports {scan_*}] -region top:[span 4 [expr {$notch_x - 4}]]

# NOTCH EDGES
# The register port sits on the notch's horizontal inner edge, over the register front end. Clock and
# core reset enter on the same edge next to the inner corner, which is nearest the centre of the
# cells, so the tree root is central. place_pin would push these pins onto the bounding box, so each
# is placed on a track by hand. The router takes the notch as a wide obstruction, which wants 0.072 um
# of M5 spacing, so each pin stands 0.1 um inside the edge.
proc track_near {layer axis value} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set wanted [ord::microns_to_dbu $value]
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $wanted) < abs($best - $wanted)} {
      set best $track
    }
  }
  ord::dbu_to_microns $best
}

# The pin's shape on M5 is 0.024 um wide and 0.084 um long, the least that the layer takes.
proc place_on_notch {name x edge_y} {
  place_pin -pin_name $name -layer M5 -pin_size {0.024 0.084} \
    -location [list [track_near M5 x $x] [expr {$edge_y - 0.1 - 0.042}]]
}

place_on_notch clk [expr {$notch_x + 1.0}] $notch_y
place_on_notch rst_n [expr {$notch_x + 2.0}] $notch_y
set reg_pins [get_ports {reg_*}]
set pitch [expr {0.6 * $notch_x / [llength $reg_pins]}]
set x [expr {$notch_x + 0.2 * $notch_x}]
foreach pin $reg_pins {
  place_on_notch [get_name $pin] $x $notch_y
  set x [expr {$x + $pitch}]
}

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}
