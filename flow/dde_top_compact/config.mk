# ============================================================================
# flow/dde_top_compact/config.mk
# Layout settings of the engine top level, release 3.0 (compact outline)
# ============================================================================

# Release 2.1's settings of the top, on the compact partitions
include $(dir $(DESIGN_CONFIG))/../dde_top_spare/config.mk

# Floorplan check targets of the compact outline
export FLOORPLAN_LIMITS              = dde_top_compact

# ============================================================================
# Clock tree
# ============================================================================

# Tree buffers that the gate taps or the leaf padding leave without loads
# are taken out after each (post_cts_compact.tcl).
export POST_CTS_TCL                  = $(FLOW_SCRIPTS)/post_cts_compact.tcl
