# ============================================================================
# report_timing.tcl
# Timing of a saved stage in one mode
# ============================================================================

# The stage is timed in TIMING_MODE (func or shift) as sign-off sees it,
# with scan held by the mode's constraints, rather than with the scan pins
# that the flow leaves free. Stages after the tree read the constraints as built, with propagated
# clocks, and routed stages their global routes or extracted parasitics.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
unset -nocomplain ::env(FLOW_SCAN_FREE)
set stage_number [string index $::env(STAGE) 0]
if {$stage_number >= 4} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLOW_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$stage_number >= 4} {
  set_propagated_clock [all_clocks]
}
if {[file exists $::env(RESULTS_DIR)/$::env(STAGE).spef]} {
  read_spef $::env(RESULTS_DIR)/$::env(STAGE).spef
} elseif {$stage_number == 5} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set report $::env(REPORTS_DIR)/$::env(STAGE)_timing.rpt
if {$::env(TIMING_MODE) ne "func"} {
  set report $::env(REPORTS_DIR)/$::env(STAGE)_$::env(TIMING_MODE)_timing.rpt
}
report_worst_slack -max                                               >  $report
report_tns -max                                                       >> $report
report_worst_slack -min                                               >> $report
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -format end                                                         >> $report
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout cap slew} \
  -format full_clock_expanded                                         >> $report
report_checks -path_delay min -scenes fast -group_path_count 3        >> $report
puts "Timing of $::env(STAGE) written to $report"
