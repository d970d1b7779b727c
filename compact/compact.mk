# ============================================================================
# compact/compact.mk
# Release 3.0: the 150 MHz grade on a compact outline
# ============================================================================

# Release 3.0 is release 2.2's function at 150 MHz, with release 2.1's spare
# cells and data slew, laid out afresh on smaller outlines at both levels.
# Its sources are a copy of release 1.1's patched sources with release
# 2.2's patches (eco/faults) and this folder's own bench patches applied on
# top. Its design descriptions name the grade's period, this release's
# layout settings and release 2.1's constraints, which it keeps.
COMPACT         := compact
COMPACT_SRC     := $(BUILD)/$(COMPACT)/src
COMPACT_PATCHES := $(FAULTS_PATCHES) $(sort $(wildcard $(COMPACT)/*.patch))
COMPACT_DESIGNS := dde_partition dde_top
COMPACT_LEVELS  := $(COMPACT_DESIGNS:%=%_$(COMPACT))
COMPACT_DESIGN_dde_partition := $(COMPACT_SRC)/designs/dde_partition.json
COMPACT_DESIGN_dde_top       := $(COMPACT_SRC)/designs/dde_top.json

.PHONY: $(COMPACT)-sources
$(COMPACT)-sources: $(COMPACT_DESIGN_dde_top)

$(BUILD)/$(COMPACT)/sources.stamp: $(ECO_DESIGN) FORCE
	$(STAMP) $@ $(ECO_SRC) $(COMPACT_PATCHES) grade/grade_design.py $(COMPACT)/compact_design.py

$(COMPACT_DESIGN_dde_top): $(BUILD)/$(COMPACT)/sources.stamp
	rm -rf $(COMPACT_SRC)
	mkdir -p $(COMPACT_SRC)
	cp -r $(addprefix $(ECO_SRC)/,$(ECO_RELEASED)) $(COMPACT_SRC)/
	for patch in $(COMPACT_PATCHES); do \
	  patch --quiet --forward --no-backup-if-mismatch -p1 -d $(COMPACT_SRC) < $$patch || exit 1; \
	done
	! find $(COMPACT_SRC) -name '*.rej' | grep .
	for design in $(COMPACT_DESIGNS); do \
	  python3 grade/grade_design.py --design $(COMPACT_SRC)/designs/$$design.json --sources $(ECO_SRC) $(COMPACT_SRC) \
	    --period $(GRADE_PERIOD) --level $${design}_$(SPARE) || exit 1; \
	  python3 $(COMPACT)/compact_design.py --design $(COMPACT_SRC)/designs/$$design.json \
	    --config flow/$${design}_$(COMPACT)/config.mk || exit 1; \
	done

# ============================================================================
# Synthesis
# ============================================================================

# The release script with release 2.1's constraints, at the grade's period
compact_sources = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(COMPACT_DESIGN_$(1)))

.PHONY: $(COMPACT_LEVELS:%=synth-%)
$(COMPACT_LEVELS:%=synth-%): synth-%: $(BUILD)/synth/%/synth.v

define compact_synth
$(BUILD)/synth/$(1)_$(COMPACT)/inputs.stamp: $(COMPACT_DESIGN_dde_top) $(PLATFORM_OUT)/config.mk FORCE
	$(STAMP) $$@ $(PLATFORM_OUT) constraints/$(1)_$(SPARE).func.sdc $(SYNTH_SCRIPT) $(COMPACT_SRC)/rtl $(COMPACT_DESIGN_$(1))

$(BUILD)/synth/$(1)_$(COMPACT)/synth.v: $(BUILD)/synth/$(1)_$(COMPACT)/inputs.stamp
	mkdir -p $$(@D)
	printf '%s\n' $$(call compact_sources,$(1)) > $$(@D)/sources.txt
	PLATFORM_DIR=$(abspath $(PLATFORM_OUT)) \
	MACRO_LIBS="$(foreach macro,$(MACROS_$(1)),$(SRAM_HOME)/lib/$(macro)_slow_1p08V_125C.lib)" \
	MACRO_LEFS="$(foreach macro,$(MACROS_$(1)),$(SRAM_HOME)/lef/$(macro).lef)" \
	BLACK_BOXES="$(BLACK_BOXES_$(1))" \
	SYNTH_SDC=constraints/$(1)_$(SPARE).func.sdc \
	THREADS=$(THREADS) \
	$(SYNTH_RUN) $(1) $$(@D)/sources.txt $$(@D) > $$(@D)/synth.log 2>&1 || (tail -20 $$(@D)/synth.log; exit 1)
	cat $$(@D)/cell_classes.txt
endef

$(foreach design,$(COMPACT_DESIGNS),$(eval $(call compact_synth,$(design))))

# ============================================================================
# Layout
# ============================================================================

# Each level lays out its netlist in a build folder and flow variant of its
# own, from its own settings and release 2.1's constraints. The top takes
# the compact partition's views.
PNR_DESIGN_dde_partition_$(COMPACT)    := dde_partition
PNR_DESIGN_dde_top_$(COMPACT)          := dde_top
BASE_VARIANT_dde_partition_$(COMPACT)  := $(COMPACT)
BASE_VARIANT_dde_top_$(COMPACT)        := $(COMPACT)
PNR_THREADS_dde_partition_$(COMPACT)   := 8
PNR_THREADS_dde_top_$(COMPACT)         := 4
NETLIST_dde_partition_$(COMPACT)       := $(BUILD)/synth/dde_partition_$(COMPACT)/synth.v
NETLIST_dde_top_$(COMPACT)             := $(BUILD)/synth/dde_top_$(COMPACT)/synth.v
SDC_STEM_dde_partition_$(COMPACT)      := constraints/dde_partition_$(SPARE)
SDC_STEM_dde_top_$(COMPACT)            := constraints/dde_top_$(SPARE)
SDC_dde_partition_$(COMPACT)           := $(SDC_STEM_dde_partition_$(COMPACT)).func.sdc
SDC_dde_top_$(COMPACT)                 := $(SDC_STEM_dde_top_$(COMPACT)).func.sdc
PARTITION_OF_dde_top_$(COMPACT)        := dde_partition_$(COMPACT)
ECO_VARIANT_dde_top_$(COMPACT)         := $(COMPACT)_eco
FINAL_VARIANT_dde_partition_$(COMPACT) := $(COMPACT)
FINAL_VARIANT_dde_top_$(COMPACT)       := $(COMPACT)

$(foreach level,$(COMPACT_LEVELS),$(eval $(call pnr_level,$(level))))
$(foreach level,$(COMPACT_LEVELS),$(eval $(call pnr_routed,$(level))))

.PHONY: abstract-dde_partition_$(COMPACT)
abstract-dde_partition_$(COMPACT): $(call partition_lef,dde_partition_$(COMPACT))

# Release 3.0 views of both levels
$(eval $(call pnr_views,dde_partition_$(COMPACT),$(FINAL_VARIANT_dde_partition_$(COMPACT)),dde_partition-3.0))
$(eval $(call pnr_views,dde_top_$(COMPACT),$(FINAL_VARIANT_dde_top_$(COMPACT)),dde_top-3.0))

views: views-dde_partition-3.0 views-dde_top-3.0

# Pictures of both routed levels, 800 pixels wide
.PHONY: pictures-$(COMPACT)
pictures-$(COMPACT): $(COMPACT_LEVELS:%=route-%)
	$(foreach level,$(COMPACT_LEVELS),convert $(call pnr_work,$(level))/$(call pnr_design,$(level))_6_final.png -resize 800x \
	  doc/pictures/$(level)_routed.png &&) true

# ============================================================================
# Sign-off
# ============================================================================

COMPACT_CONFIGS := $(COMPACT_LEVELS)

.PHONY: $(COMPACT_CONFIGS:%=signoff-function-%) $(COMPACT_CONFIGS:%=signoff-design-%) \
  $(COMPACT_CONFIGS:%=signoff-run-%) $(COMPACT_CONFIGS:%=early-%) mutants-dde_top_$(COMPACT)
$(COMPACT_CONFIGS:%=signoff-function-%): signoff-function-%: $(COMPACT)-sources
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage \
	  --out $(BUILD)/signoff/$*.function

$(COMPACT_CONFIGS:%=signoff-design-%): signoff-design-%: $(COMPACT)-sources
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --only lock,design --out $(BUILD)/signoff/$*.design

mutants-dde_top_$(COMPACT): $(COMPACT)-sources
	$(ALONE) signoff run signoff/dde_top_$(COMPACT).toml -j $(MUTANTS_JOBS) --only mutants \
	  --out $(BUILD)/signoff/dde_top_$(COMPACT).mutants

# The whole runs apply the release bars, as release 2.1's do
$(COMPACT_CONFIGS:%=signoff-run-%): signoff-run-%: $(COMPACT)-sources synth-%
	$(SIGNOFF_LOCK) signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --release --out $(BUILD)/signoff/$*

# The partition from its placed DEF, the top from its netlist
EARLY_INPUT_dde_partition_$(COMPACT) = $(call pnr_results,dde_partition_$(COMPACT))/3_3_place_gp.def
EARLY_INPUT_dde_top_$(COMPACT)       = $(BUILD)/synth/dde_top_$(COMPACT)/synth.v
$(COMPACT_CONFIGS:%=early-%): early-%: $(COMPACT)-sources
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --early $(EARLY_INPUT_$*) \
	  --out $(BUILD)/signoff/$*.early

# ============================================================================
# Floorplan checks
# ============================================================================

# The compact partition through global placement, held to its constraints,
# macro legality and supply connections, then to the floorplan, outline and
# scan targets, as continuous integration runs it
.PHONY: ci-flow-$(COMPACT) check-outline-faults
ci-flow-$(COMPACT): globalplace-dde_partition_$(COMPACT)
	$(call pnr_make,dde_partition_$(COMPACT)) run RUN_LOG_NAME_STEM=check_placed \
	  RUN_SCRIPT=$(abspath flow/scripts/check_placed.tcl) STAGE=3_3_place_gp
	$(call pnr_make,dde_partition_$(COMPACT)) run RUN_LOG_NAME_STEM=check_floorplan \
	  RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) STAGE=3_3_place_gp

# A core and die two rows over the outline must fail the floorplan check
OUTLINE_FAULT_LOG = $(call pnr_work,dde_partition_$(COMPACT))/check_outline_faults.log
check-outline-faults: globalplace-dde_partition_$(COMPACT)
	! $(call pnr_make,dde_partition_$(COMPACT)) run RUN_LOG_NAME_STEM=check_outline_faults \
	  RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) STAGE=3_3_place_gp \
	  CHECK_CASE=$(abspath tests/cases/outline_rows_fault.tcl) > $(OUTLINE_FAULT_LOG) 2>&1
	grep '^FAIL.*core of 175 rows' $(OUTLINE_FAULT_LOG)
	grep '^FAIL.*die area 1108700 um2 over' $(OUTLINE_FAULT_LOG)

# Spare cells, west strip and drivers of both levels, on the first global
# placement, the legal placement or a final layout (CHECK_STAGE)
SPARE_FAULTS_dde_top_$(COMPACT) := $(SPARE_FAULTS_dde_top_$(SPARE))
$(foreach level,$(COMPACT_LEVELS),$(eval $(call spare_check,$(level))))
$(eval $(call west_check,dde_top_$(COMPACT)))

.PHONY: check-west-dde_top_$(COMPACT)-3_place check-west-faults-dde_top_$(COMPACT)-3_place
check-west-dde_top_$(COMPACT)-3_place check-west-faults-dde_top_$(COMPACT)-3_place: %-3_place:
	$(MAKE) --no-print-directory $* CHECK_STAGE=3_place

# ============================================================================
# Own checks
# ============================================================================

# Every own check on both layouts, from release 3.0's sign-off outputs and
# release 2.1's constraints, into a folder of their own
COMPACT_OWNCHECK      := $(BUILD)/owncheck-$(COMPACT)
COMPACT_OWN_CHECKS    := $(GRADE_OWN_CHECKS)
COMPACT_OWNCHECK_INPUTS = SIGNOFF_OUT_dde_partition=$(BUILD)/signoff/dde_partition_$(COMPACT) \
  SIGNOFF_OUT_dde_top=$(BUILD)/signoff/dde_top_$(COMPACT) \
  LAYOUTS_dde_partition=$(call pnr_final,dde_partition_$(COMPACT)) STAGES_dde_partition=$(call pnr_results,dde_partition_$(COMPACT)) \
  LAYOUTS_dde_top=$(call pnr_final,dde_top_$(COMPACT)) STAGES_dde_top=$(call pnr_results,dde_top_$(COMPACT)) \
  OWN_SDC_dde_partition=constraints/dde_partition_$(SPARE) OWN_SDC_dde_top=constraints/dde_top_$(SPARE) \
  OWNCHECK=$(COMPACT_OWNCHECK) ANTENNA_OUT=$(COMPACT_OWNCHECK)/antenna \
  ANTENNA_GDS_dde_partition=$(call pnr_final,dde_partition_$(COMPACT))/6_final.gds \
  ANTENNA_GDS_dde_top=$(call pnr_final,dde_top_$(COMPACT))/6_final.gds
COMPACT_PLACED_CHECKS := $(COMPACT_LEVELS:%=check-spare-%) check-west-dde_top_$(COMPACT) \
  $(COMPACT_LEVELS:%=check-drivers-%)

.PHONY: owncheck-$(COMPACT) $(COMPACT_OWN_CHECKS:%=%-$(COMPACT)) $(COMPACT_PLACED_CHECKS:%=%-6_final)
$(COMPACT_OWN_CHECKS:%=%-$(COMPACT)): %-$(COMPACT):
	$(MAKE) --no-print-directory $* $(COMPACT_OWNCHECK_INPUTS)

$(COMPACT_PLACED_CHECKS:%=%-6_final): %-6_final:
	$(MAKE) --no-print-directory $* CHECK_STAGE=6_final

owncheck-$(COMPACT):
	scripts/run_steps.sh --log $(COMPACT_OWNCHECK)/steps $(COMPACT_OWN_CHECKS:%=%-$(COMPACT)) \
	  $(COMPACT_PLACED_CHECKS:%=%-6_final)

# The placed-design and floorplan checks on their planted faults, on the
# compact partition
COMPACT_FAULT_LOG = $(call pnr_work,dde_partition_$(COMPACT))/check_faults.log
.PHONY: check-faults-$(COMPACT)
check-faults-$(COMPACT): globalplace-dde_partition_$(COMPACT)
	! $(call pnr_make,dde_partition_$(COMPACT)) run RUN_LOG_NAME_STEM=check_placed_faults \
	  RUN_SCRIPT=$(abspath flow/scripts/check_placed.tcl) STAGE=3_3_place_gp \
	  FLOW_SDC_FILE=$(abspath tests/cases/placed_faults.sdc) \
	  CHECK_CASE=$(abspath tests/cases/placed_faults.tcl) > $(COMPACT_FAULT_LOG) 2>&1
	for fault in $(PLACED_FAULTS); do grep -q "^FAIL.*$$fault" $(COMPACT_FAULT_LOG) || { echo "missed: $$fault"; exit 1; }; done
	! $(call pnr_make,dde_partition_$(COMPACT)) run RUN_LOG_NAME_STEM=check_floorplan_faults \
	  RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) STAGE=3_3_place_gp \
	  CHECK_CASE=$(abspath tests/cases/floorplan_faults.tcl) > $(COMPACT_FAULT_LOG) 2>&1
	for fault in $(FLOORPLAN_FAULTS); do grep -q "^FAIL.*$$fault" $(COMPACT_FAULT_LOG) || { echo "missed: $$fault"; exit 1; }; done

# ============================================================================
# Release 3.0
# ============================================================================

# Both levels' final files, compared with the recorded digests
DIGEST_FILES_3.0 = $(call digest_files,partition,$(call pnr_final,dde_partition_$(COMPACT)),def gds sdc) \
  $(call digest_files,top,$(call pnr_final,dde_top_$(COMPACT)),def gds sdc)

# Cluster lists of both final layouts for the integration notes
.PHONY: spare-lists-$(COMPACT)
spare-lists-$(COMPACT):
	mkdir -p doc/spare
	$(foreach level,$(COMPACT_LEVELS),$(MAKE) --no-print-directory check-spare-$(level) CHECK_STAGE=6_final \
	  SPARE_LIST=$(abspath doc/spare/$(level)_clusters.csv) &&) true

# Every step of the release, from its netlists
RELEASE_STEPS_3.0 := route-dde_partition_$(COMPACT) abstract-dde_partition_$(COMPACT) route-dde_top_$(COMPACT) \
  digests-3.0 ci-flow-$(COMPACT) check-faults-$(COMPACT) check-outline-faults \
  check-spare-dde_partition_$(COMPACT) check-spare-faults-dde_partition_$(COMPACT) \
  equiv-place-dde_partition_$(COMPACT) equiv-fault-dde_partition_$(COMPACT) \
  early-dde_partition_$(COMPACT) early-dde_top_$(COMPACT) \
  check-west-dde_top_$(COMPACT)-3_place check-west-faults-dde_top_$(COMPACT)-3_place \
  check-drivers-faults-dde_partition_$(COMPACT) check-drivers-faults-dde_top_$(COMPACT) \
  signoff-run-dde_partition_$(COMPACT) signoff-run-dde_top_$(COMPACT) \
  $(COMPACT_OWN_CHECKS:%=%-$(COMPACT)) $(COMPACT_PLACED_CHECKS:%=%-6_final) spare-lists-$(COMPACT)
