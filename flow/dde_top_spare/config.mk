# ============================================================================
# flow/dde_top_spare/config.mk
# Layout settings of the engine top level, release 2.1
# ============================================================================

# Release 2.0's settings of the top, with spare cell clusters
include $(dir $(DESIGN_CONFIG))/../dde_top_150/config.mk

# ============================================================================
# Spare cells
# ============================================================================

# The partition's cluster mix (spare_cells.tcl). Clusters within reach of
# the registers of the AHB-Lite slave (hclk) or the register bridge
# (core_clk) hold a pair of flops of each clock, so that a change there
# never has to move a spare to the other clock.
export SPARE_GATES                   = sg13g2_inv_2 2 sg13g2_nand2_2 2 sg13g2_nor2_2 2 \
                                       sg13g2_a21oi_2 1 sg13g2_o21ai_1 1 sg13g2_mux2_2 1 \
                                       sg13g2_xor2_1 1 sg13g2_buf_4 1
export SPARE_FLOP                    = sg13g2_sdfrbp_1
export SPARE_TIE_HIGH                = sg13g2_tiehi
export SPARE_TIE_LOW                 = sg13g2_tielo
export SPARE_TIE_FANOUT              = 7
export SPARE_CLOCKS                  = core_clk hclk
export SPARE_DUAL_UNITS              = u_ahb_slave. u_reg_bridge.

# At the top a cell moved by up to 64 um, and a control unit's place (the
# median of its cells) by up to 130 um, from the first placement to the
# legal one (run 15). The register port's units move by 400 um, since the
# first placement does not see the pins, so their region takes a grid of
# its own.
export SPARE_REACH                   = 250
export SPARE_REACH_MARGIN            = 50
export SPARE_UNIT_RADIUS             = 100
export SPARE_DUAL_PITCH              = 150
export SPARE_PITCH                   = 250
export SPARE_HALO                    = 5
export SPARE_SEARCH                  = 300

# Control units: clock, spare flops and spare gates within reach. The
# slave and the bridge need flops of both clocks.
export SPARE_CONTROL_UNITS           = u_reg_bridge. core_clk 8 40 \
                                       u_reg_bridge. hclk     8 40 \
                                       u_ahb_slave.  hclk     8 40 \
                                       u_ahb_slave.  core_clk 8 40 \
                                       u_sequencer.  core_clk 8 40 \
                                       u_drain.      core_clk 8 40

export SPARE_CELLS_TCL               = $(FLOW_SCRIPTS)/spare_cells.tcl
export SCAN_STITCH_TCL               = $(FLOW_SCRIPTS)/top_scan_stitch.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/spare_stitch.tcl

# ============================================================================
# Placement
# ============================================================================

# Port buffers from placement are held, with the net from the port, through
# the later repairs (place_repair.tcl). In trial 2 the tree stage's repair
# took core_rst_n's buffer out.
export PORT_BUFFER_HOLD              = 1

# ============================================================================
# Clock tree
# ============================================================================

# The spare flops' tree left the drain's address registers at the east
# channel mouth 0.41 ns before the input register in the west strip,
# against the top's share of 0.35 ns. Leaves whose registers arrive over
# 0.20 ns before the latest, on placement parasitics, get a buffer ahead of
# them (leaf_padding.tcl). Extracted, the spread came out up to 0.15 ns
# wider than that window.
export LEAF_PAD_CLOCK                = core_clk
export LEAF_PAD_CELL                 = sg13g2_buf_4
export LEAF_PAD_WINDOW               = 0.20
export LEAF_PAD_PERCENTILE           = 100
export LEAF_PAD_ROUNDS               = 3

# ============================================================================
# Routing
# ============================================================================

# The routed repair holds data slew to 20% under the constraints' 1.0 ns,
# since sign-off's extraction read up to 0.2 ns more than the flow on
# single long nets. A slew-only round follows with the scan pins free, so
# that the scan enable's distribution, which the functional constraints
# hold constant, is held to the limit too.
export ROUTED_SCAN_FREE              = 1
export ROUTED_SLEW_MARGIN            = 20

# Flat timing counts the input ports' budget from the mean clock arrival
# over the partitions' registers too, about 0.17 ns earlier than over the
# top's own, and the registers in the west strip are clocked late. The
# flow repairs hold on the tile and scan inputs of core_clk with 0.2 ns in
# hand.
export FLOW_INPUT_HOLD_MARGIN        = 0.2

# Timing ECO on the routed top (eco.tcl): side-by-side repeaters taken out
# of the core reset's relays to the partitions, and the leaves padded again
# on the extracted tree
export RELAY_SINKS                   = u_part*/core_rst_n
export RELAY_MERGE_DISTANCE          = 40
export LEAF_PAD_ROUTED_WINDOW        = 0.28
export LEAF_PAD_ROUTED_ROOM          = 0.15
