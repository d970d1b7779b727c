# ============================================================================
# flow/dde_partition/config.mk
# Layout settings of the hardened partition
# ============================================================================

export DESIGN_NAME                   = dde_partition
export PLATFORM                      = ihp-sg13g2
FLOW_SCRIPTS                        := $(abspath $(dir $(DESIGN_CONFIG))/../scripts)

# ============================================================================
# Inputs
# ============================================================================

# SYNTH_NETLIST_FILES and SDC_FILE are given by flow/flow.mk. The
# constraints leave scan_en and scan_mode free under FLOW_SCAN_FREE, so that
# the shift paths get hold repair too.
export FLOW_SDC_FILE                 = $(SDC_FILE)
export FLOW_SCAN_FREE                = 1

# Scratchpad SRAM views
SRAM_VIEWS                           = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export SRAM_MASTER                   = RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS               = $(SRAM_VIEWS)/lef/$(SRAM_MASTER).lef
export ADDITIONAL_GDS                = $(SRAM_VIEWS)/gds/$(SRAM_MASTER).gds
export ADDITIONAL_SLOW_LIBS          = $(SRAM_VIEWS)/lib/$(SRAM_MASTER)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS          = $(SRAM_VIEWS)/lib/$(SRAM_MASTER)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS           = $(SRAM_VIEWS)/lib/$(SRAM_MASTER)_typ_1p20V_25C.lib
export CORNERS                       = slow fast

# ============================================================================
# Floorplan
# ============================================================================

# Outline
# The core is two SRAMs and SRAM_ROW_GAP wide, and CORE_UTILIZATION of the
# netlist's area sets its height (partition_outline.tcl).
export CORE_UTILIZATION              = 53
export CORE_MARGIN                   = 10
export SRAM_ROW_GAP                  = 31
export PRE_FLOORPLAN_TCL             = $(FLOW_SCRIPTS)/partition_outline.tcl
export MAKE_TRACKS                   = $(FLOW_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL                 = $(FLOW_SCRIPTS)/global_route_layers.tcl

# Scan flops
export POST_FLOORPLAN_TCL            = $(FLOW_SCRIPTS)/scan_swap.tcl

# Macros and regions
# The halo is one row on the SRAMs' pin edge, where the capture registers
# stand, and five sites on their sides.
export MACRO_PLACE_HALO              = 2.4 3.78
export CAPTURE_BAND                  = 15.12
export LANE_PREFIX                   = gen_lane[%d].
export LANES                         = 8
export LANE_DENSITY                  = 0.5
export MACRO_PLACEMENT_TCL           = $(FLOW_SCRIPTS)/partition_macros.tcl
export TAPCELL_TCL                   = $(FLOW_SCRIPTS)/rows.tcl

# Power grid
export PDN_TCL                       = $(FLOW_SCRIPTS)/partition_pdn.tcl

# Layers
export MIN_ROUTING_LAYER             = Metal2
export MAX_ROUTING_LAYER             = Metal5
export IO_PLACER_H                   = Metal3
export IO_PLACER_V                   = Metal2

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY                 = 0.60
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1
export SCAN_CHAINS                   = 8
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL          = $(FLOW_SCRIPTS)/partition_pins.tcl
export MAX_WIRE_LENGTH               = 400

# Repair after the tree and at global route keeps the long-wire buffers of
# placement. Taking them out left a 1.3 mm write-data wire on an a22oi_1 and
# an inv_1, which the estimates read at half the extracted capacitance.
export SKIP_BUFFER_REMOVAL           = 1
export POST_RESIZE_TCL               = $(FLOW_SCRIPTS)/place_repair.tcl

# ============================================================================
# Clock tree and repair
# ============================================================================

# IHP's fanout limit of 8 binds the tree's leaves too. The tree builder
# spends skew on setup unless -max_skew bounds it, and CTS_ARGS replaces the
# flow's own arguments, so the cluster size, buffer distance and cells are
# repeated there. The root runs 1.6 mm from the west pins to the east SRAMs:
# buffers every 150 um made the tree 22 cells deep (2.9 ns of insertion),
# every 600 um 9 deep.
export CTS_CLUSTER_SIZE              = 8
export CTS_BUF_DISTANCE              = 600
export CTS_MAX_SKEW                  = 0.25
export CTS_ARGS                      = -sink_clustering_enable -repair_clock_nets \
                                       -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                                       -distance_between_buffers $(CTS_BUF_DISTANCE) \
                                       -buf_list {$(CTS_BUF_LIST)} -max_skew $(CTS_MAX_SKEW)
export SKIP_CTS_REPAIR_TIMING        = 1
export POST_CTS_TCL                  = $(FLOW_SCRIPTS)/post_cts.tcl

# Hold into the SRAMs needs this margin at the fast corner.
export HOLD_SLACK_MARGIN             = 0.1

# ============================================================================
# Routing
# ============================================================================

# Repair at global route keeps its own stage's setup margin.
export SETUP_SLACK_MARGIN            = $(GLOBAL_ROUTE_SETUP_MARGIN)

# Setup and hold are repaired once more on the extracted routes, at the
# slow corner's capacitance, as at the top.
export ROUTED_RC_CORNER              = slow
export ROUTED_SETUP_MARGIN           = 0.05
export ROUTED_HOLD_MARGIN            = 0.05
export ROUTED_SLEW_MARGIN            = 5
export POST_DETAIL_ROUTE_TCL         = $(FLOW_SCRIPTS)/post_route.tcl
