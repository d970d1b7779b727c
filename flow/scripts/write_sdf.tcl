# ============================================================================
# write_sdf.tcl
# Delays of a routed layout for gate-level simulation
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file dirname [info script]]/corner_parasitics.tcl

read_db $::env(SDF_LAYOUT)/6_final.odb
read_sdc $::env(SDF_LAYOUT)/6_final.sdc
set_propagated_clock [all_clocks]

# Parasitics of each corner
# The layout folder may belong to another build, so the scaled copies of
# its SPEF are written beside the SDF and removed once read.
file mkdir $::env(SDF_DIR)
foreach corner $::env(CORNERS) {
  set spef $::env(SDF_DIR)/6_final_$corner.spef
  write_scaled_spef $::env(SDF_LAYOUT)/6_final.spef $spef [corner_scale $corner]
  read_spef -corner $corner $spef
  file delete $spef
}

# One file a corner
# Arcs that timing leaves out, such as those from the scan pins held by
# case analysis, are written too, so that no cell of the netlist keeps its
# model's zero delays.
foreach corner $::env(CORNERS) {
  write_sdf -corner $corner -compute_unused_arcs -digits 4 $::env(SDF_DIR)/$corner.sdf
  puts "SDF of corner $corner written to $::env(SDF_DIR)/$corner.sdf"
}
