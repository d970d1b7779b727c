# ============================================================================
# place_repair_150.tcl
# West logic region dropped, then the placed design's repair
# ============================================================================

# The west logic region holds its cells during global placement, which
# decides where they stand. It is removed before repair, because the
# repair's buffers join no group and legalizing keeps every cell outside a
# group out of its region. In the west strip the repair puts in about
# 1,250 port and long-wire buffers, which would be pushed out into the
# south strip. Detailed placement moves the region's cells only to the
# nearest legal site afterwards. The table capture region stays.
set block [ord::get_db_block]
set region [$block findRegion west_logic]
if {$region eq "NULL"} {
  utl::error FLW 217 "No west_logic region to remove."
}
set held 0
foreach group [$region getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
    incr held
  }
  odb::dbGroup_destroy $group
}
odb::dbRegion_destroy $region
utl::info FLW 218 "Region west_logic removed after global placement, $held instances released."

source [file join [file dirname [info script]] place_repair.tcl]
