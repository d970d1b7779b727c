# ============================================================================
# partition_lanes.tcl
# Partition macros, with lane strips holding whole lanes
# ============================================================================

# SRAMs, capture rows and lane strips as in partition_macros.tcl, whose
# strips hold only the cells named for their lane. The netlist is flat, so
# a lane's gates carry no name, and in the compact band the strips and the
# rows between them cannot both take the unnamed half of every lane: the
# first trial left 171,568 um2 of cells for 164,473 um2 of rows outside the
# strips. The strips are therefore made again around whole lanes. A gate
# joins a lane when every named cell it meets belongs to that lane and it
# meets at least one, directly or through gates that joined before.
source [file join [file dirname [info script]] partition_macros.tcl]

proc stripped_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

# Named members of each lane, from the strips just made
set lane_of [dict create]
foreach region [$block getRegions] {
  if {![regexp {^lane_([0-9]+)$} [$region getName] -> lane]} {
    continue
  }
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      dict set lane_of $inst $lane
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
set named [dict size $lane_of]

# Gates between them. Nets that reach many cells (clock, reset, scan
# enable, broadcast words) tie nothing to one lane and are left out.
set fanout_limit 16
set joined 1
while {$joined > 0} {
  set joined 0
  foreach inst [$block getInsts] {
    if {[dict exists $lane_of $inst] || [[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"
        || [string first . [stripped_name $inst]] >= 0} {
      continue
    }
    set lanes {}
    set foreign 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $fanout_limit} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[dict exists $lane_of $neighbour]} {
          lappend lanes [dict get $lane_of $neighbour]
        } elseif {[string first . [stripped_name $neighbour]] >= 0 || [[$neighbour getMaster] isBlock]} {
          incr foreign
        }
      }
    }
    set lanes [lsort -unique $lanes]
    if {[llength $lanes] == 1 && $foreign == 0} {
      dict set lane_of $inst [lindex $lanes 0]
      incr joined
    }
  }
}

# Each strip is sized for its own lane at LANE_DENSITY, since the lanes
# differ: lane 0 also takes the gates between the tile pins and its input
# register. The rows left over are shared evenly between the strips.
set members [dict create]
set areas   [dict create]
dict for {inst lane} $lane_of {
  set master [$inst getMaster]
  dict lappend members $lane $inst
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[dict exists $areas $lane]} {
    set area [expr {$area + [dict get $areas $lane]}]
  }
  dict set areas $lane $area
}
set strip_total 0.0
for {set lane 0} {$lane < $::env(LANES)} {incr lane} {
  set rows [expr {int(ceil([dict get $areas $lane] / ($::env(LANE_DENSITY) * $core_width) / $row_height))}]
  dict set strip_rows $lane $rows
  set strip_total [expr {$strip_total + $rows * $row_height}]
}
set band_height [expr {$band_top - $band_bottom}]
set gap [expr {($band_height - $strip_total) / $::env(LANES)}]
if {$gap < $row_height} {
  utl::error FLW 406 [format "Lane strips of %.2f um in all leave %.2f um between them in a band of %.2f um." \
    $strip_total [expr {$band_height - $strip_total}] $band_height]
}
utl::info FLW 407 [format "Lanes hold %d named cells and %d gates between them, strips %.2f um in all, %.2f um between strips." \
  $named [expr {[dict size $lane_of] - $named}] $strip_total $gap]

# Strips snap to rows, so that each holds whole rows
set slot_top $band_top
for {set lane 0} {$lane < $::env(LANES)} {incr lane} {
  set strip_height [expr {[dict get $strip_rows $lane] * $row_height}]
  set strip_top [expr {$slot_top - $gap / 2.0}]
  set strip_top [expr {$core_bottom + round(($strip_top - $core_bottom) / $row_height) * $row_height}]
  set strip [list $core_left [expr {$strip_top - $strip_height}] $core_right $strip_top]
  utl::info FLW 408 [format "Lane %d: %.0f um2 in %d rows, density %.2f." $lane [dict get $areas $lane] \
    [dict get $strip_rows $lane] [expr {[dict get $areas $lane] / ($strip_height * $core_width)}]]
  create_fence $block lane_$lane $strip [dict get $members $lane]
  set slot_top [expr {$slot_top - $strip_height - $gap}]
}
