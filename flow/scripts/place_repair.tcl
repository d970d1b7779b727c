# ============================================================================
# place_repair.tcl
# Long-wire buffering and setup repair of the placed design
# ============================================================================

# Wires between the strips run for millimetres through the south strip and
# the channels, so they are cut into lengths of MAX_WIRE_LENGTH before setup
# is repaired. Repair keeps the placement stage's setup margin in hand, so
# that no endpoint looks better here than at extracted sign-off. Detailed
# placement legalizes the new cells next.
estimate_parasitics -placement
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -repair_tns 100
