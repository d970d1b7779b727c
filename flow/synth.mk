# ============================================================================
# flow/synth.mk
# Platform set-up and synthesis targets
# ============================================================================

STOCK_PLATFORM ?= $(FLOW_HOME)/platforms/ihp-sg13g2
RCX_RULES      ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
PLATFORM_OUT   := $(BUILD)/platform/ihp-sg13g2-dde
PYTHON_EXE     ?= python3

SYNTH_LEVELS   := dde_partition dde_top
SRAM_HOME      := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# ----------------------------------------------------------------------------
# Platform
# ----------------------------------------------------------------------------

.PHONY: platform
platform: $(PLATFORM_OUT)/config.mk

# Each target below is remade when its inputs' content changes, not their
# dates: a stamp of their digests is rewritten only on a change.
FORCE:
.PHONY: FORCE
STAMP := scripts/content_stamp.sh

$(PLATFORM_OUT).stamp: FORCE
	$(STAMP) $@ flow/platform $(STOCK_PLATFORM) $(RCX_RULES)

$(PLATFORM_OUT)/config.mk: $(PLATFORM_OUT).stamp
	tclsh flow/platform/make_platform.tcl $(STOCK_PLATFORM) $(RCX_RULES) $(PLATFORM_OUT)

# Digests of the platform's settings and of the set-up that make platform
# writes from them, for the record of a run
PLATFORM_WRITTEN := setRC.tcl settings.mk config.mk dont_use.txt repair_hold.tcl make_tracks.tcl fastroute.tcl

.PHONY: platform-digest
platform-digest: $(PLATFORM_OUT)/config.mk
	@sha256sum $(sort $(filter-out %.rst,$(wildcard flow/platform/*)))
	@cd $(PLATFORM_OUT) && sha256sum $(PLATFORM_WRITTEN) | sed 's|  |  $(PLATFORM_OUT)/|'

# Wire capacitance per layer, fitted to the routed levels and their
# typical-corner extraction, into the platform's fit data
RC_FIT := $(BUILD)/rc-fit

.PHONY: rc-fit
rc-fit: $(PLATFORM_OUT)/config.mk
	@mkdir -p $(RC_FIT)
	$(foreach level,$(SYNTH_LEVELS), \
	  RC_LIBS='$(RC_LIBS_$(level))' RC_LAYOUT=$(LAYOUTS_$(level))/6_final.odb RC_OUT=$(RC_FIT)/$(level).tsv \
	    $(OPENROAD_EXE) -threads $(THREADS) -no_init -exit flow/platform/rc_lengths.tcl > $(RC_FIT)/$(level).log 2>&1 &&) true
	$(PYTHON_EXE) flow/platform/fit_layer_rc.py --setrc $(PLATFORM_OUT)/setRC.tcl --output flow/platform/layer_rc.txt \
	  $(foreach level,$(SYNTH_LEVELS),--level $(level) $(RC_FIT)/$(level).tsv $(call final_spef,$(level),typ) $(LAYOUTS_$(level))/6_final.def)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Macros of each level, by the kit's names
MACROS_dde_partition := RM_IHPSG13_1P_256x64_c2_bm_bist
MACROS_dde_top       := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
BLACK_BOXES_dde_partition :=
BLACK_BOXES_dde_top       := dde_partition

# The level's RTL list, else the package and then every other RTL file
synth_sources = $(if $(wildcard designs/$(1).json), \
  $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json), \
  rtl/dde_pkg.sv $(filter-out rtl/dde_pkg.sv,$(sort $(wildcard rtl/*.sv))))

.PHONY: synth $(SYNTH_LEVELS:%=synth-%)
synth: $(SYNTH_LEVELS:%=synth-%)

$(SYNTH_LEVELS:%=synth-%): synth-%: $(BUILD)/synth/%/synth.v

$(BUILD)/synth/%/inputs.stamp: $(PLATFORM_OUT)/config.mk FORCE
	$(STAMP) $@ $(PLATFORM_OUT) constraints/$*.func.sdc $(SYNTH_SCRIPT) $(call synth_sources,$*) \
	  $(wildcard designs/$*.json)

.PRECIOUS: $(BUILD)/synth/%/inputs.stamp

$(BUILD)/synth/%/synth.v: $(BUILD)/synth/%/inputs.stamp
	mkdir -p $(@D)
	printf '%s\n' $(call synth_sources,$*) > $(@D)/sources.txt
	PLATFORM_DIR=$(abspath $(PLATFORM_OUT)) \
	MACRO_LIBS="$(foreach macro,$(MACROS_$*),$(SRAM_HOME)/lib/$(macro)_slow_1p08V_125C.lib)" \
	MACRO_LEFS="$(foreach macro,$(MACROS_$*),$(SRAM_HOME)/lef/$(macro).lef)" \
	BLACK_BOXES="$(BLACK_BOXES_$*)" \
	THREADS=$(THREADS) \
	$(SYNTH_RUN) $* $(@D)/sources.txt $(@D) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	cat $(@D)/cell_classes.txt
