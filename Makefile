# ============================================================================
# Makefile
# Build, test and hand-off targets of Senlis-DDE
# ============================================================================

BUILD      ?= build
THREADS    ?= 4
export BUILD THREADS

.PHONY: all test ci
all: test

# The continuous-integration run: bench, mutants and early sign-off of
# every release, with the bench, mutants and syntheses of releases 3.0 and
# 3.1, release 3.1's partition through global placement with the
# floorplan, outline, spare cell and equivalence checks and their planted
# faults, its routed partition's driver check, its top's placement with the
# west strip checks, and the early sign-off of both release 3.1 levels. The
# older partitions' and tops' placements with their checks, release 3.0's
# among them, and release 1.1's mutants run in make signoff.
# The mutants steps run alone, after the steps that more than one list
# reads (platform, patched sources and the first syntheses). The other steps
# then run in two lists side by side, each taking those outputs as built.
CI_FIRST = lock $(SHARED_STEPS) mutants mutants-dde_top_faults mutants-dde_top_compact mutants-dde_top_lowpower
CI_SIDE_a = signoff-function-dde_top_excise signoff-function-dde_top_faults \
  signoff-function-dde_partition_compact signoff-function-dde_top_compact \
  signoff-function-dde_partition_lowpower signoff-function-dde_top_lowpower \
  bench-hold-check bench-hold-check-faults bench-core-reset-faults \
  signoff-design-dde_partition_150 signoff-design-dde_top_150 \
  signoff-design-dde_partition_spare signoff-design-dde_top_spare
CI_SIDE_b = signoff-function-dde_top signoff-function-dde_partition bench-partition-verilator \
  synth-faults synth-dde_partition_compact synth-dde_top_compact synth-dde_partition_lowpower synth-dde_top_lowpower \
  ci-flow-lowpower check-faults-lowpower check-outline-faults-lowpower \
  check-spare-dde_partition_lowpower check-spare-faults-dde_partition_lowpower \
  equiv-place-dde_partition_lowpower equiv-fault-dde_partition_lowpower \
  place-dde_top_lowpower check-west-dde_top_lowpower-3_place check-west-faults-dde_top_lowpower-3_place \
  check-drivers-dde_partition_lowpower check-drivers-faults-dde_partition_lowpower \
  early-dde_partition_lowpower early-dde_top_lowpower early-dde_top early-dde_top_150 early-dde_top_spare \
  early-dde_top_faults check-xprop check-xprop-fault owncheck-antenna-fault digests-fault power-breakdown-fault
CI_LOGS = $(BUILD)/ci

.PHONY: ci-side-a ci-side-b
ci:
	@start=$$(date +%s); status=0; \
	rm -f $(CI_LOGS)/first/summary.txt $(CI_LOGS)/side-a/summary.txt $(CI_LOGS)/side-b/summary.txt; \
	scripts/run_steps.sh --log $(CI_LOGS)/first $(CI_FIRST) || status=1; \
	$(MAKE) --no-print-directory -j 2 --output-sync=target ci-side-a ci-side-b || status=1; \
	passed=$$(cat $(CI_LOGS)/first/summary.txt $(CI_LOGS)/side-a/summary.txt $(CI_LOGS)/side-b/summary.txt | grep -c '^pass '); \
	failed=$$(cat $(CI_LOGS)/first/summary.txt $(CI_LOGS)/side-a/summary.txt $(CI_LOGS)/side-b/summary.txt | grep -c '^FAIL '); \
	total=$(words $(CI_FIRST) $(CI_SIDE_a) $(CI_SIDE_b)); \
	[ $$((passed + failed)) -eq $$total ] || { echo "CI: $$((passed + failed)) of $$total steps reported"; status=1; }; \
	elapsed=$$(( $$(date +%s) - start )); \
	echo "CI: $$passed passed, $$failed failed, $$((elapsed / 60)) min $$((elapsed % 60)) s"; \
	[ $$status -eq 0 ] && [ $$failed -eq 0 ]

ci-side-a ci-side-b: ci-side-%:
	$(HEAVY_WORK) scripts/run_steps.sh --log $(CI_LOGS)/side-$* $(SHARED_BUILT:%=--old %) $(CI_SIDE_$*)

test: ci

include tools/tools.mk
-include tb/bench.mk
-include flow/synth.mk
-include flow/flow.mk
-include signoff/signoff.mk
-include checks/checks.mk
-include checks/owncheck.mk
-include checks/antenna.mk
-include tools/equiv.mk
-include eco/eco.mk
-include grade/grade.mk
-include spare/spare.mk
-include checks/placed.mk
-include eco/faults/faults.mk
-include compact/compact.mk
-include lowpower/lowpower.mk
-include checks/drivers.mk
