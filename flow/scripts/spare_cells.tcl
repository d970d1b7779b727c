# ============================================================================
# spare_cells.tcl
# Spare cell clusters for metal-only changes
# ============================================================================

# Sourced by the hook after the first global placement, ahead of the scan
# stitch, so that the stitch threads the spare flops into the chains of
# their own clock. The clusters stand on a grid of SPARE_PITCH wherever
# logic lies within SPARE_REACH of a grid point, then where placed logic is
# still out of reach, and then beside the control units until each has its
# spare bits and gates close by. Every spare is placed FIRM on legal sites,
# so no later placement, repair or sweep moves or removes it.

# The hook is sourced inside a procedure, so what the procedures share is
# global.
global block blocks db dbu rows rows_at row_height site_width obstructions logic clusters tie_counts untouched \
  spare_flop spare_tie_high spare_tie_low spare_reach spare_placed spare_unit_radius tie_fanout \
  gate_masters gate_width gate_inputs scan_enable dual_boxes core_clock bus_clock

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[$db getTech] getDbUnitsPerMicron]

set spare_gates    $::env(SPARE_GATES)
set spare_flop     [$db findMaster $::env(SPARE_FLOP)]
set spare_tie_high [$db findMaster $::env(SPARE_TIE_HIGH)]
set spare_tie_low  [$db findMaster $::env(SPARE_TIE_LOW)]
set spare_reach    [expr {round($::env(SPARE_REACH) * $dbu)}]
set spare_placed   [expr {round(($::env(SPARE_REACH) - $::env(SPARE_REACH_MARGIN)) * $dbu)}]
set spare_pitch    [expr {round($::env(SPARE_PITCH) * $dbu)}]
set spare_unit_radius [expr {round($::env(SPARE_UNIT_RADIUS) * $dbu)}]
set spare_halo     [expr {round($::env(SPARE_HALO) * $dbu)}]
set tie_fanout     $::env(SPARE_TIE_FANOUT)
lassign $::env(SPARE_CLOCKS) core_clock bus_clock
foreach master [list $spare_flop $spare_tie_high $spare_tie_low] name {flop tie_high tie_low} {
  if {$master eq "NULL"} {
    utl::error FLW 231 "Spare $name master is missing."
  }
}

proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 232 "Port $name is missing or open."
  }
  return [$bterm getNet]
}

# ============================================================================
# Rows and obstructions
# ============================================================================

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [$box yMax]]
}
set rows [lsort -integer -index 0 $rows]
set row_height [expr {[lindex $rows 0 4] - [lindex $rows 0 0]}]
set rows_at {}
for {set index 0} {$index < [llength $rows]} {incr index} {
  dict lappend rows_at [lindex $rows $index 0] $index
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Macros and partitions with a halo, blockages, and cells already fixed
set obstructions {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend obstructions [list [expr {[$box xMin] - $spare_halo}] [expr {[$box yMin] - $spare_halo}] \
      [expr {[$box xMax] + $spare_halo}] [expr {[$box yMax] + $spare_halo}]]
  } elseif {[$inst isFixed]} {
    lappend obstructions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstructions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {left bottom right top} {
  foreach box $::obstructions {
    lassign $box box_left box_bottom box_right box_top
    if {$left < $box_right && $right > $box_left && $bottom < $box_top && $top > $box_bottom} {
      return 1
    }
  }
  return 0
}

# ============================================================================
# Logic to reach
# ============================================================================

# Standard cells of the netlist, by centre. The first placement leaves a
# few cells over macros, partitions and blockages, which later placement
# moves out, so those are left out here.
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc over_block {x y} {
  foreach box $::blocks {
    lassign $box left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      return 1
    }
  }
  return 0
}

set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed] || ![string match CORE* [$master getType]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[over_block $x $y]} {
    continue
  }
  lappend logic [list $x $y [plain_name $inst] [expr {[$master findMTerm CLK] ne "NULL"}]]
}
if {[llength $logic] == 0} {
  utl::error FLW 233 "No placed logic to give spare cells to."
}

proc distance {x1 y1 x2 y2} {
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# ============================================================================
# Cluster contents
# ============================================================================

# Two rows: the flip-flops and tie cells in the lower one, the gates in the
# upper one. A cluster beside both clocks' logic holds a pair of flops of
# each clock.
set gate_masters {}
foreach {name count} $spare_gates {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 234 "Spare gate master $name is missing."
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend gate_masters $master
  }
}

