# DESIGN, WIRES AND MODE
# The routed database with the parasitics that the route report extracted, timed in one mode with
# its own constraints at both corners, as sign-off times it.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(STAGE_ODB)
source $::env(LAYER_PARASITICS_FILE)
read_spef $::env(STAGE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

# FIVE WORST ENDPOINTS BY CORNER
set report $::env(STAGE_REPORT)
foreach scene {slow fast} {
  foreach {check side} {setup max hold min} {
    set out [open $report a]
    puts $out "## $::env(MODE_NAME) $scene $check"
    close $out
    report_checks -path_delay $side -scenes $scene -group_path_count 5 -sort_by_slack -format summary -digits 1 >> $report
  }
}
