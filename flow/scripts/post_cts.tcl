# ============================================================================
# post_cts.tcl
# Timing repair once the clock tree is built
# ============================================================================

# Port budgets count from the built tree, so the constraints are read again
# with the tree marked as built before setup and hold are repaired. Hold is
# repaired by the platform's own script, which uses delay cells and small
# buffers only.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper -setup
source $::env(PLATFORM_DIR)/repair_hold.tcl
detailed_placement
