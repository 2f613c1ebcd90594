# LIBRARIES
set_thread_count $env(NUM_CORES)
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $env(SYNTH_LEFS) {
  read_lef $lef
}
set_dont_use $env(SYNTH_DONT_USE)

# DESIGN
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set includes {}
foreach dir $env(SYNTH_INCLUDES) {
  lappend includes -include $dir
}
read_rtl -top $env(SYNTH_TOP) -parameter NUM_SESSIONS=$env(NUM_SESSIONS) {*}$includes {*}$env(SYNTH_FILES)
link_design $env(SYNTH_TOP)

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# BUILD
synthesize -effort $env(SYNTH_EFFORT)

# REPORTS
set out $env(SYNTH_OUT)
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_register_record $out/synth_registers.tsv
write_netlist $out/synth.v
