# ============================================================================
# flow/dde_top/config.mk
# Layout settings of the engine top level
# ============================================================================

export DESIGN_NAME                   = dde_top
export PLATFORM                      = ihp-sg13g2
FLOW_SCRIPTS                        := $(abspath $(dir $(DESIGN_CONFIG))/../scripts)

# ============================================================================
# Inputs
# ============================================================================

# SYNTH_NETLIST_FILES, SDC_FILE and PARTITION_VIEWS (the partition's results
# folder) are given by flow/flow.mk. The constraints leave scan_en and
# scan_mode free under FLOW_SCAN_FREE.
export FLOW_SDC_FILE                 = $(SDC_FILE)
export FLOW_SCAN_FREE                = 1

# SRAM and partition views
SRAM_VIEWS                           = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export TABLE_MASTER                  = RM_IHPSG13_2P_256x32_c2_bm_bist
export TRANSPOSE_MASTER              = RM_IHPSG13_1P_256x64_c2_bm_bist
export PARTITION_MASTER              = dde_partition
TOP_SRAMS                            = $(TABLE_MASTER) $(TRANSPOSE_MASTER)

export ADDITIONAL_LEFS               = $(foreach sram,$(TOP_SRAMS),$(SRAM_VIEWS)/lef/$(sram).lef) \
                                       $(PARTITION_VIEWS)/$(PARTITION_MASTER).lef
export ADDITIONAL_GDS                = $(foreach sram,$(TOP_SRAMS),$(SRAM_VIEWS)/gds/$(sram).gds) \
                                       $(PARTITION_VIEWS)/6_final.gds
export ADDITIONAL_SLOW_LIBS          = $(foreach sram,$(TOP_SRAMS),$(SRAM_VIEWS)/lib/$(sram)_slow_1p08V_125C.lib) \
                                       $(PARTITION_VIEWS)/$(PARTITION_MASTER)_slow.lib
export ADDITIONAL_FAST_LIBS          = $(foreach sram,$(TOP_SRAMS),$(SRAM_VIEWS)/lib/$(sram)_fast_1p32V_m55C.lib) \
                                       $(PARTITION_VIEWS)/$(PARTITION_MASTER)_fast.lib
export ADDITIONAL_TYP_LIBS           = $(foreach sram,$(TOP_SRAMS),$(SRAM_VIEWS)/lib/$(sram)_typ_1p20V_25C.lib) \
                                       $(PARTITION_VIEWS)/$(PARTITION_MASTER)_typ.lib
export CORNERS                       = slow fast

# ============================================================================
# Floorplan
# ============================================================================

