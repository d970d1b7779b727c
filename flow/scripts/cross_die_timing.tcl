# ============================================================================
# cross_die_timing.tcl
# Slack of the top's cross-die paths on a saved stage
# ============================================================================

# The stage is loaded as report_timing.tcl loads it: placement and clock
# tree stages on estimated wires, global route on its routes, and the final
# stage on its extracted parasitics scaled to each corner. One line for each
# path group gives the worst slack at the slow corner, or "none" where the
# stage holds no such path, so that stages can be set side by side.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file dirname [info script]]/corner_parasitics.tcl
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
unset -nocomplain ::env(FLOW_SCAN_FREE)
set stage_number [string index $::env(STAGE) 0]
if {$stage_number >= 4} {
  set ::clock_tree_built 1
}
source $::env(PLATFORM_DIR)/setRC.tcl

proc read_parasitics {stage_number} {
  if {[file exists $::env(RESULTS_DIR)/$::env(STAGE).spef]} {
    read_corner_parasitics $::env(RESULTS_DIR)/$::env(STAGE).spef
  } elseif {$stage_number == 5} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

read_parasitics $stage_number
read_sdc $::env(FLOW_SDC_FILE)
if {$stage_number >= 4} {
  set_propagated_clock [all_clocks]
}
read_parasitics $stage_number

# ----------------------------------------------------------------------------
# Path groups
# ----------------------------------------------------------------------------

proc worst {label from to} {
  if {[llength $from] == 0 || [llength $to] == 0} {
    error "cross-die group $label matches no start or no end point"
  }
  set paths [find_timing_paths -path_delay max -scene slow -sort_by_slack -group_path_count 1 \
    -from $from -to $to]
  if {[llength $paths] == 0} {
    puts [format "CROSSDIE %-8s %-10s none" $::env(STAGE) $label]
    return
  }
  set path [lindex $paths 0]
  puts [format "CROSSDIE %-8s %-10s %8.3f  %s -> %s" $::env(STAGE) $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set east_copies [get_pins -quiet {u_bcast_p2.wr_data*/D u_bcast_p3.wr_data*/D}]
set west_copies [get_pins -quiet {u_bcast_p0.wr_data*/D u_bcast_p1.wr_data*/D}]
set transpose   [get_pins -quiet {u_transpose.buffer_wdata*/D}]

# Tile trunk from the first broadcast stage, and the window offset and
# excise bit from the table capture, to the second-stage copies
worst trunk_east [get_cells -quiet {u_broadcast.trunk_data*}] $east_copies
worst trunk_west [get_cells -quiet {u_broadcast.trunk_data*}] $west_copies
worst table_east [get_cells -quiet {u_delay_gen.capture*}] $east_copies

# Result path from the west partitions, and the partition select, to the
# transpose write register
worst result_west [get_pins -quiet {u_part0/res_data* u_part1/res_data* u_part0/res_valid u_part1/res_valid}] $transpose
worst result_east [get_pins -quiet {u_part2/res_data* u_part3/res_data* u_part2/res_valid u_part3/res_valid}] $transpose
worst select [get_cells -quiet {u_drain.*}] $transpose

# Tile stream port to the input register
worst tile_input [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser*}] [get_pins -quiet {u_input.*/D}]

# Largest slew at the data pins that end the cross-die paths, since a pin
# near 1 ns read 0.18 ns worse at sign-off than in the flow (run 11)
proc worst_slew {label pins} {
  set worst 0.0
  set at ""
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set at [get_full_name $pin]
    }
  }
  puts [format "CROSSDIE %-8s %-10s slew %6.3f  %s" $::env(STAGE) $label $worst $at]
}
worst_slew copies [concat $east_copies $west_copies]
worst_slew transpose $transpose

report_checks -path_delay max -scenes slow -from [get_pins {u_part0/res_data* u_part1/res_data*}] -to $transpose \
  -fields {fanout cap slew} -format full_clock_expanded
report_checks -path_delay max -scenes slow -from [get_cells {u_broadcast.trunk_data*}] -to $east_copies \
  -fields {fanout cap slew} -format full_clock_expanded
