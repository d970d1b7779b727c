# ============================================================================
# post_route.tcl
# Clock tree and timing repair on extracted wires
# ============================================================================

# Each round is routed with the stage's own router options and extracted
# again, and a round that loses is taken back.
set extract_args [list -ext_model_file $::env(RCX_RULES)]
repair_clock_tree -max_skew $::env(ROUTED_MAX_SKEW) -route_args $::all_args -extract_args $extract_args
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -route_args $::all_args -extract_args $extract_args
