# LIBRARIES
# A corner reads the kit's Liberty files of that corner. The old kit is read from the platform under
# the same file names, so both sets hold the same cells. The macros have one typical view, read once.
proc eco_corner_libraries {lib_dir corner} {
  set found {}
  foreach path [lsort [glob -nocomplain $::env(ECO_KIT)/lib/*_${corner}_nldm_*]] {
    set copy [file join $lib_dir [file tail $path]]
    if {![file exists $copy]} {
      error "no $copy for the $corner corner"
    }
    lappend found $copy
  }
  if {![llength $found]} {
    error "no $corner Liberty files in $::env(ECO_KIT)/lib"
  }
  foreach macro $::env(ECO_MACROS) {
    lappend found $::env(PLATFORM_DIR)/lib/NLDM/$macro.lib
  }
  return $found
}

proc eco_read_libraries {lib_dir} {
  set ::eco_libraries(slow) [eco_corner_libraries $lib_dir SS]
  set ::eco_libraries(fast) [eco_corner_libraries $lib_dir FF]
  # The first file read sets the units, so the cells come before the macros, which count in ns.
  set cells [lsearch -all -inline -not -glob [concat $::eco_libraries(slow) $::eco_libraries(fast)] */lib/NLDM/fake*]
  foreach macro $::env(ECO_MACROS) {
    lappend cells $::env(PLATFORM_DIR)/lib/NLDM/$macro.lib
  }
  foreach path $cells {
    read_liberty $path
  }
}

# MODES AND SCENES
# Every mode is timed at the slow and the fast corner in one session, so repairs see all four scenes.
proc eco_define_scenes {} {
  set ::clock_tree_built 1
  foreach {mode sdc} $::env(ECO_MODES) {
    read_sdc -mode $mode $sdc
    foreach corner {slow fast} {
      define_scene ${mode}_$corner -mode $mode -liberty $::eco_libraries($corner)
    }
  }
}

# PARASITICS
# The kit has one set of extraction rules, so the same SPEF serves the slow and the fast scene.
proc eco_extract {rules spef} {
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  foreach {mode sdc} $::env(ECO_MODES) {
    foreach corner {slow fast} {
      read_spef -corner ${mode}_$corner $spef
    }
  }
}

# FIGURES
proc eco_ps {value} {
  if {abs($value) > 1e20} {
    return "-"
  }
  return [format %.1f [sta::time_sta_ui $value]]
}

proc eco_write_figures {path label} {
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  set fanout [sta::max_fanout_violation_count]
  set file [open $path a]
  foreach {mode sdc} $::env(ECO_MODES) {
    foreach corner {slow fast} {
      set scene [sta::find_scene ${mode}_$corner]
      puts $file [format "%-14s %-6s %-5s %9s %10s %9s %10s %6d %6d %6d" $label $mode $corner \
        [eco_ps [sta::worst_slack_scene $scene max]] [eco_ps [sta::total_negative_slack_scene_cmd $scene max]] \
        [eco_ps [sta::worst_slack_scene $scene min]] [eco_ps [sta::total_negative_slack_scene_cmd $scene min]] \
        $slew $capacitance $fanout]
    }
  }
  close $file
}