set gate_inputs 0
set gate_width 0
foreach master $gate_masters {
  incr gate_width [$master getWidth]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr gate_inputs
    }
  }
}

proc cluster_width {flops} {
  global gate_width spare_flop spare_tie_high spare_tie_low gate_inputs tie_fanout
  set inputs [expr {$gate_inputs + 2 * $flops}]
  set ties [expr {2 * int(ceil($inputs / (2.0 * $tie_fanout)))}]
  set flop_row [expr {$flops * [$spare_flop getWidth] + $ties * [$spare_tie_low getWidth]}]
  return [expr {max($flop_row, $gate_width)}]
}

# ============================================================================
# Cluster sites
# ============================================================================

# The nearest free pair of rows to a point, searched within a square of
# SPARE_SEARCH um unless a smaller one is given
proc free_site {x y width {search ""}} {
  global rows row_height site_width dbu
  if {$search eq ""} {
    set search [expr {round($::env(SPARE_SEARCH) * $dbu)}]
  }
  set step [expr {$site_width * 10}]
  set candidates {}
  for {set index 0} {$index < [llength $rows]} {incr index} {
    lassign [lindex $rows $index] row_y row_left row_right
    if {abs($row_y - $y) > $search} {
      continue
    }

    # Rows are cut around macros, so the row above is any segment that
    # overlaps this one.
    set next_y [expr {$row_y + $row_height}]
    if {![dict exists $::rows_at $next_y]} {
      continue
    }
    foreach above [dict get $::rows_at $next_y] {
      lassign [lindex $rows $above] next_y next_left next_right
      if {$next_left >= $row_right || $next_right <= $row_left} {
        continue
      }
      set left_limit [expr {max($row_left, $next_left)}]
      set right_limit [expr {min($row_right, $next_right) - $width}]
      set start [expr {$left_limit + (($x - $width / 2 - $search - $left_limit) / $step) * $step}]
      for {set left [expr {max($start, $left_limit)}]} {$left <= min($x + $search, $right_limit)} {incr left $step} {
        set left [expr {$left_limit + (($left - $left_limit) / $site_width) * $site_width}]
        lappend candidates [list [distance [expr {$left + $width / 2}] [expr {$row_y + $row_height}] $x $y] $left $index $above]
      }
    }
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate cost left index above
    set bottom [lindex $rows $index 0]
    if {![overlaps $left $bottom [expr {$left + $width}] [expr {$bottom + 2 * $row_height}]]} {
      return [list $left $index $above]
    }
  }
  return {}
}

# ============================================================================
# Cluster insertion
# ============================================================================

set scan_enable [port_net $block scan_en]
set clusters {}

proc add_instance {name master left row_index} {
  global block rows
  lassign [lindex $rows $row_index] bottom row_left row_right orientation
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orientation
  $inst setLocation $left $bottom
  $inst setPlacementStatus FIRM
  return $inst
}

# Tie nets take at most SPARE_TIE_FANOUT inputs each.
proc tie_net {prefix kind master left row_index} {
  global block
  set index [expr {[dict exists $::tie_counts $kind] ? [dict get $::tie_counts $kind] : 0}]
  dict set ::tie_counts $kind [expr {$index + 1}]
  set inst [add_instance "${prefix}_${kind}_$index" $master $left $row_index]
  lappend ::untouched $inst
  set net [odb::dbNet_create $block "${prefix}_${kind}_${index}_net"]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
      [$inst getITerm $mterm] connect $net
    }
  }
  return $net
}

