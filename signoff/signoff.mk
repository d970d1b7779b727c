# ============================================================================
# signoff/signoff.mk
# Sign-off runs of both levels, of ECO 1 and of the 150 MHz grade
# ============================================================================

LEVELS          := dde_partition dde_top
EXCISE_CONFIG   := dde_top_excise
SIGNOFF_CONFIGS := $(LEVELS) $(EXCISE_CONFIG)
SIGNOFF_JOBS    ?= 8
PLACED_DEF_dde_partition = $(call pnr_results,dde_partition)/3_3_place_gp.def
EARLY_INPUT_dde_partition = $(PLACED_DEF_dde_partition)
EARLY_INPUT_dde_top       = $(BUILD)/synth/dde_top/synth.v

.PHONY: lock $(SIGNOFF_CONFIGS:%=signoff-function-%) $(LEVELS:%=early-%) mutants mutants-$(EXCISE_CONFIG)

lock:
	signoff lock

# Bench, coverage, design description and lock
$(SIGNOFF_CONFIGS:%=signoff-function-%): signoff-function-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage \
	  --out $(BUILD)/signoff/$*.function

# Mutants of the whole RTL, drawn at the top
mutants:
	signoff run signoff/dde_top.toml -j $(SIGNOFF_JOBS) --only mutants \
	  --out $(BUILD)/signoff/dde_top.mutants

mutants-$(EXCISE_CONFIG):
	signoff run signoff/$(EXCISE_CONFIG).toml -j $(SIGNOFF_JOBS) --only mutants \
	  --out $(BUILD)/signoff/$(EXCISE_CONFIG).mutants

# The ECO's configuration reads the patched sources, and its whole run
# the patched netlist too
signoff-function-$(EXCISE_CONFIG) mutants-$(EXCISE_CONFIG): eco-sources
signoff-run-$(EXCISE_CONFIG): eco-sources synth-eco

# Constraints and taps before routing
$(LEVELS:%=early-%): early-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --early $(EARLY_INPUT_$*) \
	  --out $(BUILD)/signoff/$*.early

# ============================================================================
# Sign-off runs
# ============================================================================

.PHONY: signoff $(SIGNOFF_CONFIGS:%=signoff-run-%)
$(SIGNOFF_CONFIGS:%=signoff-run-%): signoff-run-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$*

# ============================================================================
# Own checks of the ECO's layout
# ============================================================================

# Each check runs again in a make of its own, reading the ECO's sign-off
# outputs and layout in place of release 1.0's top and writing to its own
# folder. Stage margins are left out, because the ECO starts from the routed
# top and has no placement, clock tree or global route stage to compare.
EXCISE_OWNCHECK        := $(BUILD)/owncheck-excise
EXCISE_OWN_CHECKS      := owncheck-flat owncheck-rc owncheck-ir owncheck-scan owncheck-antenna check-xprop-netlist
EXCISE_OWNCHECK_INPUTS  = SIGNOFF_OUT_dde_top=$(BUILD)/signoff/$(EXCISE_CONFIG) \
  LAYOUTS_dde_top=$(ECO_LAYOUT) STAGES_dde_top=$(ECO_LAYOUT) OWNCHECK=$(EXCISE_OWNCHECK) \
  ANTENNA_OUT=$(EXCISE_OWNCHECK)/antenna ANTENNA_LEVELS=dde_top ANTENNA_GDS_dde_top=$(ECO_LAYOUT)/6_final.gds

.PHONY: owncheck-excise $(EXCISE_OWN_CHECKS:%=%-excise)
$(EXCISE_OWN_CHECKS:%=%-excise): %-excise:
	$(MAKE) --no-print-directory $* $(EXCISE_OWNCHECK_INPUTS)

owncheck-excise:
	scripts/run_steps.sh $(EXCISE_OWN_CHECKS:%=%-excise)

# ============================================================================
# 150 MHz grade
# ============================================================================

