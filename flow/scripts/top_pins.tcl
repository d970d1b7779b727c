# ============================================================================
# top_pins.tcl
# Top pins by interface and edge
# ============================================================================

set block [ord::get_db_block]

proc ports_matching {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# Tile stream and core clock on the west edge, results on the east edge,
# register port, hclk and test on the south edge
set_io_pin_constraint -pin_names [ports_matching $block {s_axis_* core_clk core_rst_n}] -region left:*
set_io_pin_constraint -pin_names [ports_matching $block {m_axis_*}] -region right:*
set_io_pin_constraint -pin_names [ports_matching $block {ahb_* hclk scan_*}] -region bottom:*