proc add_cluster {x y clocks {required 1} {search ""}} {
  global clusters spare_flop spare_tie_high spare_tie_low gate_masters tie_fanout rows row_height scan_enable block
  set flops [expr {2 * [llength $clocks]}]
  set width [cluster_width $flops]
  set site [free_site $x $y $width $search]
  if {$site eq "" && !$required} {
    return ""
  }
  if {$site eq ""} {
    utl::error FLW 235 [format "No free site for a spare cluster near (%.1f, %.1f)." \
      [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
  }
  lassign $site left row_index upper
  set prefix [format "spare_%02d" [llength $clusters]]
  set ::tie_counts {}
  set ::untouched {}
  lappend ::obstructions [list $left [lindex $rows $row_index 0] [expr {$left + $width}] \
    [expr {[lindex $rows $row_index 0] + 2 * $row_height}]]

  # Loads of each tie level: every flop's reset high and data low, and the
  # gate inputs shared between both levels
  set high_loads {}
  set low_loads {}
  set position $left
  set flop_index 0
  foreach clock $clocks {
    for {set copy 0} {$copy < 2} {incr copy} {
      set inst [add_instance "${prefix}_flop_${clock}_$copy" $spare_flop $position $row_index]
      incr position [$spare_flop getWidth]
      [$inst findITerm CLK] connect [port_net $block $clock]
      [$inst findITerm SCE] connect $scan_enable
      lappend high_loads [$inst findITerm RESET_B]
      lappend low_loads [$inst findITerm D]
      incr flop_index
    }
  }
  set gate_position $left
  set gate_index 0
  foreach master $gate_masters {
    set name [string map {sg13g2_ ""} [$master getName]]
    set inst [add_instance "${prefix}_${name}_$gate_index" $master $gate_position $upper]
    lappend ::untouched $inst
    incr gate_position [$master getWidth]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        if {[llength $high_loads] < [llength $low_loads]} {
          lappend high_loads $iterm
        } else {
          lappend low_loads $iterm
        }
      }
    }
    incr gate_index
  }

  # Tie cells after the flops
  foreach loads [list $high_loads $low_loads] master [list $spare_tie_high $spare_tie_low] kind {tie_high tie_low} {
    for {set first 0} {$first < [llength $loads]} {incr first $tie_fanout} {
      set net [tie_net $prefix $kind $master $position $row_index]
      incr position [$master getWidth]
      foreach iterm [lrange $loads $first [expr {$first + $tie_fanout - 1}]] {
        $iterm connect $net
      }
    }
  }
  foreach inst $::untouched {
    $inst setDoNotTouch 1
  }
  set centre_x [expr {$left + $width / 2}]
  set centre_y [expr {[lindex $rows $row_index 0] + $row_height}]
  lappend clusters [list $prefix $centre_x $centre_y $clocks]
  utl::info FLW 236 [format "Spare cluster %s at (%.1f, %.1f), %.1f um wide, flops of %s." $prefix \
    [expr {double($centre_x) / $::dbu}] [expr {double($centre_y) / $::dbu}] [expr {double($width) / $::dbu}] \
    [join $clocks " and "]]
  return $prefix
}

# Clocks of a cluster at a point: both within reach of the placement
# region that holds the units of SPARE_DUAL_UNITS (the grade's west logic
# region), or of their registers where no region holds them, and the core
# clock elsewhere. The units' registers still spread over the region after
# this first placement.
set dual_boxes {}
foreach region [$block getRegions] {
  set holds 0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      foreach prefix $::env(SPARE_DUAL_UNITS) {
        if {[string first $prefix [plain_name $inst]] == 0} {
          set holds 1
        }
      }
    }
  }
  if {$holds} {
    foreach box [$region getBoundaries] {
      lappend dual_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
if {[llength $dual_boxes] == 0} {
  foreach entry $logic {
    lassign $entry x y name register
    foreach prefix $::env(SPARE_DUAL_UNITS) {
      if {$register && [string first $prefix $name] == 0} {
        lappend dual_boxes [list $x $y $x $y]
      }
    }
  }
}

proc cluster_clocks {x y} {
  global dual_boxes spare_reach core_clock bus_clock
  foreach box $dual_boxes {
    lassign $box left bottom right top
    set gap [expr {max(0, $left - $x, $x - $right) + max(0, $bottom - $y, $y - $top)}]
    if {$gap <= $spare_reach} {
      return [list $core_clock $bus_clock]
    }
  }
  return [list $core_clock]
}

proc nearest_cluster {x y} {
  set best ""
  foreach cluster $::clusters {
    set gap [distance $x $y {*}[lrange $cluster 1 2]]
    if {$best eq "" || $gap < $best} {
      set best $gap
    }
  }
  return $best
}

# ============================================================================
# Grid
# ============================================================================

# A grid point takes a cluster wherever a free pair of rows lies within
# half a pitch of it, so that the clusters follow the free rows of the
# floorplan rather than this first placement.
# The grid spreads evenly over the core, so that its outer points stand at
# most half a pitch from the core's edges, where cells driven by the pins
# end up.
set core [$block getCoreArea]
set columns [expr {int(ceil(double([$core dx]) / $spare_pitch))}]
set grid_rows [expr {int(ceil(double([$core dy]) / $spare_pitch))}]
set step_x [expr {[$core dx] / $columns}]
set step_y [expr {[$core dy] / $grid_rows}]
for {set row 0} {$row < $grid_rows} {incr row} {
  set y [expr {[$core yMin] + $step_y / 2 + $row * $step_y}]
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] + $step_x / 2 + $column * $step_x}]
    add_cluster $x $y [cluster_clocks $x $y] 0 [expr {max($step_x, $step_y) / 2}]
  }
}

