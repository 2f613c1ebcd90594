# LIBRARIES AND LAYOUT
# One corner a session. With both loaded, the fast view takes the slow corner's minimum period.
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)

# The SDC comes without set_driving_cell, which the timing model would count into every arc.
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef ${out}_$corner.spef
read_spef ${out}_$corner.spef

# SLACK AT THIS CORNER
puts [format "handoff %s: setup WNS %.1f ps, hold WNS %.1f ps" $corner \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# TIMING VIEW
set top [[ord::get_db_block] getName]
write_timing_model -library_name ${top}_$corner -cell_name $top ${out}_$corner.lib

# ABSTRACT
if {[info exists ::env(HANDOFF_LEF)] && $::env(HANDOFF_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}
