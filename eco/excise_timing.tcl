# ============================================================================
# excise_timing.tcl
# E1-to-E2 slack of a top layout on its extracted wires
# ============================================================================

# The layout named by EXCISE_TIMING_STAGE in RESULTS_DIR is extracted with
# sign-off's rules at the slow corner's capacitance, and the paths from the
# first broadcast stage and the excise bit to the second-stage registers
# are reported with the functional constraints and the routed clock tree.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(EXCISE_TIMING_STAGE).odb $::env(EXCISE_TIMING_STAGE).sdc
source $::env(ECO_FLOW_SCRIPTS)/corner_parasitics.tcl

set rules $::env(RESULTS_DIR)/rcx_timing_slow.rules
write_scaled_rules $::env(RCX_RULES) $rules [corner_scale slow]
extract_parasitics -ext_model_file $rules
set spef $::env(RESULTS_DIR)/$::env(EXCISE_TIMING_STAGE)_timing_slow.spef
write_spef $spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

# Slack of the worst path in a group, or "none" where the layout holds no
# such start point or path (release 1.0 has no excise bit)
proc worst {label args} {
  if {[lsearch -exact $args {}] >= 0} {
    set paths {}
  } else {
    set paths [find_timing_paths -path_delay max -scene slow -sort_by_slack -group_path_count 1 {*}$args]
  }
  if {[llength $paths] == 0} {
    puts [format "EXCISE %-12s none" $label]
    return
  }
  set path [lindex $paths 0]
  puts [format "EXCISE %-12s %8.3f  %s -> %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set copies [get_pins -quiet {u_bcast_p*.wr_data*/D}]
worst trunk    -from [get_cells -quiet {u_broadcast.trunk_data*}] -to $copies
worst capture  -from [get_cells -quiet {u_delay_gen.capture[31]*}] -to $copies
worst enable   -from [get_cells -quiet {u_reg_bridge.excise_enable*}] -to $copies
worst design
report_checks -path_delay max -scene slow -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}
