# LIBRARIES AND LAYOUT
# Both corners are loaded, as in the flow, so that the reference register is the one nearest the mean
# arrival at both.
define_corners slow fast
foreach lib $::env(HANDOFF_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(HANDOFF_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(HANDOFF_ODB)
read_spef -corner slow $::env(HANDOFF_SLOW_SPEF)
read_spef -corner fast $::env(HANDOFF_FAST_SPEF)

# CONSTRAINTS OF ONE MODE
# The port budgets count from the mean clock arrival at the registers. They are resolved here on the
# routed tree and written as plain SDC, which then needs none of the sign-off command's procedures.
set ::clock_tree_built 1
source $::env(HANDOFF_MODE_SDC)
write_sdc $::env(HANDOFF_SDC_OUT)
