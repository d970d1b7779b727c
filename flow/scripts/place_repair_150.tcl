# ============================================================================
# place_repair_150.tcl
# West logic region dropped, then the placed design's repair
# ============================================================================

# The west logic and table capture regions hold their cells during global
# placement, which decides where they stand. They are removed before
# repair, because the repair's buffers and the clock tree's join no group
# and legalizing keeps every cell outside a group out of a region. In the
# west strip the repair puts in about 1,250 port and long-wire buffers,
# which would be pushed out into the south strip, and kept through the
# tree, the capture region put its registers' leaf buffers outside it and
# their clock 0.56 ns after the top's earliest registers. Detailed
# placement moves the regions' cells only to the nearest legal site
# afterwards.
set block [ord::get_db_block]
foreach name {west_logic table_capture} {
  set region [$block findRegion $name]
  if {$region eq "NULL"} {
    utl::error FLW 217 "No $name region to remove."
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
  utl::info FLW 218 "Region $name removed after global placement, $held instances released."
}

source [file join [file dirname [info script]] place_repair.tcl]
