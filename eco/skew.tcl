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

set skew_registers 0
dict for {net registers} $late {
  set x 0.0
  set y 0.0
  dict for {pin register} $registers {
    set location [[sta::sta_to_db_inst $register] getLocation]
    set x [expr {$x + [ord::dbu_to_microns [lindex $location 0]]}]
    set y [expr {$y + [ord::dbu_to_microns [lindex $location 1]]}]
  }
  set count [dict size $registers]
  insert_buffer -buffer_cell $::env(ECO_SKEW_CELL) -load_pins [dict keys $registers] \
    -location [list [expr {$x / $count}] [expr {$y / $count}]] -buffer_name eco_skew -net_name eco_skew
  incr skew_registers $count
}
puts "ECO: [dict size $late] skew buffers ahead of $skew_registers registers"
