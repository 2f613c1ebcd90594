# CONSTRAINTS
# Port budgets count from the mean arrival at the registers, which exists only now.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
# Hold repair may take setup slack here, since setup gets a repair of its own right after.
repair_timing_helper -setup
repair_timing_helper -hold -allow_setup_violations
repair_timing_helper -setup
detailed_placement
check_placement -verbose