# Both levels of the grade, with every own check on their layouts. The
# checks read the grade's sign-off outputs, layouts and constraints, and
# write to a folder of their own.
GRADE_CONFIGS       := dde_partition_150 dde_top_150
GRADE_OWNCHECK      := $(BUILD)/owncheck-150
GRADE_OWN_CHECKS    := owncheck-flat owncheck-rc owncheck-margins owncheck-ir owncheck-scan owncheck-antenna \
  check-xprop-netlist
GRADE_OWNCHECK_INPUTS = SIGNOFF_OUT_dde_partition=$(BUILD)/signoff/dde_partition_150 \
  SIGNOFF_OUT_dde_top=$(BUILD)/signoff/dde_top_150 \
  LAYOUTS_dde_partition=$(call pnr_final,dde_partition_150) STAGES_dde_partition=$(call pnr_results,dde_partition_150) \
  LAYOUTS_dde_top=$(call pnr_final,dde_top_150) STAGES_dde_top=$(call pnr_results,dde_top_150) \
  OWN_SDC_dde_partition=constraints/dde_partition_150 OWN_SDC_dde_top=constraints/dde_top_150 \
  OWNCHECK=$(GRADE_OWNCHECK) ANTENNA_OUT=$(GRADE_OWNCHECK)/antenna \
  ANTENNA_GDS_dde_partition=$(call pnr_final,dde_partition_150)/6_final.gds \
  ANTENNA_GDS_dde_top=$(call pnr_final,dde_top_150)/6_final.gds

.PHONY: $(GRADE_CONFIGS:%=signoff-function-%) $(GRADE_CONFIGS:%=signoff-run-%) \
  $(GRADE_CONFIGS:%=early-%) owncheck-150 $(GRADE_OWN_CHECKS:%=%-150)
$(GRADE_CONFIGS:%=signoff-function-%): signoff-function-%: grade-sources
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage \
	  --out $(BUILD)/signoff/$*.function

# Lock and design description alone, for continuous integration
.PHONY: $(GRADE_CONFIGS:%=signoff-design-%)
$(GRADE_CONFIGS:%=signoff-design-%): signoff-design-%: grade-sources
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --only lock,design --out $(BUILD)/signoff/$*.design

$(GRADE_CONFIGS:%=signoff-run-%): signoff-run-%: grade-sources synth-%
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$*

# The grade's partition from its placed DEF, its top from the netlist
EARLY_INPUT_dde_partition_150 = $(call pnr_results,dde_partition_150)/3_3_place_gp.def
EARLY_INPUT_dde_top_150       = $(BUILD)/synth/dde_top_150/synth.v
$(GRADE_CONFIGS:%=early-%): early-%: grade-sources
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --early $(EARLY_INPUT_$*) \
	  --out $(BUILD)/signoff/$*.early

$(GRADE_OWN_CHECKS:%=%-150): %-150:
	$(MAKE) --no-print-directory $* $(GRADE_OWNCHECK_INPUTS)

owncheck-150:
	scripts/run_steps.sh $(GRADE_OWN_CHECKS:%=%-150)

# ============================================================================
# Whole sign-off of all releases
# ============================================================================

OWN_CHECKS := owncheck-flat owncheck-rc owncheck-margins owncheck-ir owncheck-scan owncheck-antenna \
  check-xprop check-xprop-netlist

# Release 1.0 from a clean checkout, then the ECO on its routed top, then
# the 150 MHz grade, partition first. Each step runs even when one before
# it fails, and the summary counts them.
signoff: route-dde_partition abstract-dde_partition route-dde_top
	scripts/run_steps.sh signoff-run-dde_partition signoff-run-dde_top $(OWN_CHECKS) \
	  route-excise signoff-run-$(EXCISE_CONFIG) $(EXCISE_OWN_CHECKS:%=%-excise) \
	  route-dde_partition_150 abstract-dde_partition_150 signoff-run-dde_partition_150 \
	  route-dde_top_150 signoff-run-dde_top_150 $(GRADE_OWN_CHECKS:%=%-150)
