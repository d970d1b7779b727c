# ============================================================================
# outline_rows_fault.tcl
# Partition core and die grown to 175 rows
# ============================================================================

# The core two rows taller than the compact outline allows, as a 64%
# starting utilization gives it
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
$block setCoreArea [odb::Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] + 2 * $row_height}]]
set die [$block getDieArea]
$block setDieArea [odb::Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + 2 * $row_height}]]
set ::env(CORE_ROWS) 175
