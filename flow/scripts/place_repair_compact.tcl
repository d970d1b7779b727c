# ============================================================================
# place_repair_compact.tcl
# Lane strips dropped, then the placed design's repair
# ============================================================================

# The lane strips hold their lanes during global placement, which decides
# the lane order and the handoff. In the compact band they are dropped
# before repair: the repair's and the tree's buffers join no group, and
# legalizing keeps every cell outside a group out of a region, so with the
# strips kept the write, read and drain logic and all later buffers would
# share the few rows between them. Detailed placement then moves the lanes'
# cells only to the nearest legal site. The capture rows stay.
set block [ord::get_db_block]
set dropped 0
foreach region [$block getRegions] {
  set name [$region getName]
  if {![string match $::env(LANE_REGION_PATTERN) $name]} {
    continue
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
  utl::info FLW 404 "Region $name removed after global placement, $held instances released."
  incr dropped
}
if {$dropped != $::env(LANES)} {
  utl::error FLW 405 "Removed $dropped lane regions matching $::env(LANE_REGION_PATTERN), expected $::env(LANES)."
}

# Tie cells without loads
# The scan stitch moves each scan output to its chain's end, and global
# placement then takes out the buffer that held the port low, which leaves
# its tie cell driving nothing (8 in release 2.1's partition). Spare ties
# are kept.
set ties 0
foreach inst [$block getInsts] {
  if {[regexp {^spare_[0-9]+_} [string map {\\ ""} [$inst getName]]] || [$inst isDoNotTouch]} {
    continue
  }
  set inputs 0
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  if {$inputs > 0 || [llength $outputs] != 1} {
    continue
  }
  set net [[lindex $outputs 0] getNet]
  if {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
      continue
    }
  }
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
  incr ties
}
utl::info FLW 409 "$ties tie cells without loads removed."

source [file join [file dirname [info script]] place_repair.tcl]
