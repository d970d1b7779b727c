# ============================================================================
# top_outline.tcl
# Top die from the partition array and strips
# ============================================================================

# The four partitions form a 2x2 array with PARTITION_CHANNEL between them,
# a west and an east strip beside it and a south strip below it. The outline
# is passed on as DIE_AREA and CORE_AREA, which the floorplan step reads
# after this hook.

set db  [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]

set partition [$db findMaster $::env(PARTITION_MASTER)]
if {$partition eq "NULL"} {
  utl::error FLW 201 "No view of $::env(PARTITION_MASTER) is loaded."
}
set partition_width  [expr {double([$partition getWidth]) / $dbu}]
set partition_height [expr {double([$partition getHeight]) / $dbu}]

# Site grid
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Core size
set core_width  [expr {$::env(STRIP_WEST) + 2.0 * $partition_width + $::env(PARTITION_CHANNEL) + $::env(STRIP_EAST)}]
set core_height [expr {$::env(STRIP_SOUTH) + 2.0 * $partition_height + $::env(PARTITION_CHANNEL)}]
set core_width  [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]

# Die and core
set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" \
  [expr {$core_width + 2.0 * $margin_x}] [expr {$core_height + 2.0 * $margin_y}]]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" \
  $margin_x $margin_y [expr {$core_width + $margin_x}] [expr {$core_height + $margin_y}]]

utl::info FLW 202 [format "Partition %.2f x %.2f um, core %.2f x %.2f um." \
  $partition_width $partition_height $core_width $core_height]
