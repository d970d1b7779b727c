# ============================================================================
# post_route.tcl
# Repair of the routed design
# ============================================================================

# Repair reads the functional constraints with the tree built, as after the
# tree, and leaves the scan pins free for the later stages again.
if {[info exists ::env(PNR_POST_ROUTE_HOOK)]} {
  set ::clock_tree_built 1
  set scan_free $::env(FLOW_SCAN_FREE)
  unset ::env(FLOW_SCAN_FREE)
  read_sdc $::env(FLOW_SDC_FILE)
  set ::env(FLOW_SCAN_FREE) $scan_free
  set_propagated_clock [all_clocks]

  # Tool-specific repair on extracted wires, from the tools folder
  source $::env(PNR_POST_ROUTE_HOOK)
}
