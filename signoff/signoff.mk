# ============================================================================
# signoff/signoff.mk
# Sign-off runs of both levels
# ============================================================================

LEVELS        := dde_partition dde_top
SIGNOFF_JOBS  ?= 8
PLACED_DEF_dde_partition = $(call pnr_results,dde_partition)/3_3_place_gp.def
EARLY_INPUT_dde_partition = $(PLACED_DEF_dde_partition)
EARLY_INPUT_dde_top       = $(BUILD)/synth/dde_top/synth.v

.PHONY: lock $(LEVELS:%=signoff-function-%) $(LEVELS:%=early-%) mutants

lock:
	signoff lock

# Bench, coverage, design description and lock
$(LEVELS:%=signoff-function-%): signoff-function-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage \
	  --out $(BUILD)/signoff/$*.function

# Mutants of the whole RTL, drawn at the top
mutants:
	signoff run signoff/dde_top.toml -j $(SIGNOFF_JOBS) --only mutants \
	  --out $(BUILD)/signoff/dde_top.mutants

# Constraints and taps before routing
$(LEVELS:%=early-%): early-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --early $(EARLY_INPUT_$*) \
	  --out $(BUILD)/signoff/$*.early

# Whole sign-off of both levels from a clean checkout, then the own checks.
# Each step runs even when one before it fails, and the summary counts them.
.PHONY: signoff $(LEVELS:%=signoff-run-%)
$(LEVELS:%=signoff-run-%): signoff-run-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$*

OWN_CHECKS := owncheck-flat owncheck-rc owncheck-margins owncheck-ir owncheck-scan owncheck-antenna \
  check-xprop check-xprop-netlist

signoff: route-dde_partition abstract-dde_partition route-dde_top
	scripts/run_steps.sh signoff-run-dde_partition signoff-run-dde_top $(OWN_CHECKS)
