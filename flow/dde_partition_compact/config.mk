# ============================================================================
# flow/dde_partition_compact/config.mk
# Layout settings of the partition, release 3.0 (compact outline)
# ============================================================================

# Release 2.1's settings of the partition, with spare cell clusters, on a
# compact outline
include $(dir $(DESIGN_CONFIG))/../dde_partition_spare/config.mk

# Floorplan check targets of the compact outline
export FLOORPLAN_LIMITS              = dde_partition_compact

# ============================================================================
# Floorplan
# ============================================================================

# Outline
# At 1620.48 um wide the die area goal of 1.10 mm2 allows 173 core rows
# (die 676.62 um high, 1,096,449 um2), so the core is set as rows.
export CORE_ROWS                     = 173
export PRE_FLOORPLAN_TCL             = $(FLOW_SCRIPTS)/partition_rows.tcl

# Lane strips
# The band between the capture rows is 378.58 um. Each strip holds a whole
# lane, its gates joined by connectivity (partition_lanes.tcl), and holds it
# through global placement only (place_repair_compact.tcl).
export LANE_DENSITY                  = 0.7
export LANE_REGION_PATTERN           = lane_*
export MACRO_PLACEMENT_TCL           = $(FLOW_SCRIPTS)/partition_lanes.tcl

# ============================================================================
# Placement
# ============================================================================

export POST_RESIZE_TCL               = $(FLOW_SCRIPTS)/place_repair_compact.tcl

# ============================================================================
# Clock tree
# ============================================================================

# Tree buffers that the gate taps or the leaf padding leave without loads
# are taken out after each (post_cts_compact.tcl).
export POST_CTS_TCL                  = $(FLOW_SCRIPTS)/post_cts_compact.tcl

# ============================================================================
# Placement repair
# ============================================================================

# The placement repair took the port buffers off five wr_data inputs and
# wired them straight to logic, which sign-off's electrical check fails
# (first routed partition of release 3.0). Every input without a buffer
# gets one again after the repair, and the nets from the ports to their
# buffers are held through the later repairs (place_repair.tcl).
export PORT_BUFFER_CELL              = sg13g2_buf_1
export PORT_BUFFER_HOLD              = 1
