# ============================================================================
# picture.tcl
# Layout picture of a saved stage
# ============================================================================

# Read from the stage's DEF, since the viewer cannot read the router's
# database.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/$::env(STAGE).def

set dbu    [[[ord::get_db] getTech] getDbUnitsPerMicron]
set height [expr {double([[[ord::get_db_block] getDieArea] dy]) / $dbu}]
save_image -resolution [expr {$height / 1200.0}] $::env(WORK_HOME)/$::env(DESIGN_NAME)_$::env(STAGE).png
