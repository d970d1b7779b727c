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
CI_STEPS := lock signoff-function-dde_top signoff-function-dde_partition bench-partition-verilator mutants \
  signoff-function-dde_top_excise signoff-function-dde_top_faults mutants-dde_top_faults \
  signoff-function-dde_partition_compact signoff-function-dde_top_compact mutants-dde_top_compact \
  signoff-function-dde_partition_lowpower signoff-function-dde_top_lowpower mutants-dde_top_lowpower \
  bench-hold-check bench-hold-check-faults bench-core-reset-faults \
  signoff-design-dde_partition_150 signoff-design-dde_top_150 \
  signoff-design-dde_partition_spare signoff-design-dde_top_spare \
  platform synth-dde_partition synth-dde_top synth-eco synth-dde_partition_150 synth-dde_top_150 synth-faults \
  synth-dde_partition_compact synth-dde_top_compact synth-dde_partition_lowpower synth-dde_top_lowpower \
  ci-flow-lowpower check-faults-lowpower check-outline-faults-lowpower \
  check-spare-dde_partition_lowpower check-spare-faults-dde_partition_lowpower \
  equiv-place-dde_partition_lowpower equiv-fault-dde_partition_lowpower \
  place-dde_top_lowpower check-west-dde_top_lowpower-3_place check-west-faults-dde_top_lowpower-3_place \
  check-drivers-dde_partition_lowpower check-drivers-faults-dde_partition_lowpower \
  early-dde_partition_lowpower early-dde_top_lowpower early-dde_top early-dde_top_150 early-dde_top_spare \
  early-dde_top_faults check-xprop check-xprop-fault owncheck-antenna-fault digests-fault power-breakdown-fault

ci:
	scripts/run_steps.sh $(CI_STEPS)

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
