# ============================================================================
# report_timing.tcl
# Timing of a saved stage in one mode
# ============================================================================

# The stage is timed in TIMING_MODE (func or shift) as sign-off sees it,
# with scan held by the mode's constraints, rather than with the scan pins
# that the flow leaves free. Stages after the tree read the constraints as
# built, with propagated clocks, and routed stages their global routes or
# their extracted parasitics scaled to each corner.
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

# Port budgets take the register nearest the mean clock arrival as their
# reference when the constraints are read, so the wires are read first.
# They are read again after the constraints, whose loads they overwrite.
read_parasitics $stage_number
read_sdc $::env(FLOW_SDC_FILE)
if {$stage_number >= 4} {
  set_propagated_clock [all_clocks]
}
read_parasitics $stage_number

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
report_check_types -max_slew -max_capacitance -max_fanout -violators  >> $report
puts "Timing of $::env(STAGE) written to $report"
