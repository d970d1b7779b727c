# ============================================================================
# post_route.tcl
# Timing repair on extracted wires
# ============================================================================

# The constraints are read once the routes are extracted. Each round is
# routed with the stage's own router options and extracted again with the
# repair corner's rules, and a round that loses is taken back.
set extract_args [list -ext_model_file $::routed_rules]
extract_parasitics -for_timing {*}$extract_args
read_repair_constraints

repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -design_args [list -slew_margin $::env(ROUTED_SLEW_MARGIN)] \
  -route_args $::all_args -extract_args $extract_args

# Slew of the scan pins' distribution, with no setup or hold repair: the
# setup target lies a period below zero, so that only repair_design acts.
if {[info exists ::env(ROUTED_SCAN_FREE)]} {
  read_scan_free_constraints
  repair_routed_timing -setup_margin -10.0 -skip_hold \
    -design_args [list -slew_margin $::env(ROUTED_SLEW_MARGIN)] \
    -route_args $::all_args -extract_args $extract_args
}
