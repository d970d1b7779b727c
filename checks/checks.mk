# ============================================================================
# checks/checks.mk
# Project checks that the sign-off command does not make
# ============================================================================

SRAM_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
  RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
RTL_FILES := rtl/dde_pkg.sv $(filter-out rtl/dde_pkg.sv,$(sort $(wildcard rtl/*.sv)))

.PHONY: check-xprop check-xprop-fault

# Four-state simulation: no control output unknown after reset
check-xprop:
	SIM_RUN='$(SIM_RUN)' scripts/run_xprop.sh $(BUILD)/xprop/rtl rtl

# The same check on a copy with a control register left unreset must fail
check-xprop-fault:
	rm -rf $(BUILD)/xprop/fault && mkdir -p $(BUILD)/xprop/fault/rtl
	cp rtl/*.sv $(BUILD)/xprop/fault/rtl/
	sed -i -f tests/cases/xprop_unreset_ready.sed $(BUILD)/xprop/fault/rtl/dde_input_stage.sv
	! cmp -s rtl/dde_input_stage.sv $(BUILD)/xprop/fault/rtl/dde_input_stage.sv
	SIM_RUN='$(SIM_RUN)' scripts/run_xprop.sh $(BUILD)/xprop/fault/run $(BUILD)/xprop/fault/rtl; test $$? -eq 1
