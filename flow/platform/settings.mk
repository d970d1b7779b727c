# ============================================================================
# settings.mk
# Fill cells and setup margins by flow stage
# ============================================================================

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Fill cells alone: the kit's decap cells break rule M1.b when the filler
# step places them after routing.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# ----------------------------------------------------------------------------
# Setup margins (ns)
# ----------------------------------------------------------------------------

# Setup slack that repair keeps in hand at each stage ahead of routing.
# Derived in SG13G2 platform setup, section 5.
export PLACE_SETUP_MARGIN        = 0.50
export CTS_SETUP_MARGIN          = 0.20
export GLOBAL_ROUTE_SETUP_MARGIN = 0.10
