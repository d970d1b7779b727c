# ============================================================================
# rows.tcl
# Row cutting around the placed macros
# ============================================================================

# IHP needs no tap cells, so the rows are only cut back to the macros' halos.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
