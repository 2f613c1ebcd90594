source [file join [file dirname [info script]] scenes.tcl]

# SETTINGS
set_thread_count $::env(ECO_THREADS)
set kit $::env(ECO_KIT)
set out $::env(NVME_OUT)
set rules $kit/rcx_patterns.rules
set figures $out/figures.txt
file delete $figures
source $::env(NVME_PATCH)

# START WITH THE UPDATED KIT
eco_read_libraries $kit/lib
read_db $::env(NVME_START)/final.odb
eco_define_scenes
source $kit/setRC.tcl
set block [ord::get_db_block]
eco_extract $rules $out/start.spef
eco_write_figures $figures "nvme start"

# REWIRING
# Each listed pin leaves its net and takes the constant from the spare cell of the nearest cluster.
# No instance is created, removed, resized or moved.
global_route -start_incremental
set touched [dict create]
set log [open $out/changes.txt w]
foreach change $nvme_changes {
  set inst [$block findInst [dict get $change instance]]
  if {$inst eq "NULL"} {
    error "no instance [dict get $change instance]"
  }
  set iterm [$inst findITerm [dict get $change pin]]
  set old [$iterm getNet]
  if {$old eq "NULL" || [$old getName] ne [dict get $change old_net]} {
    error "[dict get $change instance]/[dict get $change pin] is not on [dict get $change old_net]"
  }

  set spare [$block findInst [dict get $change spare]]
  if {$spare eq "NULL"} {
    error "no spare cell [dict get $change spare]"
  }
  set spare_iterm [$spare findITerm [dict get $change spare_pin]]
  set new [$spare_iterm getNet]
  if {$new eq "NULL"} {
    set new [odb::dbNet_create $block [dict get $change new_net]]
    $spare_iterm connect $new
  }

  $iterm disconnect
  $iterm connect $new
  dict set touched [$old getName] 1
  dict set touched [$new getName] 1
  puts $log [format "rewired  %s/%s  %s -> %s  (%s/%s, cluster %d, %.1f um)" [$inst getName] \
    [dict get $change pin] [$old getName] [$new getName] [$spare getName] [dict get $change spare_pin] \
    [dict get $change cluster] [dict get $change distance_um]]
}

# ROUTING
# Only the rewired nets lose their wires.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $log "rerouted $name"
}
global_route -end_incremental
detailed_route -output_drc $out/route_drc.rpt -verbose 1
close $log

# TIMING WITH THE UPDATED KIT
eco_extract $rules $out/final.spef
eco_write_figures $figures "nvme eco"
report_checks -path_delay max -group_path_count 20 -format summary > $out/paths_setup.txt
report_checks -path_delay min -group_path_count 20 -format summary > $out/paths_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits.txt
set registers {}
foreach change $nvme_changes {
  lappend registers [dict get $change register]
}
foreach register [lsort -unique $registers] {
  report_checks -to [get_pins -of_objects [get_cells $register] -filter "direction == input"] \
    -path_delay min_max -fields {fanout cap slew} > $out/paths_patch.txt
}

# RESULTS
write_db $out/final.odb
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $out/final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/final.v
