# CLOCK SKEW AT THE MACROS
# One corner per session. At SS every arrival is the latest rising one, as setup takes it, and at
# FF the earliest, as hold takes it. A difference is the macro's clock pin less the register's.
set_thread_count $::env(SKEW_THREADS)
set corner $::env(SKEW_CORNER)
set side [dict get {SS max FF min} $corner]
set groups [dict create \
  fakeregfile_64x64 "payload delay" fakeram_256x64 "tag" fakeram_256x128 "state" fakeregfile_128x64 "reorder buffer"]

proc fail {words} {
  puts "FAIL macro skew $::corner: $words"
  exit 1
}

# DESIGN
if {[catch {
  foreach path $::env(SKEW_LEFS) {
    read_lef $path
  }
  foreach path $::env(SKEW_LIBS) {
    read_liberty $path
  }
  read_def $::env(SKEW_DEF)
  set ::clock_tree_built 1
  read_sdc $::env(SKEW_SDC)
  read_spef $::env(SKEW_SPEF)
} error]} {
  fail "cannot read the design: $error"
}

# A pin that no clock reaches reads as an arrival of zero, so it is failed by its clocks first.
proc arrival {pin} {
  if {![llength [get_property $pin clocks]]} {
    fail "no clock arrival at [get_full_name $pin], which no clock reaches"
  }
  set value [get_property $pin arrival_${::side}_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    fail "no clock arrival at [get_full_name $pin] ('$value')"
  }
  return $value
}

proc register_clock {instance} {
  foreach pin [get_pins -of_objects $instance] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return ""
}

# CLOCK PIN OF EACH MACRO PIN
# From the Liberty arcs: a setup check names the clock of a data input, a clock-to-output arc that
# of an output.
proc macro_arcs {cell} {
  set arcs [dict create]
  foreach arc_set [$cell timing_arc_sets] {
    set role [$arc_set role]
    if {$role eq "setup"} {
      dict set arcs [[$arc_set to] name] [list input [[$arc_set from] name]]
    } elseif {$role eq "Reg Clk to Q"} {
      dict set arcs [[$arc_set to] name] [list output [[$arc_set from] name]]
    }
  }
  return $arcs
}

# LAUNCHING AND CAPTURING REGISTERS
# Launch: the register clock pins behind each data input. Capture: the registers that each output
# reaches through logic, by their clock pins. Constants, ports and other macros are counted apart.
# A register counts once for each macro clock pin that it meets.
set macros [get_cells -filter "ref_name =~ fake*" *]
if {![llength $macros]} {
  fail "no macro in $::env(SKEW_DEF)"
}
foreach macro $macros {
  set master [get_property $macro ref_name]
  if {![dict exists $groups $master]} {
    fail "[get_full_name $macro] is a $master, which no group takes"
  }
  set group [dict get $groups $master]
  lappend members($group) [get_full_name $macro]
  set arcs [macro_arcs [get_lib_cells -of_objects $macro]]
  set registers [dict create]
  foreach pin [get_pins -of_objects $macro] {
    set name [get_property $pin lib_pin_name]
    if {![dict exists $arcs $name]} {
      continue
    }
    lassign [dict get $arcs $name] direction clock
    if {$direction eq "input"} {
      set found [get_fanin -to $pin -flat -startpoints_only]
    } else {
      set found [get_fanout -from $pin -flat -endpoints_only]
    }
    foreach other $found {
      if {[$other is_top_level_port]} {
        incr others($group)
        continue
      }
      # A pin on a tie cell has no timed driver, so the search stops at the pin itself.
      set instance [$other instance]
      if {[get_full_name $instance] eq [get_full_name $macro] || [string match TIE* [get_property $instance ref_name]]} {
        incr tied($group)
        continue
      }
      set register [register_clock $instance]
      if {$register eq "" || [dict exists $groups [get_property $instance ref_name]]} {
        incr others($group)
        continue
      }
      dict set registers "$clock [dict get {input launch output capture} $direction]" [get_full_name $register] $register
    }
  }
  dict for {key found} $registers {
    lassign $key clock role
    set clock_pin [get_pins -of_objects $macro -filter "lib_pin_name == $clock"]
    if {[llength $clock_pin] != 1} {
      fail "[get_full_name $macro] has no clock pin $clock"
    }
    set macro_time [arrival $clock_pin]
    lappend macro_times($group,$clock,$role) $macro_time
    dict for {name register} $found {
      lappend differences($group,$clock,$role) [expr {$macro_time - [arrival $register]}]
    }
  }
}

# TABLE
set out [open $::env(SKEW_REPORT) w]
set heading [format "%-15s %-5s %-8s %6s %9s %9s %10s %9s" group clock side macros pairs "macro ps" "worst ps" "mean ps"]
foreach channel [list stdout $out] {
  puts $channel "macro clock skew at $corner ([dict get {max latest min earliest} $side] rising arrival, macro pin less register pin)"
  puts $channel "  layout $::env(SKEW_DEF)"
  puts $channel "  parasitics $::env(SKEW_SPEF)"
  puts $channel $heading
}
foreach group [lsort -unique [dict values $groups]] {
  if {![info exists members($group)]} {
    fail "no $group macro in the layout"
  }
  set printed 0
  foreach key [lsort [array names differences "$group,*"]] {
    lassign [split $key ,] - clock role
    set worst 0.0
    set sum 0.0
    foreach value $differences($key) {
      set sum [expr {$sum + $value}]
      if {abs($value) > abs($worst)} {
        set worst $value
      }
    }
    set times $macro_times($key)
    set line [format "%-15s %-5s %-8s %6d %9d %9.1f %10.1f %9.1f" $group $clock $role [llength $times] \
      [llength $differences($key)] [expr {[::tcl::mathop::+ {*}$times] / [llength $times]}] $worst \
      [expr {$sum / [llength $differences($key)]}]]
    puts $line
    puts $out $line
    incr printed
  }
  if {!$printed} {
    fail "no register launches into or captures from the $group macros"
  }
  set constant [expr {[info exists tied($group)] ? $tied($group) : 0}]
  set left [expr {[info exists others($group)] ? $others($group) : 0}]
  set note "  $group: [llength $members($group)] macros, $constant pins on constants, $left ports or macros met beside the registers"
  puts $note
  puts $out $note
}
close $out
puts "macro skew $corner: table in $::env(SKEW_REPORT)"
