# PLACED POWER ESTIMATE
# A vectorless power estimate of a placed layout, by kind of cell, so that two first placements
# can be set side by side before a clock tree or routed wires exist. Every net toggles at
# PLACED_POWER_ACTIVITY transitions per clock period with a duty of 0.5, the clocks are ideal at the
# mode's period, the wires are estimated from the placement with the extraction's layer values, and
# the corner is TT. It is not the workload power of the sign-off: it carries no clock tree and no
# workload activity, and the macros' fixed power of the limits is not in it.
#
# Inputs (environment): PLACED_POWER_LEFS, PLACED_POWER_LIBS, PLACED_POWER_DEF, PLACED_POWER_RC,
# PLACED_POWER_SDC, PLACED_POWER_ACTIVITY and PLACED_POWER_OUT (the table to write).

proc fail {words} {
  puts "FAIL placed power: $words"
  exit 1
}

foreach name {PLACED_POWER_LEFS PLACED_POWER_LIBS PLACED_POWER_DEF PLACED_POWER_RC PLACED_POWER_SDC
              PLACED_POWER_ACTIVITY PLACED_POWER_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach path [concat $::env(PLACED_POWER_LEFS) $::env(PLACED_POWER_LIBS) $::env(PLACED_POWER_DEF) \
                $::env(PLACED_POWER_RC) $::env(PLACED_POWER_SDC)] {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "'$path' is no file"
  }
}
set activity $::env(PLACED_POWER_ACTIVITY)
if {![string is double -strict $activity] || $activity <= 0} {
  fail "PLACED_POWER_ACTIVITY '$activity' is no positive number"
}

# DESIGN
if {[catch {
  foreach path $::env(PLACED_POWER_LEFS) {
    read_lef $path
  }
  foreach path $::env(PLACED_POWER_LIBS) {
    read_liberty $path
  }
  read_def $::env(PLACED_POWER_DEF)
  set ::clock_tree_built 0
  read_sdc $::env(PLACED_POWER_SDC)
  source $::env(PLACED_POWER_RC)
  estimate_parasitics -placement
  set_power_activity -global -activity $activity -duty 0.5
  set_power_activity -input -activity $activity -duty 0.5
} error]} {
  fail "cannot read the design: $error"
}

# Every standard cell must stand placed, or its wires would be estimated from nowhere.
set placed 0
set unplaced 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  if {[$inst isPlaced]} {
    incr placed
  } else {
    incr unplaced
  }
}
if {$placed == 0 || $unplaced > 0} {
  fail "$::env(PLACED_POWER_DEF) holds $unplaced unplaced standard cells and $placed placed ones"
}

# KINDS
set kinds {}
set total 0.0
set missing 0
set unpowered {}
foreach inst [sta::network_leaf_instances] {
  set cell [$inst liberty_cell]
  if {$cell eq "NULL"} {
    incr missing
    dict incr unpowered [get_property $inst ref_name]
    continue
  }
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage watts
  set master [get_property $inst ref_name]
  # By the kit's and the macros' master names
  if {[string match fake* $master]} {
    set kind macro
  } elseif {[regexp {^ICG} $master]} {
    set kind "clock_gate"
  } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master]} {
    set kind flop
  } elseif {[regexp {^(BUF|HB|INV)} $master]} {
    set kind buffer
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    set kind physical
  } else {
    set kind logic
  }
  foreach {table key} [list kinds $kind] {
    foreach {index value} [list 0 1 1 $internal 2 $switching 3 $leakage 4 $watts] {
      set entry [expr {[dict exists [set $table] $key] ? [dict get [set $table] $key] : {0 0.0 0.0 0.0 0.0}}]
      lset entry $index [expr {[lindex $entry $index] + ($index == 0 ? 1 : $value)}]
      dict set $table $key $entry
    }
  }
  set total [expr {$total + $watts}]
}
if {$missing > 0} {
  set masters {}
  dict for {master count} $unpowered {
    lappend masters "$master $count"
  }
  puts "note: $missing instances have no Liberty cell and are left out: [join $masters {, }]"
}
if {$total <= 0} {
  fail "the estimate is not positive ($total W)"
}

# TABLE
set out [open $::env(PLACED_POWER_OUT) w]
puts $out "# vectorless power of $::env(PLACED_POWER_DEF) at TT, $activity transitions per period on every net,"
puts $out "# ideal clocks, wires estimated from the placement; written by checks/placed_power.tcl"
set clock [get_clocks clk]
puts $out "# clk period [format %.1f [get_property $clock period]] ps, $placed placed standard cells"
foreach {title table} {kind kinds} {
  puts $out [format "%-12s %7s %10s %10s %10s %10s" $title cells internal switching leakage "total mW"]
  foreach key [lsort [dict keys [set $table]]] {
    lassign [dict get [set $table] $key] count internal switching leakage watts
    puts $out [format "%-12s %7d %10.2f %10.2f %10.2f %10.2f" $key $count [expr {$internal * 1e3}] \
                 [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$watts * 1e3}]]
  }
  puts $out [format "%-12s %7s %10s %10s %10s %10.2f" total "" "" "" "" [expr {$total * 1e3}]]
  puts $out ""
}
close $out
puts "placed power: [format %.2f [expr {$total * 1e3}]] mW written to $::env(PLACED_POWER_OUT)"
