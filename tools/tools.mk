# ============================================================================
# tools/tools.mk
# Tool commands used by the project's make targets
# ============================================================================

# Simulator
SIM          ?= poppy
SIM_RUN      ?= $(SIM) sim --threads $(THREADS) --build-threads $(THREADS)
SIM_VERILATE ?= $(SIM) verilate

# Gate-level simulation with the layout's delays
# Timing checks are off, so that a register whose input changes near its
# clock edge takes the value present at the edge instead of going to X.
# Each partition instance takes its own SDF, so -sdf_macro none keeps the
# top's file from timing it again at its pins from the Liberty view. The
# top's wires into partition pins (up to 0.11 ns) are then left out.
# -sdf_port_wires applies the wires that end at a scope's output ports.
GATESIM_FLAGS       ?= --timescale 1ns/1ps +notimingchecks -sdf_mtm max -sdf_macro none -sdf_port_wires
gatesim_sdf          = -sdf max:$(1)=$(2)
# Annotation summary, one line a file: scope, file, cells annotated
GATESIM_SDF_SUMMARY ?= sed -n 's/^\[sdf\] \([^ ]*\) .*scope \([^)]*\)): cells \([0-9]*\)\/\([0-9]*\) matched.*/\2 \1 cells \3 of \4 annotated/p'

# Synthesis
SYNTH        ?= gatesyn
SYNTH_SCRIPT ?= tools/synth.tcl
SYNTH_RUN    ?= $(SYNTH) $(SYNTH_SCRIPT)

# Place and route
PNR          ?= laypnr
export OPENROAD_EXE ?= $(shell command -v $(PNR))
export PNR_POST_CTS_HOOK   := $(abspath tools/hooks/post_cts.tcl)
export PNR_POST_ROUTE_HOOK := $(abspath tools/hooks/post_route.tcl)
export PNR_ECO_ROUTE_HOOK  := $(abspath tools/hooks/eco_route.tcl)

# Equivalence
EQUIV        ?= eqcheck
