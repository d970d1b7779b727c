# ============================================================================
# checks/drivers.mk
# Cells whose outputs drive nothing, by level
# ============================================================================

# Releases 3.1 and 3.0, and release 2.1, whose routed top holds the clock
# buffers that the tap steps left without loads
DRIVER_CHECK_LEVELS := dde_partition_lowpower dde_top_lowpower dde_partition_compact dde_top_compact dde_partition_spare dde_top_spare

# The check reads the clock tree stage unless CHECK_STAGE is given
# (CHECK_STAGE=6_final for the layout as handed on).
drivers_stage = $(if $(filter command line environment,$(origin CHECK_STAGE)),$(CHECK_STAGE),4_cts)

# $(1): level, $(2): log name, $(3): case script or nothing, $(4): stage
drivers_run = $(call pnr_make,$(1)) $(call stage_variant,$(1),$(4)) run \
  RUN_LOG_NAME_STEM=$(2)_$(4) RUN_SCRIPT=$(abspath scripts/check_drivers.tcl) \
  STAGE=$(4) CHECK_LEVEL=$(1) CHECK_CASE=$(3)
drivers_check = $(call drivers_run,$(1),$(2),$(3),$(drivers_stage))
drivers_log   = $(call pnr_work,$(1))/check_drivers_$(2).log

# Spare count of a log's verdict
drivers_spares = sed -n 's/.*, \([0-9]*\) spare cells with open outputs passed.*/\1/p'

# ============================================================================
# Targets
# ============================================================================

# The faults target passes only when the check names the planted clock
# buffer and data cell, passes the planted spare gate and counts it among
# the spares, and fails on a stage that was never saved.
define drivers_target
.PHONY: check-drivers-$(1) check-drivers-faults-$(1)
check-drivers-$(1):
	$(call drivers_check,$(1),check_drivers,)

check-drivers-faults-$(1):
	-$(call drivers_check,$(1),check_drivers,) > $(call drivers_log,$(1),clean) 2>&1
	! $(call drivers_check,$(1),check_drivers_faults,$(abspath tests/cases/driver_faults.tcl)) \
	  > $(call drivers_log,$(1),faults) 2>&1
	for kind in "clock buffer:clock" "data cell:data"; do \
	  name=$$$$(sed -n "s/^Planted $$$${kind%:*} \([^ ]*\) .*/\1/p" $(call drivers_log,$(1),faults)); \
	  test -n "$$$$name" && grep '^FAIL' $(call drivers_log,$(1),faults) | \
	    grep -F "nothing $(1): $$$$name (" | grep -qF ", $$$${kind#*:})" || \
	  { echo "missed: planted $$$${kind%:*} $$$$name"; exit 1; }; \
	done
	spare=$$$$(sed -n 's/^Planted open spare gate \([^ ]*\) .*/\1/p' $(call drivers_log,$(1),faults)); \
	clean=$$$$($(drivers_spares) $(call drivers_log,$(1),clean)); \
	faults=$$$$($(drivers_spares) $(call drivers_log,$(1),faults)); \
	test -n "$$$$spare" && test -n "$$$$clean" && test "$$$$faults" = "$$$$((clean + 1))" || \
	  { echo "missed: planted spare gate $$$$spare, $$$$clean spares passed, $$$$faults with it"; exit 1; }; \
	! grep '^FAIL' $(call drivers_log,$(1),faults) | grep -F "nothing $(1): $$$$spare ("
	! $(call drivers_run,$(1),check_drivers_missing,,no_such_stage) > $(call drivers_log,$(1),missing) 2>&1
	grep -q '^FAIL no cell drives nothing $(1): no database' $(call drivers_log,$(1),missing)
	grep '^FAIL\|^check_drivers\|^Planted' $(call drivers_log,$(1),faults)
endef

$(foreach level,$(DRIVER_CHECK_LEVELS),$(eval $(call drivers_target,$(level))))
