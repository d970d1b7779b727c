# ============================================================================
# partition_pins.tcl
# Partition pins on the west edge between SRAM rows
# ============================================================================

set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]

# Middle band between the placed SRAM rows
set band_bottom [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set band_top    [expr {double([[$block getCoreArea] yMax]) / $dbu}]
set core_middle [expr {($band_bottom + $band_top) / 2.0}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] > $core_middle * $dbu} {
    set band_top [expr {min($band_top, double([$box yMin]) / $dbu)}]
  } else {
    set band_bottom [expr {max($band_bottom, double([$box yMax]) / $dbu)}]
  }
}

# One row clear of each SRAM row, so that no pin shape reaches past it
set row_height  [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set band_bottom [expr {$band_bottom + $row_height}]
set band_top    [expr {$band_top - $row_height}]

# West edge
set pin_names {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend pin_names [$bterm getName]
  }
}
set_io_pin_constraint -pin_names $pin_names -region [format "left:%.2f-%.2f" $band_bottom $band_top]
