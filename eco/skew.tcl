# USEFUL SKEW
# A register that still misses setup, while every path that it launches has time to spare, gets a
# later clock. The late registers of one leaf net share one delay buffer ahead of their clock pins,
# and the hold repair that follows pays for what their inputs lose.
set skew_margin [sta::time_ui_sta $::env(ECO_SETUP_MARGIN)]
set skew_room [sta::time_ui_sta $::env(ECO_SKEW_ROOM)]
set late [dict create]
foreach end [find_timing_paths -path_delay max -slack_max $skew_margin -group_path_count 1000 -endpoint_path_count 1] {
  set register [[$end pin] instance]
  set clock_pin [$register find_pin CLK]
  if {![$end is_check] || $clock_pin eq "NULL"} {
    continue
  }
  set room 1.0
  foreach path [find_timing_paths -from $register -path_delay max -group_path_count 1] {
    set room [expr {min($room, [$path slack])}]
  }
  if {$room >= $skew_room} {
    dict set late [get_full_name [$clock_pin net]] [get_full_name $clock_pin] $register
  }
}

# A buffer drives at most ECO_SKEW_LOADS clock pins, so that the clock slew at its registers stays
# under the specification's limit with the kit's raised wire capacitance: one BUFx2 ahead of 20
# registers gave 69 ps at the typical corner. The late registers of a leaf net are sorted by x and cut
# into groups of that size, each with its own buffer at the group's centre.
set skew_registers 0
set skew_buffers 0
dict for {net registers} $late {
  set placed {}
  dict for {pin register} $registers {
    set location [[sta::sta_to_db_inst $register] getLocation]
    lappend placed [list $pin [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]]
  }
  set placed [lsort -real -index 1 [lsort -real -index 2 $placed]]
  for {set first 0} {$first < [llength $placed]} {incr first $::env(ECO_SKEW_LOADS)} {
    set group [lrange $placed $first [expr {$first + $::env(ECO_SKEW_LOADS) - 1}]]
    set x 0.0
    set y 0.0
    set pins {}
    foreach entry $group {
      lappend pins [lindex $entry 0]
      set x [expr {$x + [lindex $entry 1]}]
      set y [expr {$y + [lindex $entry 2]}]
    }
    set count [llength $group]
    insert_buffer -buffer_cell $::env(ECO_SKEW_CELL) -load_pins $pins \
      -location [list [expr {$x / $count}] [expr {$y / $count}]] -buffer_name eco_skew -net_name eco_skew
    incr skew_registers $count
    incr skew_buffers
  }
}
puts "ECO: $skew_buffers skew buffers on [dict size $late] leaf nets, ahead of $skew_registers registers"
