# ============================================================================
# flow/dde_top_150/config.mk
# Layout settings of the engine top level, 150 MHz grade
# ============================================================================

# The grade keeps release 1.x's floorplan and flow settings of the top.
# Only its netlist, constraints and partition views differ, and
# flow/flow.mk gives those. A placement region for the input stage in the
# west strip was tried and dropped (runs/13_grade_150.rst): the netlist is
# flat, so a region holds only the named registers and keeps the logic
# between them out of the strip.
include $(dir $(DESIGN_CONFIG))/../dde_top/config.mk
