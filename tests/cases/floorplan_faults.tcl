# ============================================================================
# floorplan_faults.tcl
# Known faults for the floorplan check
# ============================================================================

# Applied to the placed partition before the check reads it. Each edit
# breaks one target, and the check must report all four.

set block [ord::get_db_block]

# South SRAM turned back to R0, so its pins face the south edge
foreach inst [$block getInsts] {
  if {[string match *sram_h1_w0* [$inst getName]]} {
    set location [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation {*}$location
  }
}

# Write valid pin moved to the north edge
set die [$block getDieArea]
foreach bpin [[$block findBTerm wr_valid] getBPins] {
  set box [$bpin getBBox]
  set height [expr {[$box yMax] - [$box yMin]}]
  set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
  foreach shape [$bpin getBoxes] {
    odb::dbBox_destroy $shape
  }
  odb::dbBox_create $bpin $layer [expr {[$die xMax] / 2}] [expr {[$die yMax] - $height}] \
    [expr {[$die xMax] / 2 + $height}] [$die yMax]
}

# One scan flop put back to a plain flop
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ni {SCD SCE}} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    set location [$inst getLocation]
    odb::dbInst_destroy $inst
    set plain [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dfrbpq_1] $name]
    $plain setLocation {*}$location
    foreach {pin net} $connections {
      [$plain findITerm $pin] connect $net
    }
    break
  }
}

# Signals allowed onto TopMetal1
set ::env(MAX_ROUTING_LAYER) TopMetal1
