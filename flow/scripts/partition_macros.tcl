# ============================================================================
# partition_macros.tcl
# Scratchpad SRAMs, capture rows and lane strips
# ============================================================================

set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [expr {double([$core xMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

source [file join [file dirname [info script]] fences.tcl]

# ============================================================================
# Scratchpad SRAMs
# ============================================================================

# SRAM (h, w) holds half h and word w. Half 0 lies along the north edge and
# half 1 along the south edge, mirrored, so every pin edge faces the middle
# band. Word 0 is flush with the west edge and word 1 with the east edge.
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne $::env(SRAM_MASTER)} {
    continue
  }
  if {![regexp {sram_h([01])_w([01])} [$inst getName] -> half word]} {
    utl::error FLW 112 "SRAM [$inst getName] is not named for its half and word."
  }
  set sram_width  [expr {double([$master getWidth]) / $dbu}]
  set sram_height [expr {double([$master getHeight]) / $dbu}]
  set x [expr {$word == 0 ? $core_left : $core_right - $sram_width}]
  if {$half == 0} {
    set y           [expr {$core_top - $sram_height}]
    set orientation R0
  } else {
    set y           $core_bottom
    set orientation MX
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  dict set srams $half$word $inst
}
if {[dict size $srams] != 4} {
  utl::error FLW 113 "Found [dict size $srams] scratchpad SRAMs, expected 4."
}

# The channel between the two SRAMs of a half is kept free of cells. Logic
# placed there is reached only through the channel's mouth on the pin edge,
# where global routing overflowed.
foreach half {0 1} {
  set west [[dict get $srams ${half}0] getBBox]
  set east [[dict get $srams ${half}1] getBBox]
  odb::dbBlockage_create $block [$west xMax] [$west yMin] [$east xMin] [$west yMax]
}

# ============================================================================
# Capture rows
# ============================================================================

# Each SRAM output is captured by a register at the macro's pin edge, since
# the read data arrives 5.2 to 5.4 ns into a 7.5 ns cycle.
set band_bottom [expr {$core_bottom + $sram_height + $halo_y + $::env(CAPTURE_BAND)}]
set band_top    [expr {$core_top - $sram_height - $halo_y - $::env(CAPTURE_BAND)}]
dict for {key sram} $srams {
  set registers {}
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match A_DOUT* [[$iterm getMTerm] getName]]} {
      continue
    }
    foreach load [$net getITerms] {
      set load_inst [$load getInst]
      if {[$load isInputSignal] && [[$load_inst getMaster] isSequential]} {
        lappend registers $load_inst
      }
    }
  }
  if {[llength $registers] == 0} {
    utl::error FLW 114 "No capture register on the outputs of [$sram getName]."
  }
  set box [$sram getBBox]
  set left  [expr {double([$box xMin]) / $dbu}]
  set right [expr {double([$box xMax]) / $dbu}]
  if {[string index $key 0] == 0} {
    set row [list $left $band_top $right [expr {$band_top + $::env(CAPTURE_BAND)}]]
  } else {
    set row [list $left [expr {$band_bottom - $::env(CAPTURE_BAND)}] $right $band_bottom]
  }
  create_fence $block capture_h[string index $key 0]_w[string index $key 1] $row [lsort -unique $registers]
}

# ============================================================================
# Lane strips
# ============================================================================

# Lane 0 takes the northmost strip of the middle band and lane LANES-1 the
# southmost, so each handoff is a short hop. Strips span the core, are sized
# for their lane at LANE_DENSITY and are spaced evenly, because the placer
# keeps every other cell out of a region and the write side, the drain and
# the repair buffers need the rows between them.
set lane_members [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  for {set lane 0} {$lane < $::env(LANES)} {incr lane} {
    if {[string first [format $::env(LANE_PREFIX) $lane] $name] == 0} {
      dict lappend lane_members $lane $inst
      break
    }
  }
}
if {[dict size $lane_members] != $::env(LANES)} {
  utl::error FLW 115 "Prefix $::env(LANE_PREFIX) finds [dict size $lane_members] of $::env(LANES) lanes."
}

# Strip height from the largest lane
set lane_area 0.0
dict for {lane members} $lane_members {
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
  set lane_area [expr {max($lane_area, $area)}]
}
set row_height   [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set core_width   [expr {$core_right - $core_left}]
set strip_height [expr {ceil($lane_area / ($::env(LANE_DENSITY) * $core_width) / $row_height) * $row_height}]
set lane_pitch   [expr {($band_top - $band_bottom) / $::env(LANES)}]
if {$strip_height > $lane_pitch} {
  utl::error FLW 116 [format "Lane strips of %.2f um do not fit a pitch of %.2f um." $strip_height $lane_pitch]
}

for {set lane 0} {$lane < $::env(LANES)} {incr lane} {
  set strip_top [expr {$band_top - $lane * $lane_pitch - ($lane_pitch - $strip_height) / 2.0}]
  set strip [list $core_left [expr {$strip_top - $strip_height}] $core_right $strip_top]
  create_fence $block lane_$lane $strip [dict get $lane_members $lane]
}
