# ============================================================================
# lowpower/reset/reset_step.mk
# Core reset stepped across an hclk edge on the routed top
# ============================================================================

# The routed top and its partitions are simulated with their extracted
# delays while the fall of core_rst_n is stepped across an hclk edge. The
# layout folders default to this build's release 3.1 and can name another
# build's, with RESET_STEP_NAME keeping the results apart.
RESET_STEP_TOP_LAYOUT       ?= $(call pnr_final,dde_top_$(LOWPOWER))
RESET_STEP_PARTITION_LAYOUT ?= $(call pnr_final,dde_partition_$(LOWPOWER))
RESET_STEP_PLATFORM         ?= $(PNR_PLATFORM)
RESET_STEP_NAME             ?= dde_top_$(LOWPOWER)
RESET_STEP_CORNER           ?= slow
RESET_STEP_ARGS             ?= +before_ns=2.0 +after_ns=0.5 +step_ps=20
RESET_STEP_TIMEOUT          ?= 1800
RESET_STEP_DIR               = $(abspath $(BUILD)/reset_step/$(RESET_STEP_NAME))

RESET_STEP_INPUTS = $(addprefix $(RESET_STEP_TOP_LAYOUT)/,6_final.odb 6_final.v 6_final.spef 6_final.sdc) \
  $(addprefix $(RESET_STEP_PARTITION_LAYOUT)/,6_final.odb 6_final.v 6_final.spef 6_final.sdc dde_partition.lef \
    $(VIEW_CORNERS:%=dde_partition_%.lib)) \
  $(RESET_STEP_PLATFORM)/config.mk
CELL_VERILOG_DIR  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
RESET_STEP_MODELS  = $(CELL_VERILOG_DIR)/sg13g2_udp.v $(CELL_VERILOG_DIR)/sg13g2_stdcell.v $(KIT_SRAM_MODELS)
RESET_STEP_PARTS  := u_part0 u_part1 u_part2 u_part3

# SDF of one level, from its routed database and SPEF at every corner of
# the level's layout settings
# $(1): layout level, $(2): layout folder, $(3): SDF folder
define reset_step_sdf
	$(call pnr_make,$(1)) run WORK_HOME=$(RESET_STEP_DIR)/work/$(1) NUM_CORES=$(THREADS) \
	  PLATFORM_DIR=$(abspath $(RESET_STEP_PLATFORM)) PARTITION_VIEWS=$(abspath $(RESET_STEP_PARTITION_LAYOUT)) \
	  RUN_LOG_NAME_STEM=write_sdf RUN_SCRIPT=$(abspath flow/scripts/write_sdf.tcl) \
	  SDF_LAYOUT=$(abspath $(2)) SDF_DIR=$(3) > $(3).log 2>&1
	test -s $(3)/$(RESET_STEP_CORNER).sdf || { tail -n 20 $(3).log; exit 1; }
endef

