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

# In the second routed top the delay table's port A clock stood 0.31 ns
# after its capture registers' clock, one level up the tree from its leaf,
# and the read path missed by 0.03 ns at sign-off. The SRAMs' clock pins
# are moved two levels up (post_cts_compact.tcl). Their write sides keep
# over 5 ns in hand and gain hold.
export MACRO_TAP_ROUNDS              = 2

# ============================================================================
# Routing
# ============================================================================

# On the first routed top of release 3.0 sign-off read the result path from
# u_part0 to the transpose buffer 0.21 ns worse than the flow's extraction
# (-0.057 ns against +0.15 ns): the partition's output drives 142 fF of top
# wire to its first buffer at 0.90 ns of slew, where the delay follows the
# load closely. The routed repair keeps 0.25 ns of setup in hand.
export ROUTED_SETUP_MARGIN           = 0.25
