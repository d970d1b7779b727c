# ============================================================================
# eco.tcl
# Timing ECO on the routed database
# ============================================================================

# The routed and filled level is repaired once more against the functional
# constraints on its extracted wires at the slow corner's capacitance, with
# the routed stage's margins, and filled again. Only cells that the repair
# adds or resizes move, and only their nets are routed again. The result is
# written as the fill stage of the ECO variant, whose final report and GDS
# the flow then makes as for any run.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set eco_results $::env(ECO_RESULTS_DIR)
file mkdir $eco_results

# Detailed routing of the repair rounds, as in the routing stage
set ::all_args [list -output_drc $eco_results/eco_route_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
  lappend ::all_args -or_seed $::env(OR_SEED)
}

remove_fillers
source [file dirname [info script]]/post_route.tcl

# Fill, supplies and checks
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The constraints of the routed stage are kept as they were
write_db $eco_results/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_final.sdc $eco_results/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_final.sdc $eco_results/6_final.sdc
