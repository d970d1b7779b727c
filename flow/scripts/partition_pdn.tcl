# ============================================================================
# partition_pdn.tcl
# Partition power grid on Metal5 and TopMetal1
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
# The TopMetal1 stripes are the partition's supply pins, which the top
# reaches from TopMetal2.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe  -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe  -grid core -layer TopMetal1 -width 4.0  -pitch 50.4 -offset 12.6 -spacing 4.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# The SRAMs' supplies (VDD!, VDDARRAY!, VSS!) run upright on Metal4, so
# Metal5 stripes cross them at a pitch that puts several on each pin.
define_pdn_grid -name sram -macro -cells $::env(SRAM_MASTER) \
  -voltage_domains CORE
add_pdn_stripe  -grid sram -layer Metal5 -width 2.0 -pitch 10.0 -offset 2.0 -spacing 3.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
