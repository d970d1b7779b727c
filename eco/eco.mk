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
