# ============================================================================
# repair_hold.tcl
# Hold repair with delay cells and small buffers only
# ============================================================================

# Every other usable cell is barred for the time of the repair, so that hold
# fixing neither resizes logic nor inserts anything but HOLD_CELLS. Cells that
# are barred already stay so afterwards.
set hold_barred {}
foreach cell [get_lib_cells */*] {
  if {[get_property $cell name] ni $::env(HOLD_CELLS) && ![get_property $cell dont_use]} {
    lappend hold_barred $cell
  }
}
set_dont_use $hold_barred

set hold_margin 0.0
if {[info exists ::env(HOLD_SLACK_MARGIN)]} {
  set hold_margin $::env(HOLD_SLACK_MARGIN)
}
repair_timing -hold -hold_margin $hold_margin

unset_dont_use $hold_barred
