# KIT UPDATE MEASURED ON THE SIGNED-OFF LAYOUT
# One session extracts the routed start of the ECO with the rules that MEASURE_RULES names and writes
# the SPEF. A session with MEASURE_ESTIMATE set also reads that kit's Liberty, writes the placement
# estimate of the same nets from that kit's RC tables and rules, as the flow's steps before routing
# make it, and reports the routed length by layer. eco/measure.py compares the sessions.
source [file join [file dirname [info script]] scenes.tcl]
set_thread_count $::env(ECO_THREADS)

if {[info exists ::env(MEASURE_ESTIMATE)]} {
  eco_read_libraries $::env(MEASURE_LIB_DIR)
}
read_db $::env(MEASURE_DB)
if {[info exists ::env(MEASURE_ESTIMATE)]} {
  # The flow's own estimate settings, with this kit's RC tables and rules in place of the platform's.
  set ::env(PLATFORM_DIR) $::env(MEASURE_RC_DIR)
  set ::env(RCX_RULES) $::env(MEASURE_RULES)
  source $::env(MEASURE_ESTIMATE)
  estimate_parasitics -placement -spef_file $::env(MEASURE_ESTIMATE_SPEF)
  report_wire_length -summary -detailed_route
}
extract_parasitics -ext_model_file $::env(MEASURE_RULES)
write_spef $::env(MEASURE_SPEF)
