source [file join [file dirname [info script]] scenes.tcl]

# SETTINGS
set_thread_count $::env(ECO_THREADS)
set kit $::env(ECO_KIT)
set out $::env(NVME_OUT)
source $::env(NVME_PATCH)

# CUT LAYOUT WITH THE UPDATED KIT
# The layout is read from DEF, in which the rewired pins have already lost their vias.
eco_read_libraries $kit/lib
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(ECO_MACROS) {
  read_lef $::env(PLATFORM_DIR)/lef/$macro.lef
}
read_def $out/cut.def
eco_define_scenes
source $kit/setRC.tcl
set block [ord::get_db_block]

# REWIRING
# Each listed pin leaves its net and takes the constant from the spare cell of the nearest cluster.
# No instance is created, removed, resized or moved.
# The global router has no room above M3, so the new nets stay on the lower metals and fewer masks
# change. The detailed router may still use M4 to reach a pin.
foreach layer {M4 M5 M6 M7} {
  set_global_routing_layer_adjustment $layer 1.0
}
global_route -start_incremental
set log [open $out/changes.txt w]
foreach change $nvme_changes {
  set inst [$block findInst [dict get $change instance]]
  set iterm [$inst findITerm [dict get $change pin]]
  set old [$iterm getNet]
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
  puts $log [format "rewired  %s/%s  %s -> %s  (%s/%s, cluster %d, %.1f um)" [$inst getName] \
    [dict get $change pin] [$old getName] [$new getName] [$spare getName] [dict get $change spare_pin] \
    [dict get $change cluster] [dict get $change distance_um]]
}
close $log

# ROUTING
global_route -end_incremental
detailed_route -output_drc $out/route_drc.rpt -verbose 1

# TIMING WITH THE UPDATED KIT
eco_extract $kit/rcx_patterns.rules $out/final.spef
eco_write_figures $out/figures.txt "nvme eco"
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
