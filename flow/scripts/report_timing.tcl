# ============================================================================
# report_timing.tcl
# Functional-mode timing of a saved stage
# ============================================================================

# The stage is timed in the functional mode as sign-off sees it, with scan
# held off, rather than with the scan pins that the flow leaves free.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
unset -nocomplain ::env(FLOW_SCAN_FREE)
read_sdc $::env(FLOW_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/$::env(STAGE)_timing.rpt
report_worst_slack -max                                               >  $report
report_tns -max                                                       >> $report
report_worst_slack -min                                               >> $report
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -format end                                                         >> $report
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout cap slew} \
  -format full_clock_expanded                                         >> $report
report_checks -path_delay min -scenes fast -group_path_count 3        >> $report
puts "Timing of $::env(STAGE) written to $report"
