# PINS OF RELEASE 1.0
# Every signal pin takes the shape, layer and place that it has in release 1.0's layout, so that the
# chip sees the same pins in the same order. The flow's pin placement after the first placement
# moves them again, so this runs once more ahead of the global placement.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set def [open $::env(RESPIN_PINS_DEF)]
set text [read $def]
close $def
if {![regexp {\nPINS [0-9]+ ;(.*?)\nEND PINS} $text -> pins]} {
  error "pins: no PINS section in $::env(RESPIN_PINS_DEF)"
}

set copied 0
foreach entry [split $pins ";"] {
  if {[string match "*USE POWER*" $entry] || [string match "*USE GROUND*" $entry]} {
    continue
  }
  if {![regexp {^\s*-\s+(\S+)\s} $entry -> name]} {
    continue
  }
  if {![regexp {LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer x0 y0 x1 y1]
      || ![regexp {(PLACED|FIXED) \( (-?\d+) (-?\d+) \) N} $entry -> status x y]} {
    error "pins: cannot read the pin $name"
  }
  set name [string map {"\\" ""} $name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "pins: release 1.0 has the pin $name, which the design lacks"
  }
  foreach old [$bterm getBPins] {
    odb::dbBPin_destroy $old
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
  $pin setPlacementStatus [expr {$status eq "FIXED" ? "FIRM" : "PLACED"}]
  incr copied
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [llength [$bterm getBPins]] == 0} {
    error "pins: [$bterm getName] has no pin in release 1.0's layout"
  }
}
puts "Pins copied from release 1.0: $copied"
