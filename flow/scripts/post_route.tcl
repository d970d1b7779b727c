# ============================================================================
# post_route.tcl
# Repair of the routed design
# ============================================================================

source [file dirname [info script]]/corner_parasitics.tcl

# Extraction rules of the repair corner
# Repair on extracted routes sees a single extraction, so it takes the
# capacitance of ROUTED_RC_CORNER, the corner where setup and slew are
# closest to their limits. Hold at the fast corner is then read with more
# capacitance than sign-off gives it, which ROUTED_HOLD_MARGIN covers.
set ::routed_rules $::env(RESULTS_DIR)/rcx_$::env(ROUTED_RC_CORNER).rules
write_scaled_rules $::env(RCX_RULES) $::routed_rules [corner_scale $::env(ROUTED_RC_CORNER)]

# Repair reads the functional constraints with the tree built, as after the
# tree, and leaves the scan pins free for the later stages again. The hook
# reads them once the routes are extracted, so that the port budgets take
# their reference register by the routed clock tree, as sign-off does.
proc read_repair_constraints {} {
  set ::clock_tree_built 1
  set scan_free $::env(FLOW_SCAN_FREE)
  unset ::env(FLOW_SCAN_FREE)
  read_sdc $::env(FLOW_SDC_FILE)
  set ::env(FLOW_SCAN_FREE) $scan_free
  set_propagated_clock [all_clocks]
}

# With ROUTED_SCAN_FREE the hook repairs slew once more with the scan pins
# free, since the functional constraints hold scan_en constant and so leave
# its distribution out of the slew repair.
proc read_scan_free_constraints {} {
  read_sdc $::env(FLOW_SDC_FILE)
  unset_case_analysis [get_ports {scan_en scan_mode}]
  set_propagated_clock [all_clocks]
}

# The constraints as designed, without the flow's own settings, so that the
# stage writes them as they are handed on
proc read_design_constraints {} {
  set saved {}
  foreach name {FLOW_SCAN_FREE FLOW_INPUT_HOLD_MARGIN} {
    if {[info exists ::env($name)]} {
      dict set saved $name $::env($name)
      unset ::env($name)
    }
  }
  read_sdc $::env(FLOW_SDC_FILE)
  dict for {name value} $saved {
    set ::env($name) $value
  }
  set_propagated_clock [all_clocks]
}

# Tool-specific repair on extracted wires, from the tools folder, unless a
# caller runs it later itself
if {[info exists ::env(PNR_POST_ROUTE_HOOK)] && ![info exists ::post_route_later]} {
  source $::env(PNR_POST_ROUTE_HOOK)
  if {[info exists ::env(ROUTED_SCAN_FREE)] || [info exists ::env(FLOW_INPUT_HOLD_MARGIN)]} {
    read_design_constraints
  }
}
