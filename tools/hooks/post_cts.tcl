# ============================================================================
# post_cts.tcl
# Clock tree balancing before timing repair
# ============================================================================

repair_clock_tree -max_skew $::env(CTS_MAX_SKEW)