# The routed files are not prerequisites, so that a layout folder given
# from another build never starts a layout run here.
.PHONY: reset-step-dde_top_$(LOWPOWER)
reset-step-dde_top_$(LOWPOWER):
	@for file in $(RESET_STEP_INPUTS); do \
	  test -f $$file || { echo "FAIL reset step: $$file is missing (make route-dde_top_$(LOWPOWER) builds this build's layout)"; exit 1; }; \
	done
	rm -rf $(RESET_STEP_DIR) && mkdir -p $(RESET_STEP_DIR)
	$(call reset_step_sdf,dde_partition_$(LOWPOWER),$(RESET_STEP_PARTITION_LAYOUT),$(RESET_STEP_DIR)/sdf_partition)
	$(call reset_step_sdf,dde_top_$(LOWPOWER),$(RESET_STEP_TOP_LAYOUT),$(RESET_STEP_DIR)/sdf_top)
	printf '%s\n' $(RESET_STEP_MODELS) $(abspath $(RESET_STEP_PARTITION_LAYOUT))/6_final.v \
	  $(abspath $(RESET_STEP_TOP_LAYOUT))/6_final.v $(abspath tb/dde_reset_step_tb.sv) > $(RESET_STEP_DIR)/files.f
	@start=$$(date +%s); \
	timeout $(RESET_STEP_TIMEOUT) $(SIM_RUN) $(GATESIM_FLAGS) -f $(RESET_STEP_DIR)/files.f --top dde_reset_step_tb \
	  $(call gatesim_sdf,dde_reset_step_tb.dut,$(RESET_STEP_DIR)/sdf_top/$(RESET_STEP_CORNER).sdf) \
	  $(foreach part,$(RESET_STEP_PARTS),$(call gatesim_sdf,dde_reset_step_tb.dut.$(part),$(RESET_STEP_DIR)/sdf_partition/$(RESET_STEP_CORNER).sdf)) \
	  +period_ns=$(GRADE_PERIOD) $(RESET_STEP_ARGS) < /dev/null > $(RESET_STEP_DIR)/reset_step.log 2>&1; \
	status=$$?; \
	echo "Simulation: $$(( $$(date +%s) - start )) s, exit $$status, corner $(RESET_STEP_CORNER)"; \
	$(GATESIM_SDF_SUMMARY) $(RESET_STEP_DIR)/reset_step.log | tee $(RESET_STEP_DIR)/annotation.txt; \
	grep '^Situation \|^RESET STEP ' $(RESET_STEP_DIR)/reset_step.log || { tail -n 20 $(RESET_STEP_DIR)/reset_step.log; exit 1; }; \
	test $$(wc -l < $(RESET_STEP_DIR)/annotation.txt) -eq $(words dut $(RESET_STEP_PARTS)) || \
	  { echo "FAIL reset step: the SDF files were not all annotated"; exit 1; }; \
	test $$status -eq 0 && grep -q '^RESET STEP PASS' $(RESET_STEP_DIR)/reset_step.log

# The same test on the ECO's start, the top as first laid out, must fail
# with a response that breaks section 4.1
.PHONY: reset-step-start-dde_top_$(LOWPOWER)
reset-step-start-dde_top_$(LOWPOWER):
	mkdir -p $(BUILD)/reset_step
	! $(MAKE) --no-print-directory reset-step-dde_top_$(LOWPOWER) RESET_STEP_NAME=start \
	  RESET_STEP_TOP_LAYOUT=$(LOWPOWER_RESET_START) > $(BUILD)/reset_step/start.log 2>&1
	grep -h '^RESET STEP FAIL: .* first at step .*one-cycle ERROR\|^RESET STEP FAIL: .*inside a wait state' \
	  $(BUILD)/reset_step/start.log

# One session a corner against one session for all corners
# The test's SDF files come from one session with every corner loaded. A
# session with several corners can give the fast corner the slow one's
# delays, so each level's SDF is written again in a session of each corner
# alone and must equal, byte for byte, that corner's file from the session
# with all of them. The layout's set_driving_cell lines name the slow
# library, which a fast session does not load, so all sessions here read a
# copy of the constraints without them. SDF_CORNERS_PLANT=1 changes one
# delay of the last file and the check must then fail.
SDF_CORNERS_DIR   = $(abspath $(BUILD)/reset_step/sdf_corners)
SDF_CORNERS_PLANT ?=

# $(1): layout level, $(2): layout folder, $(3): corners, $(4): SDF folder
define sdf_corners_write
	mkdir -p $(4)/layout
	ln -sfn $(abspath $(2))/6_final.odb $(4)/layout/6_final.odb
	ln -sfn $(abspath $(2))/6_final.spef $(4)/layout/6_final.spef
	sed '/^set_driving_cell/d' $(2)/6_final.sdc > $(4)/layout/6_final.sdc
	$(call pnr_make,$(1)) run WORK_HOME=$(4)/work NUM_CORES=$(THREADS) CORNERS="$(3)" \
	  PLATFORM_DIR=$(abspath $(RESET_STEP_PLATFORM)) PARTITION_VIEWS=$(abspath $(RESET_STEP_PARTITION_LAYOUT)) \
	  RUN_LOG_NAME_STEM=write_sdf RUN_SCRIPT=$(abspath flow/scripts/write_sdf.tcl) \
	  SDF_LAYOUT=$(4)/layout SDF_DIR=$(4)/sdf > $(4).log 2>&1 || { tail -n 20 $(4).log; exit 1; }
