# ============================================================================
# flow/dde_partition_compact/config.mk
# Layout settings of the partition, release 3.0 (compact outline)
# ============================================================================

# Release 2.1's settings of the partition, with spare cell clusters, on a
# core of a fixed number of rows
include $(dir $(DESIGN_CONFIG))/../dde_partition_spare/config.mk
