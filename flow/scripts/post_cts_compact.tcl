# ============================================================================
# post_cts_compact.tcl
# Timing repair after the clock tree, release 3.0
# ============================================================================

# The steps of post_cts.tcl in the same order, with the tree buffers that
# the gate taps and the leaf padding leave without loads taken out after
# each (unloaded_buffers.tcl). Port budgets count from the built tree, so
# the constraints are read again with the tree marked as built. Hold is
# repaired by the platform's own script, which uses delay cells and small
# buffers only.
source [file dirname [info script]]/unloaded_buffers.tcl

set ::clock_tree_built 1
set scan_free $::env(FLOW_SCAN_FREE)

proc read_constraints {scan} {
  if {$scan} {
    set ::env(FLOW_SCAN_FREE) 1
  } else {
    unset -nocomplain ::env(FLOW_SCAN_FREE)
  }
  read_sdc $::env(FLOW_SDC_FILE)
  set_propagated_clock [all_clocks]
}

# Tree balancing in the functional mode
if {[env_var_equals BALANCE_CLOCK_TREE 1] && [info exists ::env(PNR_POST_CTS_HOOK)]} {
  read_constraints 0
  estimate_parasitics -placement
  # Tool-specific tree balancing, from the tools folder
  source $::env(PNR_POST_CTS_HOOK)
}

# Clock gate taps
if {[env_var_exists_and_non_empty GATE_TAP_CLOCK]} {
  read_constraints 0
  source [file dirname [info script]]/clock_gate_taps.tcl
  remove_unloaded_buffers "gate taps"
}

# SRAM clock taps for the read paths
# Each round moves the SRAMs' clock pins one level further up the tree
# (MACRO_TAP_ROUNDS, one unless given).
if {[env_var_exists_and_non_empty MACRO_TAP_MASTERS]} {
  set rounds [expr {[env_var_exists_and_non_empty MACRO_TAP_ROUNDS] ? $::env(MACRO_TAP_ROUNDS) : 1}]
  for {set round 0} {$round < $rounds} {incr round} {
    source [file dirname [info script]]/macro_clock_taps.tcl
  }
  remove_unloaded_buffers "SRAM clock taps"
}

# Early leaves padded
if {[env_var_exists_and_non_empty LEAF_PAD_CLOCK]} {
  read_constraints 0
  source [file dirname [info script]]/leaf_padding.tcl
  remove_unloaded_buffers "leaf padding"
}

# Hold with scan free, so that the shift paths are repaired too. Setup is not
# repaired in this reading: it times paths from scan_en and scan_mode at the
# functional period, which no mode of the chip has, and they cannot be met.
read_constraints $scan_free
estimate_parasitics -placement
source $::env(PLATFORM_DIR)/repair_hold.tcl

# Setup, then hold again, in the functional mode that the later stages keep
read_constraints 0
set ::env(FLOW_SCAN_FREE) $scan_free
repair_timing_helper -setup -setup_margin $::env(CTS_SETUP_MARGIN)
source $::env(PLATFORM_DIR)/repair_hold.tcl
detailed_placement
