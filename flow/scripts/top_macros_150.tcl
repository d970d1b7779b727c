# ============================================================================
# top_macros_150.tcl
# Top macros and stage regions, with the west logic region
# ============================================================================

source [file join [file dirname [info script]] top_macros.tcl]

# ============================================================================
# West logic
# ============================================================================

# The input register, the first broadcast stage (E1), the delay generator
# with the table, the sequencer and the register port are held in the west
# strip, in the room that the west stage regions leave: the table's column,
# the strip's south corner and the gap between the two stage regions.
# Release 1.x left them to the placer, which put eight first-stage registers
# in the east half of the die.
#
# The region keeps every other cell out, so it takes all the logic that
# shares this room. The netlist is flat and its gates carry no module name,
# so a gate joins when every named cell it meets belongs to the region and
# it meets at least one, directly or through other such gates. Held to the
# named cells alone, the gates between them were pushed out of the strip,
# and 1,595 nets then crossed its east edge on 603 tracks. Regions must not
# overlap, or detailed placement fails.
proc stripped_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc west_named {name} {
  foreach prefix $::env(WEST_LOGIC_PREFIXES) {
    if {[string first $prefix $name] == 0} {
      return 1
    }
  }
  return 0
}

proc capture_named {name} {
  foreach prefix $::env(TABLE_CAPTURE_PREFIXES) {
    if {[string first $prefix $name] == 0} {
      return 1
    }
  }
  return 0
}

set west_logic [dict create]
set capture {}
foreach inst [$block getInsts] {
  set name [stripped_name $inst]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {[capture_named $name]} {
    lappend capture $inst
  } elseif {[west_named $name]} {
    dict set west_logic $inst 1
  }
}
set named [dict size $west_logic]

# Nets that reach many cells (clock, reset, scan enable) tie nothing
# together and are left out.
set fanout_limit 16
set joined 1
while {$joined > 0} {
  set joined 0
  foreach inst [$block getInsts] {
    if {[dict exists $west_logic $inst] || [[$inst getMaster] isBlock] || $inst in $capture
        || [string first . [stripped_name $inst]] >= 0} {
      continue
    }
    set inside 0
    set outside 0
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
        if {[dict exists $west_logic $neighbour]} {
          incr inside
        } elseif {[string first . [stripped_name $neighbour]] >= 0 || [[$neighbour getMaster] isBlock]} {
          incr outside
        }
      }
    }
    if {$inside > 0 && $outside == 0} {
      dict set west_logic $inst 1
      incr joined
    }
  }
}

lassign $west_band band_left band_right
set gap_bottom [expr {$south_y + $partition_height - $::env(STAGE_DRAIN_GAP)}]
set gap_top    [expr {$north_y + $::env(STAGE_DRAIN_GAP)}]
set gap_right  [expr {$west_x - $halo_x - $::env(READ_RELAY_WIDTH)}]
# A band along the die edge is left out for the port buffers, which the
# flow puts in only when global placement starts and so join no region.
set port_band $::env(WEST_LOGIC_PORT_BAND)
set table_bottom  [expr {double([$table_box yMin]) / $dbu}]
set capture_bottom [expr {$table_bottom - $::env(TABLE_CAPTURE_DEPTH)}]
set west_boxes [list \
  [list [expr {$core_left + $port_band}] [expr {$core_bottom + $port_band}] $band_left $capture_bottom] \
  [list [expr {$core_left + $port_band}] $table_bottom $band_left $core_top] \
  [list $band_left [expr {$core_bottom + $port_band}] $band_right [expr {$south_y - $halo_y}]] \
  [list $band_left $gap_bottom $gap_right $gap_top]]

set region [odb::dbRegion_create $block west_logic]
$region setRegionType INCLUSIVE
foreach box $west_boxes {
  lassign $box left bottom right top
  odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
}
set group [odb::dbGroup_create $region west_logic]
foreach inst [dict keys $west_logic] {
  $group addInst $inst
}
utl::info FLW 216 [format "Region west_logic holds %d named instances and %d gates between them in the west strip." \
  $named [expr {[dict size $west_logic] - $named}]]

# ============================================================================
# Table capture
# ============================================================================

# Both ports' read data leave the table along its east edge, which faces
# the west stage region, so the capture registers of both ports stand in a
# band right below the table, where the edge begins. Spread over the west
# logic region, the port B captures stood up to 500 um from their pins and
# the read path missed by 0.11 ns.
create_fence $block table_capture \
  [list [expr {$core_left + $port_band}] $capture_bottom $band_left $table_bottom] $capture
