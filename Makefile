# ============================================================================
# Makefile
# Build, test and hand-off targets of Senlis-DDE
# ============================================================================

BUILD      ?= build
THREADS    ?= 4
export BUILD THREADS

.PHONY: all test
all: test

include tools/tools.mk
-include tb/bench.mk
-include flow/synth.mk
-include flow/flow.mk
-include signoff/signoff.mk
-include checks/checks.mk
