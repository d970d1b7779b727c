# ============================================================================
# flow/dde_top_lowpower/config.mk
# Layout settings of the engine top level, release 3.1 (power recovery)
# ============================================================================

# Release 3.0's settings of the top, on the release's own partitions
include $(dir $(DESIGN_CONFIG))/../dde_top_compact/config.mk

# ============================================================================
# Clock tree
# ============================================================================

# Release 3.0's top drove 284 leaf clusters with buf_8 (2.3 mW), so the
# leaves are built from buf_4 alone, as in the partition.
export CTS_LEAF_BUFFER               = sg13g2_buf_4
export CTS_ARGS                      = -sink_clustering_enable -repair_clock_nets \
                                       -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                                       -distance_between_buffers $(CTS_BUF_DISTANCE) \
                                       -buf_list {$(CTS_BUF_LIST)} -max_skew $(CTS_MAX_SKEW) \
                                       -sink_clustering_buffer {$(CTS_LEAF_BUFFER)}

# ============================================================================
# Routed layout
# ============================================================================

# The first routed top of release 3.1 missed setup by 0.43 ns from the core
# reset to u_part2/core_rst_n, through a chain of 20 slew repeaters. As in
# release 2.1, the routed top takes the timing ECO (eco.tcl), which takes
# side-by-side repeaters out of the reset's relays to the partitions and
# pads the early leaves again on the extracted tree.

# Sign-off read 200.93 against the antenna limit of 200 on the table's
# B_ADDR[3] after the ECO's routes (third routed top), which the router's
# check passes, also with 10% in hand. The ECO puts a diode beside that pin.
export ECO_DIODE_PINS                = u_table.u_macro/B_ADDR[3]

# The ECO's gate taps and padding on the extracted tree left 58 tree
# buffers without loads (third routed top). They are taken out after each
# routed step, as after the tree steps (unloaded_buffers.tcl).
export ECO_REMOVE_UNLOADED           = 1
