# ============================================================================
# checks/placed.mk
# Spare cell and west strip checks of the placed levels
# ============================================================================

SPARE_CHECK_LEVELS := dde_partition_spare dde_top_spare
WEST_CHECK_LEVELS  := dde_top_150 dde_top_spare

# These checks look at the first global placement unless CHECK_STAGE is
# given. A final stage is read from the level's final flow variant, which
# holds no netlist of its own, so the synthesized netlist is always taken
# from the base variant.
placed_stage = $(if $(filter command line environment,$(origin CHECK_STAGE)),$(CHECK_STAGE),3_3_place_gp)

# $(1): level, $(2): log name, $(3): case script or nothing
placed_check = $(call pnr_make,$(1)) $(call stage_variant,$(1),$(placed_stage)) run \
  RUN_LOG_NAME_STEM=$(2)_$(placed_stage) RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) \
  STAGE=$(placed_stage) FUNCTION_NETLIST=$(call pnr_results,$(1))/1_2_yosys.v CHECK_CASE=$(3) \
  SPARE_LIST=$(SPARE_LIST)

# Texts that the planted faults must bring out
SPARE_FAULTS = "from a spare cluster" "holds the gate mix" "is on no scan chain" "not dont_touch"
SPARE_FAULTS_dde_top_spare = "clock pin of spare flop .* traces to"
WEST_FAULTS  = "register u_broadcast.* east of the west strip"

# ============================================================================
# Spare cells
# ============================================================================

define spare_check
.PHONY: check-spare-$(1) check-spare-faults-$(1)
check-spare-$(1):
	$(call placed_check,$(1),check_spare,)

check-spare-faults-$(1):
	! $(call placed_check,$(1),check_spare_faults,$(abspath tests/cases/spare_faults.tcl)) \
	  > $(call pnr_work,$(1))/check_spare_faults.log 2>&1
	for fault in $(SPARE_FAULTS) $(SPARE_FAULTS_$(1)); do \
	  grep -q "^FAIL.*$$$$fault" $(call pnr_work,$(1))/check_spare_faults.log || { echo "missed: $$$$fault"; exit 1; }; \
	done
	grep '^FAIL' $(call pnr_work,$(1))/check_spare_faults.log
endef

$(foreach level,$(SPARE_CHECK_LEVELS),$(eval $(call spare_check,$(level))))

# Cluster lists of the final layouts for the integration notes
SPARE_LIST ?=
.PHONY: spare-lists
spare-lists:
	mkdir -p doc/spare
	$(foreach level,$(SPARE_CHECK_LEVELS),$(MAKE) --no-print-directory check-spare-$(level) CHECK_STAGE=6_final \
	  SPARE_LIST=$(abspath doc/spare/$(level)_clusters.csv) &&) true

# ============================================================================
# West strip
# ============================================================================

define west_check
.PHONY: check-west-$(1) check-west-faults-$(1)
check-west-$(1):
	$(call placed_check,$(1),check_west,)

check-west-faults-$(1):
	! $(call placed_check,$(1),check_west_faults,$(abspath tests/cases/west_strip_faults.tcl)) \
	  > $(call pnr_work,$(1))/check_west_faults.log 2>&1
	for fault in $(WEST_FAULTS); do \
	  grep -q "^FAIL.*$$$$fault" $(call pnr_work,$(1))/check_west_faults.log || { echo "missed: $$$$fault"; exit 1; }; \
	done
	grep '^FAIL' $(call pnr_work,$(1))/check_west_faults.log
endef

$(foreach level,$(WEST_CHECK_LEVELS),$(eval $(call west_check,$(level))))

# ============================================================================
# After legalisation
# ============================================================================

# Continuous integration holds the tops' west strips on the legal placement.
LEGAL_PLACED_CHECKS := check-west-dde_top_150 check-west-faults-dde_top_150 \
  check-west-dde_top_spare check-west-faults-dde_top_spare

.PHONY: $(LEGAL_PLACED_CHECKS:%=%-3_place)
$(LEGAL_PLACED_CHECKS:%=%-3_place): %-3_place:
	$(MAKE) --no-print-directory $* CHECK_STAGE=3_place
