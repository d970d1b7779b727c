# ============================================================================
# lowpower/reset/core_reset_step.mk
# Core reset stepped across core_clk edges at the table
# ============================================================================

# The routed top and its partitions are simulated with their extracted
# delays, as in reset_step.mk and from the same layout, platform, name and
# corner variables, while the fall of core_rst_n is stepped across the
# core_clk edges of a table write and of a streamed beat read. The SDF
# files are written into the test's own folder.
CORE_RESET_STEP_DIR      = $(abspath $(BUILD)/core_reset_step/$(RESET_STEP_NAME))
CORE_RESET_STEP_ARGS    ?= $(RESET_STEP_ARGS)
CORE_RESET_STEP_TIMEOUT ?= 1800

# reset_step_sdf writes its work folder under RESET_STEP_DIR
core-reset-step-dde_top_$(LOWPOWER): RESET_STEP_DIR = $(CORE_RESET_STEP_DIR)

.PHONY: core-reset-step-dde_top_$(LOWPOWER)
core-reset-step-dde_top_$(LOWPOWER):
	@for file in $(RESET_STEP_INPUTS); do \
	  test -f $$file || { echo "FAIL core reset step: $$file is missing (make route-dde_top_$(LOWPOWER) builds this build's layout)"; exit 1; }; \
	done
	rm -rf $(CORE_RESET_STEP_DIR) && mkdir -p $(CORE_RESET_STEP_DIR)
	$(call reset_step_sdf,dde_partition_$(LOWPOWER),$(RESET_STEP_PARTITION_LAYOUT),$(CORE_RESET_STEP_DIR)/sdf_partition)
	$(call reset_step_sdf,dde_top_$(LOWPOWER),$(RESET_STEP_TOP_LAYOUT),$(CORE_RESET_STEP_DIR)/sdf_top)
	printf '%s\n' $(RESET_STEP_MODELS) $(abspath $(RESET_STEP_PARTITION_LAYOUT))/6_final.v \
	  $(abspath $(RESET_STEP_TOP_LAYOUT))/6_final.v $(abspath tb/dde_core_reset_step_tb.sv) > $(CORE_RESET_STEP_DIR)/files.f
	@start=$$(date +%s); \
	timeout $(CORE_RESET_STEP_TIMEOUT) $(SIM_RUN) $(GATESIM_FLAGS) -f $(CORE_RESET_STEP_DIR)/files.f --top dde_core_reset_step_tb \
	  $(call gatesim_sdf,dde_core_reset_step_tb.dut,$(CORE_RESET_STEP_DIR)/sdf_top/$(RESET_STEP_CORNER).sdf) \
	  $(foreach part,$(RESET_STEP_PARTS),$(call gatesim_sdf,dde_core_reset_step_tb.dut.$(part),$(CORE_RESET_STEP_DIR)/sdf_partition/$(RESET_STEP_CORNER).sdf)) \
	  +period_ns=$(GRADE_PERIOD) $(CORE_RESET_STEP_ARGS) < /dev/null > $(CORE_RESET_STEP_DIR)/core_reset_step.log 2>&1; \
	status=$$?; \
	echo "Simulation: $$(( $$(date +%s) - start )) s, exit $$status, corner $(RESET_STEP_CORNER)"; \
	$(GATESIM_SDF_SUMMARY) $(CORE_RESET_STEP_DIR)/core_reset_step.log | tee $(CORE_RESET_STEP_DIR)/annotation.txt; \
	grep '^Situation \|^CORE RESET STEP ' $(CORE_RESET_STEP_DIR)/core_reset_step.log || \
	  { tail -n 20 $(CORE_RESET_STEP_DIR)/core_reset_step.log; exit 1; }; \
	test $$(wc -l < $(CORE_RESET_STEP_DIR)/annotation.txt) -eq $(words dut $(RESET_STEP_PARTS)) || \
	  { echo "FAIL core reset step: the SDF files were not all annotated"; exit 1; }; \
	test $$status -eq 0 && grep -q '^CORE RESET STEP PASS' $(CORE_RESET_STEP_DIR)/core_reset_step.log

# The same test with a wrong word written into another entry at the write
# edge of every table write step must fail on that entry
CORE_RESET_STEP_FAULT_LOG = $(BUILD)/core_reset_step/plant_write_$(RESET_STEP_CORNER).log

.PHONY: core-reset-step-fault-dde_top_$(LOWPOWER)
core-reset-step-fault-dde_top_$(LOWPOWER):
	mkdir -p $(BUILD)/core_reset_step
	! $(MAKE) --no-print-directory core-reset-step-dde_top_$(LOWPOWER) RESET_STEP_NAME=plant_write_$(RESET_STEP_CORNER) \
	  CORE_RESET_STEP_ARGS="$(CORE_RESET_STEP_ARGS) +plant_write=1" > $(CORE_RESET_STEP_FAULT_LOG) 2>&1
	grep '^Simulation: .* exit [1-9]' $(CORE_RESET_STEP_FAULT_LOG)
	grep '^CORE RESET STEP FAIL: .* first at step 0 (table write, .*: TABLE\[133\] holds [0-9a-f]*, expected [0-9a-f]*$$' \
	  $(CORE_RESET_STEP_FAULT_LOG)