# Outline
# The die is the 2x2 partition array with its channel, a west, an east and a
# south strip (top_outline.tcl). The east strip holds the logic beside the
# partitions' pin edges, both transpose buffers and the channel between them.
# Beside the delay table, the west strip carries about 510 nets upright
# between the input logic below the table and the stages above it: at 300 um
# its 160 um column overflowed global routing, so it is 360 um wide.
export CORE_MARGIN                   = 10
export PARTITION_CHANNEL             = 40
export STRIP_WEST                    = 360
export STRIP_EAST                    = 450
export STRIP_SOUTH                   = 150
export PRE_FLOORPLAN_TCL             = $(FLOW_SCRIPTS)/top_outline.tcl
export MAKE_TRACKS                   = $(FLOW_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL                 = $(FLOW_SCRIPTS)/global_route_layers.tcl

# Scan flops
export POST_FLOORPLAN_TCL            = $(FLOW_SCRIPTS)/scan_swap.tcl

# Macros and regions
export MACRO_PLACE_HALO              = 5.04 3.78
export TRANSPOSE_CHANNEL             = 40
export TRANSPOSE_OUTER_ORIENT        = MXR90
export PARTITION_STAGES              = u_bcast_p%d. u_read_p%d.
export STAGE_DRAIN_GAP               = 20
export RESET_SYNC_PREFIX             = u_core_reset.
export READ_RELAY_PREFIXES           = u_read_relay_west. u_read_relay_east.
export READ_RELAY_WIDTH              = 80
export MACRO_PLACEMENT_TCL           = $(FLOW_SCRIPTS)/top_macros.tcl
export TAPCELL_TCL                   = $(FLOW_SCRIPTS)/rows.tcl

# Power grid
export PDN_TCL                       = $(FLOW_SCRIPTS)/top_pdn.tcl

# Layers
export MIN_ROUTING_LAYER             = Metal2
export MAX_ROUTING_LAYER             = TopMetal1
export IO_PLACER_H                   = Metal3
export IO_PLACER_V                   = Metal2

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY                 = 0.60
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1

# Scan chains
# Chain j of 0 to 7 runs through a share of the top's core_clk registers and
# then chain j of each partition, chain 8 through the hclk registers. A
# synchronizer's first stage is followed by its own second stage.
export SCAN_CHAINS                   = 8
export SCAN_CHAIN_CLOCKS             = core_clk hclk
export SCAN_PARTITIONS               = u_part0 u_part1 u_part2 u_part3
export SCAN_COLUMN                   = 100
export SCAN_OUT_GATE                 = sg13g2_and2_1
export SYNC_FIRST_STAGES             = *_sync.stage1* u_core_reset.stage1* u_port_reset.reset_shift\[0\]*
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/top_scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL          = $(FLOW_SCRIPTS)/top_pins.tcl

# Nets between the strips run up to 4.5 mm through the south strip. Cut at
# 1000 um, each length cost 1 to 1.5 ns after extraction.
export MAX_WIRE_LENGTH               = 500
export POST_RESIZE_TCL               = $(FLOW_SCRIPTS)/place_repair.tcl
export PORT_BUFFER_CELL              = sg13g2_buf_1

# ============================================================================
# Clock tree and repair
# ============================================================================

# IHP's fanout limit of 8 binds the tree's leaves too. The tree builder
# spends skew on setup unless -max_skew bounds it, and CTS_ARGS replaces the
# flow's own arguments, so the cluster size, buffer distance and cells are
# repeated there. The partitions' clock pins are balanced against the
# insertion that their timing views give. On this floorplan a limit of
# 0.25 ns left 0.37 ns of skew over the registers, and 0.15 ns left 0.34.
export CTS_CLUSTER_SIZE              = 8
export CTS_BUF_DISTANCE              = 600
export CTS_MAX_SKEW                  = 0.15
export CTS_ARGS                      = -sink_clustering_enable -repair_clock_nets \
                                       -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                                       -distance_between_buffers $(CTS_BUF_DISTANCE) \
                                       -buf_list {$(CTS_BUF_LIST)} -max_skew $(CTS_MAX_SKEW)
export SKIP_CTS_REPAIR_TIMING        = 1
export POST_CTS_TCL                  = $(FLOW_SCRIPTS)/post_cts.tcl

# The tree is balanced again before timing repair. It is not balanced on
# the extracted routes: rounds there were judged by a skew that counts the
# clock gates, 1.9 ns ahead of the registers, and left 0.51 ns of skew over
# the registers where the tree as routed has 0.43.
export BALANCE_CLOCK_TREE            = 1

# Clock gates whose registers arrive late are tapped earlier in the tree
# (clock_gate_taps.tcl).
export GATE_TAP_CLOCK                = core_clk
export GATE_TAP_PERCENTILE           = 20
export GATE_TAP_TOLERANCE            = 0.03
export GATE_TAP_WIRE_DELAY           = 0.1
export GATE_TAP_ROUNDS               = 4
export GATE_TAP_MAX_FANOUT           = $(CTS_CLUSTER_SIZE)

# Hold into the SRAMs needs 0.1 ns of margin at the fast corner, and the
# result outputs 0.15 ns: extraction read their hold 0.15 ns worse than the
# global-route estimate.
export HOLD_SLACK_MARGIN             = 0.15

# ============================================================================
# Routing
# ============================================================================

# Repair at global route keeps its own stage's setup margin. The estimates
# there give nets of over 50 fF about 28% less capacitance than the slow
# corner's extraction, so slew repair keeps 20% of each limit in hand.
export SETUP_SLACK_MARGIN            = $(GLOBAL_ROUTE_SETUP_MARGIN)
export SLEW_MARGIN                   = 20

# The strips hold logic at a fifth of their area or less, so Metal2 and
# Metal3 keep a smaller reserve for pin access than in the partition. The
# reserves are set at the floorplan, and the placer reads them too.
export ROUTING_LAYER_RESERVES        = Metal2 0.2 Metal3 0.2 Metal4-TopMetal1 0.1

# Diodes at the partitions' edges, whose abstract has no antenna values
export PARTITION_DIODE               = sg13g2_antennanp
export PARTITION_DIODE_REACH         = 10
export PRE_GLOBAL_ROUTE_TCL          = $(FLOW_SCRIPTS)/partition_diodes.tcl

# Setup and hold are repaired once more on the extracted routes, at the
# slow corner's capacitance, with the margins below kept in hand for the
# fill that follows. The flow's extraction and sign-off's agree in total
# but differ by a few per cent on single nets, so paths across the die read
# up to 0.14 ns apart (one data pin also read 2.45 ns of slew here and
# 2.56 ns at sign-off). Setup keeps 0.15 ns and slew 5% in hand for that.
export ROUTED_RC_CORNER              = slow
export ROUTED_SETUP_MARGIN           = 0.15
export ROUTED_HOLD_MARGIN            = 0.05
export ROUTED_SLEW_MARGIN            = 5
export POST_DETAIL_ROUTE_TCL         = $(FLOW_SCRIPTS)/post_route.tcl
