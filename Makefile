# ============================================================================
# Makefile
# Build, test and hand-off targets of Senlis-DDE
# ============================================================================

BUILD      ?= build
THREADS    ?= 4
export BUILD THREADS

.PHONY: all test ci
all: test

# The continuous-integration run: bench, mutants, the partition through
# global placement with its checks, equivalence, and early sign-off, with
# the bench and synthesis of ECO 1 on the patched sources, the 150 MHz
# grade's descriptions, synthesis and early sign-off of its top, release
# 2.1's descriptions, partition placement with its spare cell checks, top
# placement with its west strip checks and early sign-off, and release
# 2.2's bench, mutants, synthesis and early sign-off. Release 1.1's mutants
# and release 2.0's placements with their checks run in make signoff.
CI_STEPS := lock signoff-function-dde_top signoff-function-dde_partition bench-partition-verilator mutants \
  signoff-function-dde_top_excise signoff-function-dde_top_faults mutants-dde_top_faults \
  signoff-design-dde_partition_150 signoff-design-dde_top_150 \
  signoff-design-dde_partition_spare signoff-design-dde_top_spare \
  platform synth-dde_partition synth-dde_top synth-eco synth-dde_partition_150 synth-dde_top_150 synth-faults \
  ci-flow check-faults \
  globalplace-dde_partition_spare check-spare-dde_partition_spare check-spare-faults-dde_partition_spare \
  equiv-place-dde_partition_spare \
  place-dde_top_spare check-west-dde_top_spare-3_place check-west-faults-dde_top_spare-3_place \
  equiv-place-dde_partition equiv-fault-dde_partition \
  early-dde_partition early-dde_top early-dde_top_150 \
  early-dde_partition_spare early-dde_top_spare early-dde_top_faults \
  check-xprop check-xprop-fault owncheck-antenna-fault digests-fault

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
-include checks/drivers.mk
