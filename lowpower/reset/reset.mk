# ============================================================================
# lowpower/reset/reset.mk
# Release 3.1 register port reset synchronizer by ECO
# ============================================================================

# The register port's new view of the core reset (rtl.patch here) is part of
# release 3.1's sources. The top was laid out before it, so the layout is
# made from the sources without it and takes it by a metal-only ECO on the
# routed top (reset_eco.tcl). The partition does not change.
LOWPOWER_RESET       := $(LOWPOWER)/reset
LOWPOWER_RESET_PATCH := $(LOWPOWER_RESET)/rtl.patch
LOWPOWER_BASE_SRC    := $(BUILD)/$(LOWPOWER)/base

# ============================================================================
# Layout netlist
# ============================================================================

# The release's RTL with the reset patch taken off again, synthesized with
# the release's script and constraints
LOWPOWER_BASE_SYNTH := $(BUILD)/synth/dde_top_$(LOWPOWER)_base
base_sources = $(patsubst $(LOWPOWER_SRC)/rtl/%,$(LOWPOWER_BASE_SRC)/rtl/%,$(call lowpower_sources,dde_top))

$(LOWPOWER_BASE_SRC)/rtl.stamp: $(LOWPOWER_DESIGN_dde_top)
	rm -rf $(LOWPOWER_BASE_SRC)
	mkdir -p $(LOWPOWER_BASE_SRC)
	cp -r $(LOWPOWER_SRC)/rtl $(LOWPOWER_BASE_SRC)/
	patch --quiet --reverse --no-backup-if-mismatch -p1 -d $(LOWPOWER_BASE_SRC) < $(LOWPOWER_RESET_PATCH)
	! find $(LOWPOWER_BASE_SRC) -name '*.rej' | grep .
	touch $@

.PHONY: synth-dde_top_$(LOWPOWER)_base
synth-dde_top_$(LOWPOWER)_base: $(LOWPOWER_BASE_SYNTH)/synth.v

$(LOWPOWER_BASE_SYNTH)/inputs.stamp: $(LOWPOWER_BASE_SRC)/rtl.stamp $(PLATFORM_OUT)/config.mk FORCE
	$(STAMP) $@ $(PLATFORM_OUT) constraints/dde_top_$(SPARE).func.sdc $(SYNTH_SCRIPT) $(LOWPOWER_BASE_SRC)/rtl \
	  $(LOWPOWER_DESIGN_dde_top)

$(LOWPOWER_BASE_SYNTH)/synth.v: $(LOWPOWER_BASE_SYNTH)/inputs.stamp
	mkdir -p $(@D)
	printf '%s\n' $(base_sources) > $(@D)/sources.txt
	PLATFORM_DIR=$(abspath $(PLATFORM_OUT)) \
	MACRO_LIBS="$(foreach macro,$(MACROS_dde_top),$(SRAM_HOME)/lib/$(macro)_slow_1p08V_125C.lib)" \
	MACRO_LEFS="$(foreach macro,$(MACROS_dde_top),$(SRAM_HOME)/lef/$(macro).lef)" \
	BLACK_BOXES="$(BLACK_BOXES_dde_top)" \
	SYNTH_SDC=constraints/dde_top_$(SPARE).func.sdc \
	THREADS=$(THREADS) \
	$(SYNTH_RUN) dde_top $(@D)/sources.txt $(@D) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	cat $(@D)/cell_classes.txt

# ============================================================================
# ECO
# ============================================================================

# The ECO starts from the top's timing ECO variant and writes a flow
# variant of its own, whose final report and GDS the flow then makes.
LOWPOWER_RESET_START  = $(call pnr_eco,dde_top_$(LOWPOWER))
LOWPOWER_RESET_LAYOUT = $(call pnr_final,dde_top_$(LOWPOWER))

$(LOWPOWER_RESET_LAYOUT)/6_final.odb: $(LOWPOWER_RESET_START)/6_final.odb $(LOWPOWER_RESET)/reset_eco.tcl tools/hooks
	$(MAKE) --no-print-directory digests-3.1-start
	rm -rf $(LOWPOWER_RESET_LAYOUT)
	$(call pnr_make,dde_top_$(LOWPOWER)) FLOW_VARIANT=$(ECO_VARIANT_dde_top_$(LOWPOWER)) run \
	  RUN_SCRIPT=$(abspath $(LOWPOWER_RESET)/reset_eco.tcl) RUN_LOG_NAME_STEM=reset_eco \
	  ECO_RESULTS_DIR=$(LOWPOWER_RESET_LAYOUT)
	$(call pnr_make,dde_top_$(LOWPOWER)) FLOW_VARIANT=$(FINAL_VARIANT_dde_top_$(LOWPOWER)) do-6_report do-gds

# The ECO's start, the top as release 3.1 first laid it out, is checked
# against its recorded digests before the ECO runs
DIGEST_FILES_3.1-start = $(call digest_files,top,$(LOWPOWER_RESET_START),def gds sdc)

.PHONY: digests-3.1-start
digests-3.1-start: $(LOWPOWER_RESET_START)/6_final.odb
	@$(DIGESTS) compare 3.1-start $(DIGEST_FILES_3.1-start)