endef

# $(1): layout level, $(2): layout folder, $(3): short name
define sdf_corners_level
	$(call sdf_corners_write,$(1),$(2),$(SDF_CORNERS),$(SDF_CORNERS_DIR)/$(3)_all)
	$(foreach corner,$(SDF_CORNERS),$(call sdf_corners_write,$(1),$(2),$(corner),$(SDF_CORNERS_DIR)/$(3)_$(corner))
	)
endef

SDF_CORNERS = slow fast

.PHONY: sdf-corners-dde_top_$(LOWPOWER)
sdf-corners-dde_top_$(LOWPOWER):
	@for file in $(RESET_STEP_INPUTS); do \
	  test -f $$file || { echo "FAIL sdf corners: $$file is missing (make route-dde_top_$(LOWPOWER) builds this build's layout)"; exit 1; }; \
	done
	rm -rf $(SDF_CORNERS_DIR) && mkdir -p $(SDF_CORNERS_DIR)
	$(call sdf_corners_level,dde_partition_$(LOWPOWER),$(RESET_STEP_PARTITION_LAYOUT),partition)
	$(call sdf_corners_level,dde_top_$(LOWPOWER),$(RESET_STEP_TOP_LAYOUT),top)
	if [ -n "$(SDF_CORNERS_PLANT)" ]; then \
	  sed -i '0,/(INTERCONNECT /s/(INTERCONNECT \([^ ]*\) \([^ ]*\) (\([0-9.]*\)::/(INTERCONNECT \1 \2 (9\3::/' \
	    $(SDF_CORNERS_DIR)/top_$(lastword $(SDF_CORNERS))/sdf/$(lastword $(SDF_CORNERS)).sdf; \
	fi
	@status=0; \
	for level in partition top; do \
	  for corner in $(SDF_CORNERS); do \
	    one=$(SDF_CORNERS_DIR)/$${level}_$$corner/sdf/$$corner.sdf; all=$(SDF_CORNERS_DIR)/$${level}_all/sdf/$$corner.sdf; \
	    arcs=$$(grep -c '(IOPATH \|(INTERCONNECT ' $$one); \
	    if [ ! -s $$one ] || [ ! -s $$all ] || [ "$$arcs" -eq 0 ]; then \
	      echo "FAIL sdf corners: $$level $$corner: a file is missing or has no delays"; status=1; \
	    elif cmp -s $$one $$all; then \
	      echo "$$level $$corner: $$arcs delay lines, alone equal to with all corners"; \
	    else \
	      echo "FAIL sdf corners: $$level $$corner: $$(diff $$one $$all | grep -c '^<') lines differ alone and with all corners"; status=1; \
	    fi; \
	  done; \
	done; \
	if [ $$status -eq 0 ]; then echo "PASS sdf corners"; else exit 1; fi

# The check must fail on a planted difference
.PHONY: sdf-corners-fault-dde_top_$(LOWPOWER)
sdf-corners-fault-dde_top_$(LOWPOWER):
	mkdir -p $(BUILD)/reset_step
	! $(MAKE) --no-print-directory sdf-corners-dde_top_$(LOWPOWER) SDF_CORNERS_PLANT=1 \
	  SDF_CORNERS_DIR=$(abspath $(BUILD)/reset_step/sdf_corners_fault) > $(BUILD)/reset_step/sdf_corners_fault.log 2>&1
	grep '^FAIL sdf corners: top $(lastword $(SDF_CORNERS)): 1 lines differ' $(BUILD)/reset_step/sdf_corners_fault.log
