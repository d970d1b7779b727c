# ============================================================================
# top_pdn.tcl
# Top power grid, TopMetal2 over the partitions
# ============================================================================

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
# TopMetal2 runs across the whole die and carries the supply pins. Its
# stripes reach the die's edge, since the block's abstract blocks TopMetal2
# up to the outline and the chip's grid joins them there.
# TopMetal1 stripes join it to the rails and stop at the partitions, whose
# own TopMetal1 stripes are their supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe  -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe  -grid core -layer TopMetal1 -width 4.0  -pitch 50.4 -offset 12.6 -spacing 4.0
add_pdn_stripe  -grid core -layer TopMetal2 -width 5.0  -pitch 50.4 -offset 12.6 -spacing 5.0 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Partitions
define_pdn_grid -name partition -macro -cells $::env(PARTITION_MASTER) -voltage_domains CORE
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# SRAMs
# Turned on their side, the SRAMs' Metal4 supply pins run across the core's
# TopMetal1 stripes, which reach them through a via stack.
define_pdn_grid -name sram -macro -cells "$::env(TABLE_MASTER) $::env(TRANSPOSE_MASTER)" \
  -voltage_domains CORE
add_pdn_connect -grid sram -layers {Metal4 TopMetal1}
