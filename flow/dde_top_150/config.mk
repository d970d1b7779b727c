# ============================================================================
# flow/dde_top_150/config.mk
# Layout settings of the engine top level, 150 MHz grade
# ============================================================================

# The grade keeps release 1.x's settings of the top except for the west
# logic region. Its netlist, constraints and partition views are given by
# flow/flow.mk.
include $(dir $(DESIGN_CONFIG))/../dde_top/config.mk

# ============================================================================
# Floorplan
# ============================================================================

# The input register, the first broadcast stage, the delay generator with
# the table, the sequencer and the register port in the west strip, beside
# the west stage regions (top_macros_150.tcl)
export WEST_LOGIC_PREFIXES           = u_input. u_broadcast. u_delay_gen. u_table. u_sequencer. \
                                       u_ahb_slave. u_reg_bridge. u_port_reset.
export WEST_LOGIC_PORT_BAND          = 10
export TABLE_CAPTURE_PREFIXES        = u_delay_gen.capture u_sequencer.trunk_step
export TABLE_CAPTURE_DEPTH           = 60
export MACRO_PLACEMENT_TCL           = $(FLOW_SCRIPTS)/top_macros_150.tcl

# ============================================================================
# Placement
# ============================================================================

# The west logic region is dropped before repair (place_repair_150.tcl).
export POST_RESIZE_TCL               = $(FLOW_SCRIPTS)/place_repair_150.tcl

# ============================================================================
# Clock tree
# ============================================================================

# The west strip is the farthest from the clock pin. With release 1.x's
# limit of 0.15 ns the top's registers spread over 0.41 ns on the extracted
# tree, over the top's share of 0.35 ns, and with 0.10 ns over 0.30 ns. The
# tighter tree took the transpose SRAMs' read paths to -0.12 ns, so the
# clock pins of the top's SRAMs are tapped one level up the tree
# (macro_clock_taps.tcl).
export CTS_MAX_SKEW                  = 0.10
export MACRO_TAP_MASTERS             = $(TABLE_MASTER) $(TRANSPOSE_MASTER)
export MACRO_TAP_LEVELS              = 2
