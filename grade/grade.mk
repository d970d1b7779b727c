# ============================================================================
# grade/grade.mk
# 150 MHz speed grade: sources, synthesis and layout levels
# ============================================================================

# The grade has release 1.1's function. Its sources are a copy of release
# 1.1's patched sources, with the grade's own patches applied on top, and
# its bench descriptions run at the grade's core_clk period.
GRADE          := 150
GRADE_PERIOD   := 6.666
GRADE_SRC      := $(BUILD)/g$(GRADE)/src
GRADE_PATCHES  := $(sort $(wildcard grade/*.patch))
GRADE_DESIGNS  := dde_partition dde_top
GRADE_LEVELS   := $(GRADE_DESIGNS:%=%_$(GRADE))
GRADE_DESIGN_dde_partition := $(GRADE_SRC)/designs/dde_partition.json
GRADE_DESIGN_dde_top       := $(GRADE_SRC)/designs/dde_top.json

.PHONY: grade-sources
grade-sources: $(GRADE_DESIGN_dde_top)

$(BUILD)/g$(GRADE)/sources.stamp: $(ECO_DESIGN) FORCE
	$(STAMP) $@ $(ECO_SRC) $(GRADE_PATCHES) grade/grade_design.py

$(GRADE_DESIGN_dde_top): $(BUILD)/g$(GRADE)/sources.stamp
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cp -r $(addprefix $(ECO_SRC)/,$(ECO_RELEASED)) $(GRADE_SRC)/
	for patch in $(GRADE_PATCHES); do \
	  patch --quiet --forward --no-backup-if-mismatch -p1 -d $(GRADE_SRC) < $$patch || exit 1; \
	done
	! find $(GRADE_SRC) -name '*.rej' | grep .
	for design in $(GRADE_DESIGNS); do \
	  python3 grade/grade_design.py --design $(GRADE_SRC)/designs/$$design.json --sources $(ECO_SRC) $(GRADE_SRC) \
	    --period $(GRADE_PERIOD) --level $${design}_$(GRADE) || exit 1; \
	done

# ============================================================================
# Synthesis
# ============================================================================

# The release script, with the grade's constraints
grade_sources = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(GRADE_DESIGN_$(1)))

.PHONY: $(GRADE_LEVELS:%=synth-%)
$(GRADE_LEVELS:%=synth-%): synth-%: $(BUILD)/synth/%/synth.v

define grade_synth
$(BUILD)/synth/$(1)_$(GRADE)/inputs.stamp: $(GRADE_DESIGN_dde_top) $(PLATFORM_OUT)/config.mk FORCE
	$(STAMP) $$@ $(PLATFORM_OUT) constraints/$(1)_$(GRADE).func.sdc $(SYNTH_SCRIPT) $(GRADE_SRC)/rtl $(GRADE_DESIGN_$(1))

$(BUILD)/synth/$(1)_$(GRADE)/synth.v: $(BUILD)/synth/$(1)_$(GRADE)/inputs.stamp
	mkdir -p $$(@D)
	printf '%s\n' $$(call grade_sources,$(1)) > $$(@D)/sources.txt
	PLATFORM_DIR=$(abspath $(PLATFORM_OUT)) \
	MACRO_LIBS="$(foreach macro,$(MACROS_$(1)),$(SRAM_HOME)/lib/$(macro)_slow_1p08V_125C.lib)" \
	MACRO_LEFS="$(foreach macro,$(MACROS_$(1)),$(SRAM_HOME)/lef/$(macro).lef)" \
	BLACK_BOXES="$(BLACK_BOXES_$(1))" \
	SYNTH_SDC=constraints/$(1)_$(GRADE).func.sdc \
	THREADS=$(THREADS) \
	$(SYNTH_RUN) $(1) $$(@D)/sources.txt $$(@D) > $$(@D)/synth.log 2>&1 || (tail -20 $$(@D)/synth.log; exit 1)
	cat $$(@D)/cell_classes.txt
endef

$(foreach design,$(GRADE_DESIGNS),$(eval $(call grade_synth,$(design))))

# ============================================================================
# Layout
# ============================================================================

# Each level lays out its release design in a build folder and flow
# variant of its own, from its own settings and constraints. The top takes
# the grade's partition views.
PNR_DESIGN_dde_partition_$(GRADE)   := dde_partition
PNR_DESIGN_dde_top_$(GRADE)         := dde_top
BASE_VARIANT_dde_partition_$(GRADE) := $(GRADE)
BASE_VARIANT_dde_top_$(GRADE)       := $(GRADE)
PNR_THREADS_dde_partition_$(GRADE)  := 8
PNR_THREADS_dde_top_$(GRADE)        := 4
NETLIST_dde_partition_$(GRADE)      := $(BUILD)/synth/dde_partition_$(GRADE)/synth.v
NETLIST_dde_top_$(GRADE)            := $(BUILD)/synth/dde_top_$(GRADE)/synth.v
SDC_dde_partition_$(GRADE)          := constraints/dde_partition_$(GRADE).func.sdc
SDC_dde_top_$(GRADE)                := constraints/dde_top_$(GRADE).func.sdc
PARTITION_OF_dde_top_$(GRADE)       := dde_partition_$(GRADE)
ECO_VARIANT_dde_top_$(GRADE)        := $(GRADE)_eco
FINAL_VARIANT_dde_partition_$(GRADE) := $(GRADE)
FINAL_VARIANT_dde_top_$(GRADE)      := $(GRADE)_eco

$(foreach level,$(GRADE_LEVELS),$(eval $(call pnr_level,$(level))))
$(foreach level,$(GRADE_LEVELS),$(eval $(call pnr_routed,$(level))))

.PHONY: abstract-dde_partition_$(GRADE)
abstract-dde_partition_$(GRADE): $(call partition_lef,dde_partition_$(GRADE))

# Release 2.0 views of both levels
$(eval $(call pnr_views,dde_partition_$(GRADE),$(FINAL_VARIANT_dde_partition_$(GRADE)),dde_partition-2.0))
$(eval $(call pnr_views,dde_top_$(GRADE),$(FINAL_VARIANT_dde_top_$(GRADE)),dde_top-2.0))

views: views-dde_partition-2.0 views-dde_top-2.0

# Pictures of both routed levels of the grade, 800 pixels wide
.PHONY: pictures-$(GRADE)
pictures-$(GRADE): $(GRADE_LEVELS:%=route-%)
	$(foreach level,$(GRADE_LEVELS),convert $(call pnr_work,$(level))/$(call pnr_design,$(level))_6_final.png -resize 800x \
	  doc/pictures/$(level)_routed.png &&) true
