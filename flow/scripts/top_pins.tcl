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

# Tile stream on the west edge, results on the east edge, register port,
# hclk and test on the south edge
set_io_pin_constraint -pin_names [ports_matching $block {s_axis_*}] -region left:*
set_io_pin_constraint -pin_names [ports_matching $block {m_axis_*}] -region right:*
set_io_pin_constraint -pin_names [ports_matching $block {ahb_* hclk scan_*}] -region bottom:*

# Core clock on the south edge below the vertical channel, the middle of
# the partitions' clock pins. From the west edge the tree's trunk ran 4 mm
# to the east partitions and reached their pins 2.6 ns late.
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set right_edges {}
set left_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(PARTITION_MASTER)} {
    lappend right_edges [[$inst getBBox] xMax]
    lappend left_edges [[$inst getBBox] xMin]
  }
}
set channel_left  [lindex [lsort -integer $right_edges] 0]
set channel_right [lindex [lsort -integer $left_edges] end]
set channel_x [expr {($channel_left + $channel_right) / 2.0 / $dbu}]
place_pin -pin_name core_clk -layer $::env(IO_PLACER_V) -location [list $channel_x 0] \
  -pin_size {0.2 0.72} -force_to_die_boundary

# Core reset beside the core clock, above the reset synchronizer. In shift
# mode core_rst_n reaches every reset pin through the synchronizers' bypass
# within 7.5 ns, and from the west edge its way in alone took 3 ns.
set reset_offset 20
place_pin -pin_name core_rst_n -layer $::env(IO_PLACER_V) \
  -location [list [expr {$channel_x + $reset_offset}] 0] -pin_size {0.2 0.72} -force_to_die_boundary
