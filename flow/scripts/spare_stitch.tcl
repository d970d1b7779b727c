# ============================================================================
# spare_stitch.tcl
# Spare clusters, then the scan chains
# ============================================================================

source $::env(SPARE_CELLS_TCL)
source $::env(SCAN_STITCH_TCL)
