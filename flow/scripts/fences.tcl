# ============================================================================
# fences.tcl
# Placement regions for groups of instances
# ============================================================================

# The placer keeps a group inside its region and keeps every other cell out
# of it, so regions are sized for their group and leave room around them.
proc create_fence {block name box instances} {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  lassign $box left bottom right top
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $instances {
    $group addInst $inst
  }
  utl::info FLW 111 [format "Region %s holds %d instances in {%.2f %.2f %.2f %.2f}." \
    $name [llength $instances] $left $bottom $right $top]
}
