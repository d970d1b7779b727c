# ============================================================================
# west_strip_faults.tcl
# Known fault for the west strip check
# ============================================================================

# One E1 register is moved into the vertical channel between the
# partition columns, east of the west strip.

set block [ord::get_db_block]

set west ""
set east ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dde_partition"} {
    set box [$inst getBBox]
    if {$west eq "" || [$box xMax] < $west} {
      set west [$box xMax]
    }
    if {$east eq "" || [$box xMin] > $east} {
      set east [$box xMin]
    }
  }
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && [$master findMTerm Q] ne "NULL"
      && [string match u_broadcast.* [string map {\\ ""} [$inst getName]]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {($west + $east) / 2}] $y
    puts "Moved [$inst getName] east"
    break
  }
}
