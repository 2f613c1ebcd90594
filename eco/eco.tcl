source [file join [file dirname [info script]] scenes.tcl]

# SETTINGS
set_thread_count $::env(ECO_THREADS)
set kit $::env(ECO_KIT)
set out $::env(ECO_OUT)
set rules $kit/rcx_patterns.rules
set figures $out/figures_new_kit.txt
set changes [open $out/changes.txt w]
file delete $figures

# DESIGN WITH THE UPDATED KIT
eco_read_libraries $kit/lib
read_db $::env(ECO_START)/6_final.odb
eco_define_scenes
source $kit/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]
eco_extract $rules $out/start.spef
eco_write_figures $figures "new start"

# STATE OF EACH INSTANCE
# Master, place and connections of every instance, taken before and after the edits. The
# difference names the cells that may move and the nets that are routed again.
proc eco_snapshot {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
  }
  return $state
}

# A threshold-voltage twin has the same outline and pin shapes, so its wires still fit.
proc eco_pin_shapes {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  return $shapes
}

proc eco_same_layout {db from to} {
  if {$from eq $to} {
    return 1
  }
  return [expr {[eco_pin_shapes [$db findMaster $from]] eq [eco_pin_shapes [$db findMaster $to]]}]
}

set before [eco_snapshot $block]
source [file join [file dirname [info script]] swap.tcl]

# REPAIR
# The routed nets keep their extracted parasitics; the repairs estimate the nets that they change.
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
source [file join [file dirname [info script]] skew.tcl]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
set after [eco_snapshot $block]

# CHANGED CELLS AND NETS
set touched [dict create]
set changed_cells [dict create]
set counts [dict create swapped 0 resized 0 moved 0 added 0 removed 0]
dict for {name now} $after {
  lassign $now master location orient pins
  if {![dict exists $before $name]} {
    dict incr counts added
    foreach {pin net} $pins {
      dict set touched $net 1
    }
    continue
  }
  lassign [dict get $before $name] old_master old_location old_orient old_pins
  set kept_wires [expr {[eco_same_layout $db $old_master $master] && $location eq $old_location
                        && $orient eq $old_orient && $pins eq $old_pins}]
  if {$master ne $old_master} {
    dict incr counts [expr {[dict exists $swaps "$old_master $master"] ? "swapped" : "resized"}]
  }
  if {$location ne $old_location} {
    dict incr counts moved
  }
  if {!$kept_wires} {
    dict set changed_cells $name 1
    foreach {pin net} [concat $old_pins $pins] {
      dict set touched $net 1
    }
  }
}
dict for {name was} $before {
  if {![dict exists $after $name]} {
    dict incr counts removed
    foreach {pin net} [lindex $was 3] {
      dict set touched $net 1
    }
  }
}

# LEGALIZATION
# Cells that the edits left alone are locked, so only new and resized cells find a place.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && ![dict exists $changed_cells $name] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# A cell that legalization moved takes its nets along.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $after $name] && [$inst getLocation] ne [lindex [dict get $after $name] 1]} {
    dict incr counts moved
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set touched [$net getName] 1
      }
    }
  }
}

# ROUTING
# Only the touched nets lose their wires; the router keeps the others.
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental
detailed_route -output_drc $out/route_drc.rpt -verbose 1

dict for {kind count} $counts {
  puts $changes [format "%-8s %6d" $kind $count]
}
puts $changes [format "%-8s %6d" rerouted $rerouted]

# FILL
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement

# TIMING WITH THE UPDATED KIT
eco_extract $rules $out/final.spef
eco_write_figures $figures "new eco"
report_checks -path_delay max -group_path_count 20 -format summary > $out/paths_setup.txt
report_checks -path_delay min -group_path_count 20 -format summary > $out/paths_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits.txt

# RESULTS
write_db $out/final.odb
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $out/final.def
set physical {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/final.v
close $changes
