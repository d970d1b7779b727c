# ============================================================================
# eco/eco.mk
# ECO 1, subband excision: sources, synthesis and checks
# ============================================================================

# Release 1.0's RTL, model, testbench and bench descriptions stay as they
# are. The ECO's patches are applied to a copy of them under the build
# folder, and the copy's bench description names the patched files.
ECO_NAME     := excise
ECO_SRC      := $(BUILD)/eco/src
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_RELEASED := rtl model tb designs
ECO_DESIGN   := $(ECO_SRC)/designs/dde_top.json

.PHONY: eco-sources
eco-sources: $(ECO_DESIGN)

$(BUILD)/eco/sources.stamp: FORCE
	$(STAMP) $@ $(ECO_RELEASED) $(ECO_PATCHES)

$(ECO_DESIGN): $(BUILD)/eco/sources.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_RELEASED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch --quiet --forward --no-backup-if-mismatch -p1 -d $(ECO_SRC) < $$patch || exit 1; \
	done
	! find $(ECO_SRC) -name '*.rej' | grep .
	sed -i -E 's#"(rtl|model|tb)/#"$(ECO_SRC)/\1/#' $(ECO_DESIGN)
	! grep -E '"(rtl|model|tb)/' $(ECO_DESIGN)

# ============================================================================
# Synthesis of the patched RTL
# ============================================================================

# The same script and constraints as release 1.0's top. Its netlist is the
# reference of the ECO's equivalence proof.
ECO_SYNTH   := $(BUILD)/synth/dde_top_$(ECO_NAME)
eco_sources  = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN))

.PHONY: synth-eco
synth-eco: $(ECO_SYNTH)/synth.v

$(ECO_SYNTH)/inputs.stamp: $(ECO_DESIGN) $(PLATFORM_OUT)/config.mk FORCE
	$(STAMP) $@ $(PLATFORM_OUT) constraints/dde_top.func.sdc $(SYNTH_SCRIPT) $(ECO_SRC)/rtl $(ECO_DESIGN)

$(ECO_SYNTH)/synth.v: $(ECO_SYNTH)/inputs.stamp
	mkdir -p $(@D)
	printf '%s\n' $(eco_sources) > $(@D)/sources.txt
	PLATFORM_DIR=$(abspath $(PLATFORM_OUT)) \
	MACRO_LIBS="$(foreach macro,$(MACROS_dde_top),$(SRAM_HOME)/lib/$(macro)_slow_1p08V_125C.lib)" \
	MACRO_LEFS="$(foreach macro,$(MACROS_dde_top),$(SRAM_HOME)/lef/$(macro).lef)" \
	BLACK_BOXES="$(BLACK_BOXES_dde_top)" \
	THREADS=$(THREADS) \
	$(SYNTH_RUN) dde_top $(@D)/sources.txt $(@D) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	cat $(@D)/cell_classes.txt

# ============================================================================
# Layout
# ============================================================================

# The ECO starts from release 1.0's final top database as make rebuilds it
# and writes its result as a flow variant of its own, whose final report and
# GDS the flow then makes as for any run. The gates in the four copies are
# the layout of release 1.1. The gates at the trunk's source are built only
# to compare the two options on the extracted trunk (runs/ has the figures):
# eight of the first broadcast registers lie in the east half, so the excise
# bit would cross the die before their gates and then the trunk after them.
ECO_START        = $(call pnr_final,dde_top)
ECO_LAYOUT       = $(call pnr_work,dde_top)/results/ihp-sg13g2/dde_top/$(ECO_NAME)
ECO_SOURCE       = $(call pnr_work,dde_top)/results/ihp-sg13g2/dde_top/$(ECO_NAME)_source