# The units of SPARE_DUAL_UNITS (the register port) move far after this
# first placement, which does not see the pins (the AHB-Lite slave's cells
# moved by 400 um to the south edge). Their region therefore takes a finer
# grid of its own, of SPARE_DUAL_PITCH, so that every place in it has flops
# of both clocks close by.
if {[info exists ::env(SPARE_DUAL_PITCH)] && $::env(SPARE_DUAL_PITCH) ne ""} {
  set dual_pitch [expr {round($::env(SPARE_DUAL_PITCH) * $dbu)}]
  foreach box $dual_boxes {
    lassign $box left bottom right top
    for {set y [expr {$bottom + $dual_pitch / 2}]} {$y < $top} {incr y $dual_pitch} {
      for {set x [expr {$left + $dual_pitch / 2}]} {$x < $right} {incr x $dual_pitch} {
        if {[nearest_cluster $x $y] > $dual_pitch / 2} {
          add_cluster $x $y [cluster_clocks $x $y] 0 [expr {$dual_pitch / 2}]
        }
      }
    }
  }
}

# ============================================================================
# Logic out of reach
# ============================================================================

# A cell with no room for a cluster around it (in the single row between
# the partitions and the die's north edge) is left to the placed-design
# check, which measures reach on the legal placement.
foreach entry $logic {
  lassign $entry x y name
  if {[nearest_cluster $x $y] > $spare_placed && [add_cluster $x $y [cluster_clocks $x $y] 0] eq ""} {
    utl::warn FLW 240 "No room for a spare cluster near $name."
  }
}

# ============================================================================
# Control units
# ============================================================================

# Each unit needs its flops of its clock and its gates within
# SPARE_UNIT_RADIUS of its cells. Units move between this placement and the
# legal one (the register port by 400 um toward its pins, the drain's
# median by 130 um), so a unit is served wherever its cells stand, and
# clusters are added at its median until it has them.
proc unit_cells {prefix} {
  set cells {}
  foreach entry $::logic {
    if {[string first $prefix [lindex $entry 2]] == 0} {
      lappend cells [lrange $entry 0 1]
    }
  }
  if {[llength $cells] == 0} {
    utl::error FLW 237 "Control unit $prefix has no cells."
  }
  return $cells
}

proc unit_centre {cells} {
  set middle [expr {[llength $cells] / 2}]
  return [list [lindex [lsort -integer -index 0 $cells] $middle 0] [lindex [lsort -integer -index 1 $cells] $middle 1]]
}

proc spares_near {cells clock} {
  set flops 0
  set gates 0
  foreach cluster $::clusters {
    lassign $cluster prefix cluster_x cluster_y clocks
    foreach cell $cells {
      if {[distance {*}$cell $cluster_x $cluster_y] <= $::spare_unit_radius} {
        if {$clock in $clocks} {
          incr flops 2
        }
        incr gates [llength $::gate_masters]
        break
      }
    }
  }
  return [list $flops $gates]
}

foreach {prefix clock flops gates} $::env(SPARE_CONTROL_UNITS) {
  set cells [unit_cells $prefix]
  lassign [unit_centre $cells] x y

  # Where the free rows near the unit are taken, a further cluster lands
  # out of reach and the unit is left to the placed-design check.
  while 1 {
    lassign [spares_near $cells $clock] have_flops have_gates
    if {$have_flops >= $flops && $have_gates >= $gates} {
      break
    }
    add_cluster $x $y [cluster_clocks $x $y]
    if {[spares_near $cells $clock] eq [list $have_flops $have_gates]} {
      utl::warn FLW 241 "No more room for spare clusters beside $prefix."
      break
    }
  }
  utl::info FLW 238 [format "Control unit %s has %d spare flops of %s and %d spare gates within reach." \
    $prefix $have_flops $clock $have_gates]
}

global_connect
utl::info FLW 239 "[llength $clusters] spare clusters placed."
