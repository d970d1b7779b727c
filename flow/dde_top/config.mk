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
export ADDITIONAL_GDS                = $(foreach sram,$(TOP_SRAMS),$(SRAM_VIEWS)/gds/$(sram).gds)
export ADDITIONAL_SLOW_LIBS          = $(foreach sram,$(TOP_SRAMS),$(SRAM_VIEWS)/lib/$(sram)_slow_1p08V_125C.lib) \
                                       $(PARTITION_VIEWS)/$(PARTITION_MASTER)_slow.lib
export ADDITIONAL_FAST_LIBS          = $(foreach sram,$(TOP_SRAMS),$(SRAM_VIEWS)/lib/$(sram)_fast_1p32V_m55C.lib) \
                                       $(PARTITION_VIEWS)/$(PARTITION_MASTER)_fast.lib
export ADDITIONAL_TYP_LIBS           = $(foreach sram,$(TOP_SRAMS),$(SRAM_VIEWS)/lib/$(sram)_typ_1p20V_25C.lib)
export CORNERS                       = slow fast

# ============================================================================
# Floorplan
# ============================================================================

# Outline
# The die is the 2x2 partition array with its channel, a west, an east and a
# south strip (top_outline.tcl). The east strip holds the logic beside the
# partitions' pin edges, both transpose buffers and the channel between them.
export CORE_MARGIN                   = 10
export PARTITION_CHANNEL             = 40
export STRIP_WEST                    = 300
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
export RESET_SYNC_PREFIX             = u_core_reset.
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

# The top's chains are not threaded yet. Chain j is to run through the top's
# own core_clk registers and chain j of the four partitions, chain 8 through
# the hclk registers, in a POST_GLOBAL_PLACE_SKIP_IO_TCL hook like the
# partition's. Until then the top's SCD pins stay on scan_en.
export PLACE_DENSITY                 = 0.60
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1
export PRE_IO_PLACEMENT_TCL          = $(FLOW_SCRIPTS)/top_pins.tcl
export MAX_WIRE_LENGTH               = 1000
export POST_RESIZE_TCL               = $(FLOW_SCRIPTS)/place_repair.tcl

# ============================================================================
# Clock tree and repair
# ============================================================================

# IHP's fanout limit of 8 binds the tree's leaves too.
export CTS_CLUSTER_SIZE              = 8
export CTS_BUF_DISTANCE              = 100
export SKIP_CTS_REPAIR_TIMING        = 1
export POST_CTS_TCL                  = $(FLOW_SCRIPTS)/post_cts.tcl

# Hold into the SRAMs needs this margin at the fast corner.
export HOLD_SLACK_MARGIN             = 0.1
