set corner $::env(PATH_RECORD_CORNER)
set mode $::env(PATH_RECORD_MODE)

proc fail {words} {
  puts "FAIL path record $::mode $::corner: $words"
  exit 1
}

# Setup is judged at the slow corner only, hold at both.
if {![dict exists {SS {max min} FF {min}} $corner]} {
  fail "no corner $corner, only SS and FF"
}
set sides [dict get {SS {max min} FF {min}} $corner]

# DESIGN
if {[catch {
  foreach path $::env(PATH_RECORD_LEFS) {
    read_lef $path
  }
  foreach path $::env(PATH_RECORD_LIBS) {
    read_liberty $path
  }
  read_def $::env(PATH_RECORD_DEF)
  if {$::env(PATH_RECORD_SPEF) ne ""} {
    set ::clock_tree_built 1
    read_sdc $::env(PATH_RECORD_SDC)
    read_spef $::env(PATH_RECORD_SPEF)
  } else {
    # A placed layout has neither tree nor wires, so its clocks stay ideal and its wires are
    # estimated from the placement with the extraction's layer values.
    set ::clock_tree_built 0
    read_sdc $::env(PATH_RECORD_SDC)
    source $::env(PATH_RECORD_RC)
    estimate_parasitics -placement
  }
} error]} {
  fail "cannot read the design: $error"
}

set clock [get_clocks clk]
if {[llength $clock] != 1} {
  fail "no clock clk in $::env(PATH_RECORD_SDC)"
}
set period [format %.1f [get_property $clock period]]

# KINDS AND UNITS
# The S1 registers of the session table hold the per-entry match and continue bits and the frame's
# summary of them. S2 starts from them, so a path out of one of them into the table is an S2 path.
set s1_registers {match_q continue_q alloc_q frame_matched_q frame_extends_q break_install_q
  break_sequence_q frame_session_q}
set s1_pattern "^u_session\\.([join $s1_registers |])(\\\[|\\\$)"

proc unit_of {name} {
  if {[regexp {^(u_[A-Za-z0-9_]+)\.} $name - unit]} {
    return $unit
  }
  if {[string match spare_* $name]} {
    return spare
  }
  return top
}

proc pin_kind {pin role} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set instance [$pin instance]
  set master [get_property $instance ref_name]
  if {[string match fake* $master]} {
    return macro
  }
  if {$role eq "end"} {
    set pin_name [get_property $pin lib_pin_name]
    if {[string match ICG* $master] && $pin_name eq "ENA"} {
      return clock_gate
    }
    if {$pin_name eq "SI"} {
      return scan
    }
  }
  if {[regexp $::s1_pattern [get_full_name $instance]]} {
    return s1
  }
  return register
}

proc pin_unit {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  return [unit_of [get_full_name [$pin instance]]]
}

proc ps {value} {
  return [format %.2f [sta::time_sta_ui $value]]
}

# ENDPOINTS
set endpoint_file [open $::env(PATH_RECORD_ENDPOINTS) w]
puts $endpoint_file "path record $mode $corner period $period"
puts $endpoint_file "layout $::env(PATH_RECORD_DEF)"
puts $endpoint_file "parasitics [expr {$::env(PATH_RECORD_SPEF) ne "" ? $::env(PATH_RECORD_SPEF) : "placement_estimate"}]"
set path_file [open $::env(PATH_RECORD_PATHS) w]
puts $path_file "path record $mode $corner period $period"

foreach side $sides {
  set check [dict get {max setup min hold} $side]

  # One path per endpoint and group. An endpoint in two groups, such as a register that both a
  # clock and a maximum delay reach, keeps its worst.
  set worst [dict create]
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
    if {[$path_end is_unconstrained]} {
      continue
    }
    set end [$path_end endpoint]
    set end_name [get_full_name $end]
    set slack [$path_end slack]
    if {[dict exists $worst $end_name] && [lindex [dict get $worst $end_name] 0] <= $slack} {
      continue
    }
    dict set worst $end_name [list $slack $end [$path_end startpoint] [$path_end path_group_name] [$path_end check_role]]
  }
  if {![dict size $worst]} {
    fail "no $check endpoints"
  }

  # The engine's own worst slack must be that of the endpoints found.
  set found_worst [tcl::mathfunc::min {*}[lmap entry [dict values $worst] {lindex $entry 0}]]
  set engine_worst [sta::worst_slack_cmd $side]
  if {abs([sta::time_sta_ui $found_worst] - [sta::time_sta_ui $engine_worst]) > 0.005} {
    fail "$check endpoints give [ps $found_worst] ps, the engine [ps $engine_worst] ps"
  }

  set keys [dict create]
  dict for {end_name entry} $worst {
    lassign $entry slack end start group role
    set start_name [get_full_name $start]
    set key [list [pin_kind $start start] [pin_unit $start] [pin_kind $end end] [pin_unit $end]]
    puts $endpoint_file [format "endpoint %s %s %s %s %s %s %s %s %s %s" $check [ps $slack] \
      [string map {" " _} $group] [string map {" " _} $role] {*}[lrange $key 2 3] $end_name {*}[lrange $key 0 1] $start_name]
    if {![dict exists $keys $key] || [lindex [dict get $keys $key] 0] > $slack} {
      dict set keys $key [list $slack $start $end]
    }
  }
  puts $endpoint_file "end of $check endpoints [dict size $worst]"

  # WORST PATHS
  # One full path for each pair of start and end kind and unit, the worst of its endpoints.
  dict for {key entry} $keys {
    lassign $entry slack start end
    with_output_to_variable text [list report_checks -path_delay $side -through $start -to $end \
      -format full_clock_expanded -fields {input_pin slew cap fanout} -digits 2]
    if {![string match "*slack (*" $text]} {
      fail "no $check path from [get_full_name $start] to [get_full_name $end]"
    }
    puts $path_file "path $check $key [ps $slack] [get_full_name $start] [get_full_name $end]"
    puts $path_file [string trimright $text]
    puts $path_file "end of path"
  }
  puts $path_file "end of $check paths [dict size $keys]"
  puts "path record $mode $corner: $check [dict size $worst] endpoints, worst [ps $engine_worst] ps, [dict size $keys] paths"
}

close $endpoint_file
close $path_file
puts "path record $mode $corner: written"
