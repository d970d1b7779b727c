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
