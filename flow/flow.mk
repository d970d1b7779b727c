# ============================================================================
# flow/flow.mk
# Place-and-route targets of the partition and the top
# ============================================================================

# Layout runs repeat exactly at a fixed thread count, so each level has its
# own.
PNR_THREADS_dde_partition := 8
PNR_THREADS_dde_top       := 4
PNR_PLATFORM  ?= $(BUILD)/platform/ihp-sg13g2-dde
PNR_LEVELS    := dde_partition dde_top
PICTURE_EXE   ?= $(shell command -v openroad)
CHECK_STAGE   ?= 3_place
TIMING_MODE   ?= func
PICTURE_STAGE ?= 3_place
CHECK_CASE    ?=

# Inputs of each level
NETLIST_dde_partition ?= $(BUILD)/synth/dde_partition/synth.v
NETLIST_dde_top       ?= $(BUILD)/synth/dde_top/synth.v
SDC_dde_partition     ?= constraints/dde_partition.func.sdc
SDC_dde_top           ?= constraints/dde_top.func.sdc

# Sign-off's capacitance factors at its slow and fast corners, over the
# kit's nominal extraction rules
RC_CORNER_SCALES = slow 1.12 fast 0.88

# A layout level is a design with its own settings and build folder. The
# 150 MHz grade's levels (grade/grade.mk) lay out the same designs.
pnr_design  = $(or $(PNR_DESIGN_$(1)),$(1))
pnr_base    = $(or $(BASE_VARIANT_$(1)),base)
pnr_work    = $(abspath $(BUILD)/pnr/$(1))
pnr_results = $(call pnr_work,$(1))/results/ihp-sg13g2/$(call pnr_design,$(1))/$(call pnr_base,$(1))

# The top's routed database takes a timing ECO (eco.tcl) in a flow variant
# of its own, which is the level's final layout.
ECO_VARIANT             = eco
FINAL_VARIANT_dde_partition = base
FINAL_VARIANT_dde_top       = $(ECO_VARIANT)
pnr_eco     = $(call pnr_work,$(1))/results/ihp-sg13g2/$(call pnr_design,$(1))/$(or $(ECO_VARIANT_$(1)),$(ECO_VARIANT))
pnr_final   = $(call pnr_work,$(1))/results/ihp-sg13g2/$(call pnr_design,$(1))/$(FINAL_VARIANT_$(1))

# The flow's own synthesis step is skipped: the netlist and constraints are
# copied in, and make is told not to rebuild them.
pnr_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) \
  WORK_HOME=$(call pnr_work,$(1)) \
  PLATFORM_DIR=$(abspath $(PNR_PLATFORM)) \
  NUM_CORES=$(PNR_THREADS_$(1)) \
  FLOW_VARIANT=$(call pnr_base,$(1)) \
  SYNTH_NETLIST_FILES=$(abspath $(NETLIST_$(1))) \
  SDC_FILE=$(abspath $(SDC_$(1))) \
  PARTITION_VIEWS=$(call pnr_results,$(or $(PARTITION_OF_$(1)),dde_partition)) \
  RC_CORNER_SCALES="$(RC_CORNER_SCALES)" \
  -o $(call pnr_results,$(1))/1_2_yosys.v \
  -o $(call pnr_results,$(1))/1_2_yosys.sdc

# Partition views for the top
ABSTRACT_SOURCE ?= 6_final
VIEWS_STAGE      = $(ABSTRACT_SOURCE)_views
VIEW_CORNERS     = slow typ fast
partition_lef    = $(call pnr_results,$(1))/$(call pnr_design,$(1)).lef
PARTITION_LEF    = $(call partition_lef,dde_partition)
PARTITION_OF_dde_top := dde_partition

# Flow variant of a report on a saved stage
stage_variant = FLOW_VARIANT=$(if $(filter 6_final,$(2)),$(FINAL_VARIANT_$(1)),$(call pnr_base,$(1)))

