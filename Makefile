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
# the bench, mutants and synthesis of ECO 1 on the patched sources
CI_STEPS := lock signoff-function-dde_top signoff-function-dde_partition bench-partition-verilator mutants \
  signoff-function-dde_top_excise mutants-dde_top_excise \
  platform synth-dde_partition synth-dde_top synth-eco ci-flow check-faults \
  equiv-place-dde_partition equiv-fault-dde_partition \
  early-dde_partition early-dde_top check-xprop check-xprop-fault owncheck-antenna-fault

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
