# ============================================================================
# placed_faults.tcl
# Known macro and supply faults for the placed-design check
# ============================================================================

set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend srams $inst
  }
}

# Second SRAM moved onto the first
lassign [[lindex $srams 0] getLocation] x y
[lindex $srams 1] setPlacementStatus PLACED
[lindex $srams 1] setLocation [expr {$x + 1000}] $y
[lindex $srams 1] setPlacementStatus FIRM

# Array supply of the first SRAM left open
[[lindex $srams 0] findITerm VDDARRAY!] disconnect