# DEF of a saved stage
pnr_def = $(call pnr_make,$(1)) run RUN_LOG_NAME_STEM=write_$(2)_def \
  RUN_SCRIPT=$(abspath flow/scripts/write_stage_def.tcl) STAGE=$(2)

# ============================================================================
# Targets of one level
# ============================================================================

# Constraints of both modes are named for the level, unless the level
# keeps another release's (SDC_STEM_LEVEL)
pnr_sdc_stem = $(or $(SDC_STEM_$(1)),constraints/$(1))

# Inputs of a level's layout: a change of content in any of them starts the
# level again from its floorplan
partition_view_files = $(call partition_lef,$(1)) $(VIEW_CORNERS:%=$(call pnr_results,$(1))/dde_partition_%.lib) \
  $(call pnr_results,$(1))/6_final.gds
REPORT_SCRIPTS = $(addprefix flow/scripts/,check_placed.tcl cross_die_timing.tcl picture.tcl picture_eco.tcl report_clock_tree.tcl \
  report_timing.tcl write_sdf.tcl write_stage_def.tcl)
pnr_inputs = $(NETLIST_$(1)) $(SDC_$(1)) $(call pnr_sdc_stem,$(1)).func.sdc $(call pnr_sdc_stem,$(1)).shift.sdc \
  flow/$(1)/config.mk $(filter-out $(REPORT_SCRIPTS),$(wildcard flow/scripts/*.tcl)) tools/hooks \
  $(PNR_PLATFORM) \
  $(if $(PARTITION_OF_$(1)),$(call partition_view_files,$(PARTITION_OF_$(1))))

define pnr_level
$(call pnr_work,$(1))/inputs.stamp: $(NETLIST_$(1)) $(PNR_PLATFORM)/config.mk \
  $(if $(PARTITION_OF_$(1)),$(call partition_lef,$(PARTITION_OF_$(1)))) FORCE
	$(STAMP) $$@ $(call pnr_inputs,$(1))

$(call pnr_results,$(1))/1_2_yosys.v: $(call pnr_work,$(1))/inputs.stamp
	rm -rf $(call pnr_work,$(1))/results $(call pnr_work,$(1))/logs $(call pnr_work,$(1))/reports \
	  $(call pnr_work,$(1))/objects
	mkdir -p $$(@D)
	cp $(NETLIST_$(1)) $$@
	cp $(SDC_$(1)) $$(@D)/1_2_yosys.sdc
	rm -f $$(@D)/1_synth.*

.PHONY: floorplan-$(1) place-$(1) globalplace-$(1) picture-$(1) check-floorplan-$(1) timing-$(1) \
  clock-tree-$(1) cross-die-timing-$(1)
floorplan-$(1): $(call pnr_results,$(1))/1_2_yosys.v
	$(call pnr_make,$(1)) floorplan
	$(call pnr_def,$(1),2_floorplan)

globalplace-$(1): floorplan-$(1)
	$(call pnr_make,$(1)) $(call pnr_results,$(1))/3_3_place_gp.odb
	$(call pnr_def,$(1),3_3_place_gp)

place-$(1): globalplace-$(1)
	$(call pnr_make,$(1)) place
	$(call pnr_def,$(1),3_place)

.PHONY: cts-$(1) globalroute-$(1) route-$(1)
cts-$(1): place-$(1)
	$(call pnr_make,$(1)) cts
	$(call pnr_def,$(1),4_cts)

globalroute-$(1): cts-$(1)
	$(call pnr_make,$(1)) $(call pnr_results,$(1))/5_1_grt.odb
	$(call pnr_def,$(1),5_1_grt)

# Detailed route, fill, the final database with its DEF, the GDS (the top's
# merged with the partition's), the ECO where the level takes one, and a
# picture of the routed level
route-$(1): globalroute-$(1)
	$(call pnr_make,$(1)) route
	$(call pnr_make,$(1)) finish
	$(if $(filter-out $(call pnr_base,$(1)),$(FINAL_VARIANT_$(1))),$(MAKE) --no-print-directory $(call pnr_final,$(1))/6_final.odb)
	$(MAKE) --no-print-directory picture-$(1) PICTURE_STAGE=6_final

# ECO on the routed database, then its final report and GDS
$(call pnr_eco,$(1))/6_final.odb: \
  $(call pnr_results,$(1))/6_final.odb flow/scripts/eco.tcl flow/scripts/post_route.tcl
	$(call pnr_make,$(1)) run RUN_LOG_NAME_STEM=eco RUN_SCRIPT=$(abspath flow/scripts/eco.tcl) \
	  ECO_RESULTS_DIR=$$(@D)
	$(call pnr_make,$(1)) FLOW_VARIANT=$(notdir $(call pnr_eco,$(1))) do-6_report do-gds

# A target of the flow itself, such as flow-LEVEL-clean_cts to redo a stage
flow-$(1)-%:
	$(call pnr_make,$(1)) $$*

picture-$(1):
	QT_QPA_PLATFORM=offscreen $(call pnr_make,$(1)) $$(call stage_variant,$(1),$$(PICTURE_STAGE)) run RUN_LOG_NAME_STEM=picture \
	  OPENROAD_EXE=$(PICTURE_EXE) \
	  RUN_SCRIPT=$(abspath flow/scripts/picture.tcl) STAGE=$(PICTURE_STAGE)

timing-$(1):
	$(call pnr_make,$(1)) $$(call stage_variant,$(1),$$(CHECK_STAGE)) run RUN_LOG_NAME_STEM=timing_$(CHECK_STAGE)_$(TIMING_MODE) \
	  RUN_SCRIPT=$(abspath flow/scripts/report_timing.tcl) STAGE=$(CHECK_STAGE) \
	  TIMING_MODE=$(TIMING_MODE) FLOW_SDC_FILE=$(abspath $(call pnr_sdc_stem,$(1)).$(TIMING_MODE).sdc)

cross-die-timing-$(1):
	$(call pnr_make,$(1)) $$(call stage_variant,$(1),$$(CHECK_STAGE)) run RUN_LOG_NAME_STEM=cross_die_$(CHECK_STAGE) \
	  RUN_SCRIPT=$(abspath flow/scripts/cross_die_timing.tcl) STAGE=$(CHECK_STAGE) \
	  FLOW_SDC_FILE=$(abspath $(call pnr_sdc_stem,$(1)).func.sdc) | grep '^CROSSDIE'

clock-tree-$(1):
	$(call pnr_make,$(1)) $$(call stage_variant,$(1),$$(CHECK_STAGE)) run RUN_LOG_NAME_STEM=clock_tree_$(CHECK_STAGE) \
	  RUN_SCRIPT=$(abspath flow/scripts/report_clock_tree.tcl) STAGE=$(CHECK_STAGE)

check-floorplan-$(1):
	$(call pnr_make,$(1)) run RUN_LOG_NAME_STEM=check_floorplan \
	  RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) STAGE=$(CHECK_STAGE) CHECK_CASE=$(CHECK_CASE)
endef

$(foreach level,$(PNR_LEVELS),$(eval $(call pnr_level,$(level))))

# Pictures of both routed levels for the documents, 800 pixels wide
.PHONY: pictures
pictures: $(PNR_LEVELS:%=route-%)
	$(foreach level,$(PNR_LEVELS),convert $(call pnr_work,$(level))/$(level)_6_final.png -resize 800x \
	  doc/pictures/$(level)_routed.png &&) true

# ============================================================================
# Timing views and hand-off
# ============================================================================

# One corner per session, or the fast view takes the slow clock-to-output.
# The views come from a copy of the routed stage whose constraints drop the
# driving cells, which name the slow library and would count into every
# arc. Each corner's session reads the extracted parasitics with their
# capacitance scaled as sign-off scales it at that corner.
.PHONY: abstract-dde_partition abstract-dde_top views
abstract-dde_partition: $(PARTITION_LEF)
abstract-dde_top: $(call pnr_final,dde_top)/dde_top.lef

VIEWS_DIR    = $(BUILD)/views
pnr_variant  = $(call pnr_work,$(1))/results/ihp-sg13g2/$(call pnr_design,$(1))/$(2)

# A level's routed database, when no layout run has made it yet
define pnr_routed
$(call pnr_results,$(1))/6_final.odb:
	$(MAKE) --no-print-directory route-$(1)
endef

$(foreach level,$(PNR_LEVELS),$(eval $(call pnr_routed,$(level))))

# $(1): level, $(2): flow variant of the routed layout, $(3): views folder
define pnr_views
$(call pnr_variant,$(1),$(2))/$(call pnr_design,$(1)).lef: $(call pnr_variant,$(1),$(2))/$(ABSTRACT_SOURCE).odb
	cp $$< $(call pnr_variant,$(1),$(2))/$(VIEWS_STAGE).odb
	sed '/^set_driving_cell/d' $$(<:.odb=.sdc) > $(call pnr_variant,$(1),$(2))/$(VIEWS_STAGE).sdc
	for corner in $(VIEW_CORNERS); do \
	  scale=$$$$(echo "$(RC_CORNER_SCALES)" | awk -v corner=$$$$corner '{for (i = 1; i < NF; i += 2) if ($$$$i == corner) print $$$$(i + 1)}'); \
	  sed "s/^\*C_UNIT 1 PF$$$$/*C_UNIT $$$${scale:-1} PF/" $$(<:.odb=.spef) > $(call pnr_variant,$(1),$(2))/$(VIEWS_STAGE).spef; \
	  grep -q "^\*C_UNIT $$$${scale:-1} PF$$$$" $(call pnr_variant,$(1),$(2))/$(VIEWS_STAGE).spef || exit 1; \
	  $(call pnr_make,$(1)) FLOW_VARIANT=$(2) do-generate_abstract \
	    ABSTRACT_SOURCE=$(VIEWS_STAGE) CORNERS=$$$$corner || exit 1; \
	done

# The routed layout of the level as handed on: GDS, LEF abstract, Liberty,
# netlist and extracted parasitics at each corner (capacitance scaled as
# sign-off scales it), and the constraints of each mode
.PHONY: views-$(3)
views-$(3): $(call pnr_variant,$(1),$(2))/$(call pnr_design,$(1)).lef
	mkdir -p $(VIEWS_DIR)/$(3)
	cp $(call pnr_variant,$(1),$(2))/6_final.gds $(VIEWS_DIR)/$(3)/$(call pnr_design,$(1)).gds
	cp $(call pnr_variant,$(1),$(2))/$(call pnr_design,$(1)).lef $(VIEWS_DIR)/$(3)/$(call pnr_design,$(1)).lef
	for corner in $(VIEW_CORNERS); do \
	  cp $(call pnr_variant,$(1),$(2))/$(call pnr_design,$(1))_$$$$corner.lib $(VIEWS_DIR)/$(3)/ || exit 1; \
	done
	cp $(call pnr_variant,$(1),$(2))/6_final.v $(VIEWS_DIR)/$(3)/$(call pnr_design,$(1)).v
	for corner in $(VIEW_CORNERS); do \
	  scale=$$$$(echo "$(RC_CORNER_SCALES)" | awk -v corner=$$$$corner '{for (i = 1; i < NF; i += 2) if ($$$$i == corner) print $$$$(i + 1)}'); \
	  sed "s/^\*C_UNIT 1 PF$$$$/*C_UNIT $$$${scale:-1} PF/" $(call pnr_variant,$(1),$(2))/6_final.spef > $(VIEWS_DIR)/$(3)/$(call pnr_design,$(1))_$$$$corner.spef; \
	  grep -q "^\*C_UNIT $$$${scale:-1} PF$$$$" $(VIEWS_DIR)/$(3)/$(call pnr_design,$(1))_$$$$corner.spef || exit 1; \
	done
	cp $(call pnr_variant,$(1),$(2))/6_final.sdc $(VIEWS_DIR)/$(3)/$(call pnr_design,$(1)).func.sdc
	cp $(call pnr_sdc_stem,$(1)).shift.sdc $(VIEWS_DIR)/$(3)/$(call pnr_design,$(1)).shift.sdc
	ls -l $(VIEWS_DIR)/$(3)
endef

# Release 1.0 from each level's final layout
$(foreach level,$(PNR_LEVELS),$(eval $(call pnr_views,$(level),$(FINAL_VARIANT_$(level)),$(level))))

# Release 1.1 from the subband excision ECO, which writes its layout of the
# top as the flow variant excise. The partition is unchanged, so its views
# are those of release 1.0. The folder is named here from the variant,
# because eco/eco.mk, which names it for the ECO, is read after this file.
$(eval $(call pnr_views,dde_top,excise,dde_top-1.1))

views: $(PNR_LEVELS:%=views-%) views-dde_top-1.1

# ============================================================================
# Continuous integration
# ============================================================================

# The partition from its netlist through global placement, held to its
# constraints, macro legality and supply connections, then to the floorplan
# and scan targets.
.PHONY: ci-flow
ci-flow: globalplace-dde_partition
	$(call pnr_make,dde_partition) run RUN_LOG_NAME_STEM=check_placed \
	  RUN_SCRIPT=$(abspath flow/scripts/check_placed.tcl) STAGE=3_3_place_gp
	$(call pnr_make,dde_partition) run RUN_LOG_NAME_STEM=check_floorplan \
	  RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) STAGE=3_3_place_gp

# ============================================================================
# Checks seen to fail
# ============================================================================

# Each check is run once on known faults kept in tests/cases. The target
# passes only when the check fails and names every planted fault.
PLACED_FAULTS    = "constraint matches nothing" "unconstrained or unclocked" \
                   "overlap" "supply pin"
FLOORPLAN_FAULTS = "target MX" "target west" "MAX_ROUTING_LAYER" "not a scan flop"
CHAIN_FAULTS     = "clocked by" "chain 3 from scan_in.3. ends at" "synchronizer stage"
FAULT_LOG        = $(call pnr_work,dde_partition)/check_faults.log
TOP_FAULT_LOG    = $(call pnr_work,dde_top)/check_faults.log

.PHONY: check-faults
check-faults: globalplace-dde_partition
	! $(call pnr_make,dde_partition) run RUN_LOG_NAME_STEM=check_placed_faults \
	  RUN_SCRIPT=$(abspath flow/scripts/check_placed.tcl) STAGE=3_3_place_gp \
	  FLOW_SDC_FILE=$(abspath tests/cases/placed_faults.sdc) \
	  CHECK_CASE=$(abspath tests/cases/placed_faults.tcl) > $(FAULT_LOG) 2>&1
	for fault in $(PLACED_FAULTS); do grep -q "^FAIL.*$$fault" $(FAULT_LOG) || { echo "missed: $$fault"; exit 1; }; done
	! $(call pnr_make,dde_partition) run RUN_LOG_NAME_STEM=check_floorplan_faults \
	  RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) STAGE=3_3_place_gp \
	  CHECK_CASE=$(abspath tests/cases/floorplan_faults.tcl) > $(FAULT_LOG) 2>&1
	for fault in $(FLOORPLAN_FAULTS); do grep -q "^FAIL.*$$fault" $(FAULT_LOG) || { echo "missed: $$fault"; exit 1; }; done

# The top's scan chains, from the placed top
.PHONY: check-faults-dde_top
check-faults-dde_top: globalplace-dde_top
	! $(call pnr_make,dde_top) run RUN_LOG_NAME_STEM=check_floorplan_faults \
	  RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) STAGE=3_3_place_gp \
	  CHECK_CASE=$(abspath tests/cases/top_chain_faults.tcl) > $(TOP_FAULT_LOG) 2>&1
	for fault in $(CHAIN_FAULTS); do grep -q "^FAIL.*$$fault" $(TOP_FAULT_LOG) || { echo "missed: $$fault"; exit 1; }; done
