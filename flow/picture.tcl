foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# About 900 pixels across the die
set block [ord::get_db_block]
set width [ord::dbu_to_microns [[$block getBBox] getDX]]
set ::picture_resolution [expr {$width / 900.0}]

# MACRO GROUPS
# Each group is outlined in its own colour and named over its middle.
proc group_box {master} {
  set box {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set b [$inst getBBox]
    set edges [lmap v [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]] { ord::dbu_to_microns $v }]
    if {$box eq {}} {
      set box $edges
    } else {
      set box [list [expr {min([lindex $box 0], [lindex $edges 0])}] [expr {min([lindex $box 1], [lindex $edges 1])}] \
        [expr {max([lindex $box 2], [lindex $edges 2])}] [expr {max([lindex $box 3], [lindex $edges 3])}]]
    }
  }
  return $box
}

proc highlight_master {master group} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      gui::highlight_inst [$inst getName] $group
    }
  }
}

# PIN EDGES
# The middle of the pins of one interface, to place its name just outside the die.
proc pin_middle {pattern} {
  set xs {}
  set ys {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$term getName]]} continue
    set b [$term getBBox]
    lappend xs [ord::dbu_to_microns [expr {([$b xMin] + [$b xMax]) / 2}]]
    lappend ys [ord::dbu_to_microns [expr {([$b yMin] + [$b yMax]) / 2}]]
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  list [lindex $xs [expr {[llength $xs] / 2}]] [lindex $ys [expr {[llength $ys] / 2}]]
}

proc label_box {box text} {
  lassign $box x0 y0 x1 y1
  gui::add_label [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $text center white 16
}

proc draw_picture {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  # The dense lower layers would hide the rest, so the wiring is shown on M6 and M7 only.
  foreach layer {M1 M2 M3 M4 M5 V1 V2 V3 V4 V5} {
    gui::set_display_controls "Layers/$layer" visible false
  }
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Labels" visible true

  highlight_master fakeram_256x128 0
  highlight_master fakeram_256x64 1
  highlight_master fakeregfile_64x64 2
  highlight_master fakeregfile_128x64 3
  label_box [group_box fakeram_256x128] "exchange lookup: tag and state SRAMs"
  label_box [group_box fakeregfile_64x64] "payload delay slices"
  label_box [group_box fakeregfile_128x64] "reorder"

  set block [ord::get_db_block]
  set die [$block getDieArea]
  set east [ord::dbu_to_microns [$die xMax]]
  set north [ord::dbu_to_microns [$die yMax]]
  set corners [llength [[$block getDieAreaPolygon] getPoints]]

  # L OUTLINE
  # Each name stands a few microns inside the die from its pins, or in the notch for reg_*.
  if {$corners > 4} {
    gui::add_label [expr {$east * 0.75}] [expr {$north * 0.75}] "notch (PCIe DMA)" center white 16
    gui::add_label [expr {$east * 0.25}] [expr {$north * 0.56}] "west arm" center yellow 16
    gui::add_label [expr {$east * 0.75}] [expr {$north * 0.44}] "south arm" center yellow 16
    foreach {pattern text dx dy anchor} {rx_* "rx_*" 4 0 {left center} xi_* "xi_*" 4 0 {left center}
                                          pay_* "pay_*" 0 4 {bottom center} desc_* "desc_*" 0 4 {bottom center}
                                          reg_* "reg_*" 0 3 {bottom center} scan_* "scan_*" 0 -4 {top center}} {
      lassign [pin_middle $pattern] x y
      gui::add_label [expr {$x + $dx}] [expr {$y + $dy}] $text $anchor cyan 18
    }
    save_image -resolution $::picture_resolution $::env(PICTURE_PNG)
    return
  }

  # RECTANGLE
  # Each name stands a few microns inside the die from the edge that its pins are on.
  foreach pattern {rx_* xi_* pay_* desc_* reg_* scan_* clk} {
    lassign [pin_middle $pattern] x y
    set edges [list [list $x 4 0 {left center}] [list [expr {$east - $x}] -4 0 {right center}] \
      [list $y 0 4 {bottom center}] [list [expr {$north - $y}] 0 -4 {top center}]]
    lassign [lindex [lsort -real -index 0 $edges] 0] - dx dy anchor
    gui::add_label [expr {$x + $dx}] [expr {$y + $dy}] $pattern $anchor cyan 18
  }
  save_image -resolution $::picture_resolution $::env(PICTURE_PNG)
}

gui::show draw_picture false
