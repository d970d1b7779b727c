# ============================================================================
# partition_rows.tcl
# Partition die and core of a fixed row count
# ============================================================================

# The core is exactly as wide as two scratchpad SRAMs and the gap between
# them, and CORE_ROWS rows high. The outline is set as rows, because
# rounding a utilization to whole rows moved the die across its area goal.
# The outline is passed on as DIE_AREA and CORE_AREA, which the floorplan
# step reads after this hook.

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$tech getDbUnitsPerMicron]

# Design area
set cell_area 0.0
set sram_master ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master getName] eq $::env(SRAM_MASTER)} {
    set sram_master $master
  }
}
if {$sram_master eq ""} {
  utl::error FLW 401 "No instance of $::env(SRAM_MASTER) in [$block getName]."
}
if {![string is integer -strict $::env(CORE_ROWS)] || $::env(CORE_ROWS) <= 0} {
  utl::error FLW 402 "CORE_ROWS must be a positive whole number, not $::env(CORE_ROWS)."
}

# Site grid
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Core size
set sram_width  [expr {double([$sram_master getWidth]) / $dbu}]
set core_width  [expr {2.0 * $sram_width + $::env(SRAM_ROW_GAP)}]
set core_width  [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {$::env(CORE_ROWS) * $row_height}]

# Die and core
set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" \
  [expr {$core_width + 2.0 * $margin_x}] [expr {$core_height + 2.0 * $margin_y}]]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" \
  $margin_x $margin_y [expr {$core_width + $margin_x}] [expr {$core_height + $margin_y}]]
unset -nocomplain ::env(CORE_UTILIZATION)

# The netlist's area is kept with the design for the floorplan check.
odb::dbDoubleProperty_create $block starting_cell_area $cell_area

utl::info FLW 403 [format "Design area %.0f um2, core %.2f x %.2f um in %d rows, die %.0f um2, utilization %.1f%%." \
  $cell_area $core_width $core_height $::env(CORE_ROWS) \
  [expr {($core_width + 2.0 * $margin_x) * ($core_height + 2.0 * $margin_y)}] \
  [expr {100.0 * $cell_area / ($core_width * $core_height)}]]
