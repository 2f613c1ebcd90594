source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_ODB) [file rootname $::env(STAGE_ODB)].sdc
# A routed database is extracted. After global routing the wires follow the routes, if the
# database still holds them.
set stage [file tail $::env(STAGE_ODB)]
set spef [file rootname $::env(STAGE_REPORT)].spef
if {[string match 5_route* $stage]} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
  set wires "extracted routes"
} elseif {[string match 5_* $stage] && ![catch {estimate_parasitics -global_routing}]} {
  set wires "global routes"
} else {
  estimate_parasitics -placement
  set wires "placement"
}

# SUMMARY
set report $::env(STAGE_REPORT)
set out [open $report w]
puts $out "# timing of $::env(STAGE_ODB) with wires from its $wires, setup at the slow corner and hold at the fast one, written by flow/report_timing.tcl"
puts $out [format "setup WNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $out [format "setup TNS %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $out [format "hold WNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE_WELLTAP CORE_SPACER} && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    incr placed
  }
}
puts $out "instances $placed, macros included, taps, fill and decap left out"
close $out

# PATHS
report_checks -path_delay max -scenes slow -group_path_count 40 -sort_by_slack -format summary >> $report
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout capacitance slew} -digits 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 20 -sort_by_slack -format summary >> $report
