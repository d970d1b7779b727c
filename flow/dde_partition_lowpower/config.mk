# ============================================================================
# flow/dde_partition_lowpower/config.mk
# Layout settings of the partition, release 3.1 (power recovery)
# ============================================================================

# Release 3.0's settings of the partition, on the same outline and strips
include $(dir $(DESIGN_CONFIG))/../dde_partition_compact/config.mk

# ============================================================================
# Clock tree
# ============================================================================

# Release 3.0's tree drove 251 of its 465 leaf clusters with buf_8, at about
# twice the power of a buf_4 leaf. A full cluster on buf_4 reaches its pins
# in under 0.1 ns of slew, so the leaves are built from buf_4 alone.
export CTS_LEAF_BUFFER               = sg13g2_buf_4
export CTS_ARGS                      = -sink_clustering_enable -repair_clock_nets \
                                       -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                                       -distance_between_buffers $(CTS_BUF_DISTANCE) \
                                       -buf_list {$(CTS_BUF_LIST)} -max_skew $(CTS_MAX_SKEW) \
                                       -sink_clustering_buffer {$(CTS_LEAF_BUFFER)}
