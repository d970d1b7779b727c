# ============================================================================
# flow/dde_partition_150/config.mk
# Layout settings of the partition, 150 MHz grade
# ============================================================================

# The grade keeps release 1.x's floorplan and flow settings of the
# partition. Only its netlist and constraints differ, and flow/flow.mk
# gives those.
include $(dir $(DESIGN_CONFIG))/../dde_partition/config.mk
