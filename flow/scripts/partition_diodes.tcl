# ============================================================================
# partition_diodes.tcl
# Antenna diodes at the partitions' edges
# ============================================================================

# The partition's abstract carries no antenna values, so the router's check
# passes nets across its edge that break the rule in the merged GDS. Each
# input pin of a partition, and each gate that a partition drives, gets a
# diode beside it on its net before global routing.

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(PARTITION_DIODE)]
if {$master eq "NULL"} {
  utl::error FLW 151 "Diode cell $::env(PARTITION_DIODE) is missing."
}

# A diode within PARTITION_DIODE_REACH um of a placement region joins its
# group, or legalizing would crowd every diode of a pin edge into the gaps
# between the regions.
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]
set reach [expr {round($::env(PARTITION_DIODE_REACH) * $dbu)}]
set fences {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex [$region getGroups] 0]]
  }
}

set count 0
proc add_diode {block master net location} {
  upvar count count
  upvar fences fences
  upvar reach reach
  set diode [odb::dbInst_create $block $master "partition_diode_$count"]
  $diode setLocation {*}$location
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  lassign $location x y
  foreach fence $fences {
    lassign $fence left bottom right top group
    set away_x [expr {max($left - $x, 0, $x - $right)}]
    set away_y [expr {max($bottom - $y, 0, $y - $top)}]
    if {max($away_x, $away_y) <= $reach && $group ne "NULL"} {
      $group addInst $diode
      break
    }
  }
  incr count
}

# Centre of a pin's shape
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(PARTITION_MASTER)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }

    # Partition inputs
    if {[$iterm isInputSignal]} {
      add_diode $block $master $net [pin_centre $iterm]
      continue
    }

    # Gates driven by a partition output
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] getType] eq "CORE"} {
          add_diode $block $master $net [[$load getInst] getLocation]
        }
      }
    }
  }
}
utl::info FLW 152 "Added $count diodes at the partitions' edges."

global_connect
detailed_placement