# Release 1.0's bridge keeps the engine's idle term and the start of a
# register access only as unnamed nets; these are their names in its
# routed netlist, which the script checks against the registers they feed.
#
# The gates at the copies sit at the far ends of the trunk, where the wires
# arrive with slews near 1 ns. On the first build the routed repair read
# one such path at +0.159 ns and sign-off at -0.020 ns, so the ECO's repair
# keeps 0.3 ns of setup in hand rather than the level's 0.15 ns.
EXCISE_SETTINGS  = EXCISE_START_NET=_0660_ EXCISE_IDLE_NET=_0655_ \
  ROUTED_SETUP_MARGIN=0.3 ECO_FLOW_SCRIPTS=$(abspath flow/scripts)

.PHONY: route-$(ECO_NAME) route-$(ECO_NAME)-source
route-$(ECO_NAME): $(ECO_LAYOUT)/6_final.odb
route-$(ECO_NAME)-source: $(ECO_SOURCE)/6_final.odb

$(BUILD)/eco/layout.stamp: $(ECO_START)/6_final.def FORCE
	$(STAMP) $@ $(ECO_START)/6_final.def eco/excise.tcl eco/eco.mk flow/scripts/post_route.tcl \
	  flow/scripts/corner_parasitics.tcl flow/dde_top/config.mk tools/hooks $(PNR_PLATFORM)

$(ECO_START)/6_final.def:
	$(MAKE) --no-print-directory route-dde_top

# $(1): results folder, $(2): gate place
define eco_layout
	rm -rf $(1)
	$(call pnr_make,dde_top) FLOW_VARIANT=$(ECO_VARIANT) run RUN_LOG_NAME_STEM=$(notdir $(1)) \
	  RUN_SCRIPT=$(abspath eco/excise.tcl) ECO_RESULTS_DIR=$(1) EXCISE_GATE_AT=$(2) $(EXCISE_SETTINGS)
	$(call pnr_make,dde_top) FLOW_VARIANT=$(notdir $(1)) do-6_report do-gds
endef

$(ECO_LAYOUT)/6_final.odb: $(BUILD)/eco/layout.stamp
	$(call eco_layout,$(ECO_LAYOUT),copies)

$(ECO_SOURCE)/6_final.odb: $(BUILD)/eco/layout.stamp
	$(call eco_layout,$(ECO_SOURCE),source)

# E1-to-E2 slack of a layout on its extracted trunk: release 1.0's start
# and each option. $(1): flow variant, $(2): stage
eco_timing = $(call pnr_make,dde_top) FLOW_VARIANT=$(1) run RUN_LOG_NAME_STEM=excise_timing \
  RUN_SCRIPT=$(abspath eco/excise_timing.tcl) EXCISE_TIMING_STAGE=$(2) ECO_FLOW_SCRIPTS=$(abspath flow/scripts) \
  | grep '^EXCISE' | sed 's/^EXCISE/$(1)/'

.PHONY: eco-timing
eco-timing: $(ECO_LAYOUT)/6_final.odb $(ECO_SOURCE)/6_final.odb
	@$(call eco_timing,$(ECO_VARIANT),6_final)
	@$(call eco_timing,$(ECO_NAME),6_final)
	@$(call eco_timing,$(ECO_NAME)_source,6_final)

# ============================================================================
# Picture
# ============================================================================

# Release 1.1's routed top with the ECO's added cells marked, 800 pixels wide
.PHONY: picture-$(ECO_NAME)
picture-$(ECO_NAME): $(ECO_LAYOUT)/6_final.odb
	QT_QPA_PLATFORM=offscreen $(call pnr_make,dde_top) FLOW_VARIANT=$(ECO_NAME) run RUN_LOG_NAME_STEM=picture_eco \
	  OPENROAD_EXE=$(PICTURE_EXE) RUN_SCRIPT=$(abspath flow/scripts/picture_eco.tcl) STAGE=6_final \
	  ECO_START_DEF=$(ECO_START)/6_final.def PICTURE_FILE=$(abspath doc/pictures/dde_top_1.1_routed.png)
