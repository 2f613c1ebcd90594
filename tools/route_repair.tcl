# REPAIR ON EXTRACTED WIRES
# One more round after detailed routing, on the extracted layout, to the same hold margin that the
# earlier steps use. The router routes what it changes and undoes a round that makes timing worse.
repair_routed_timing -hold_margin $::env(ROUTE_HOLD_MARGIN) -setup_margin $::env(ROUTE_SETUP_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
