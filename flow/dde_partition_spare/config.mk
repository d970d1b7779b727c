# ============================================================================
# flow/dde_partition_spare/config.mk
# Layout settings of the partition, release 2.1
# ============================================================================

# Release 2.0's settings of the partition, with spare cell clusters
include $(dir $(DESIGN_CONFIG))/../dde_partition_150/config.mk

# ============================================================================
# Spare cells
# ============================================================================

# The clusters are made after the first global placement, ahead of the
# scan stitch (spare_cells.tcl). A cluster builds any two-input function, a
# 2:1 mux, an XOR and a buffer, and holds two scan flops with asynchronous
# reset. Tie nets stay within the library's fanout limit of 8.
export SPARE_GATES                   = sg13g2_inv_2 2 sg13g2_nand2_2 2 sg13g2_nor2_2 2 \
                                       sg13g2_a21oi_2 1 sg13g2_o21ai_1 1 sg13g2_mux2_2 1 \
                                       sg13g2_xor2_1 1 sg13g2_buf_4 1
export SPARE_FLOP                    = sg13g2_sdfrbp_1
export SPARE_TIE_HIGH                = sg13g2_tiehi
export SPARE_TIE_LOW                 = sg13g2_tielo
export SPARE_TIE_FANOUT              = 7
export SPARE_CLOCKS                  = core_clk
export SPARE_DUAL_UNITS              =

# Every register and gate within SPARE_REACH um of a cluster. At the first
# placement the clusters are placed SPARE_REACH_MARGIN closer, and a control
# unit's spares within SPARE_UNIT_RADIUS of its place, because the logic
# still moves until it is legal.
export SPARE_REACH                   = 250
export SPARE_REACH_MARGIN            = 40
export SPARE_UNIT_RADIUS             = 210
export SPARE_PITCH                   = 250
export SPARE_HALO                    = 5
export SPARE_SEARCH                  = 300

# Control units: clock, spare flops and spare gates within reach
export SPARE_CONTROL_UNITS           = u_write. core_clk 4 20 \
                                       u_read.  core_clk 4 20 \
                                       u_drain. core_clk 4 20

export SPARE_CELLS_TCL               = $(FLOW_SCRIPTS)/spare_cells.tcl
export SCAN_STITCH_TCL               = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/spare_stitch.tcl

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
