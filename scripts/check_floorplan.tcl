# ============================================================================
# check_floorplan.tcl
# Placed design held to the floorplan and scan targets
# ============================================================================

# Run through the flow's "run" target, which passes the level's settings.
# STAGE names the saved database, CHECK_CASE an optional script that edits it
# first (a known fault). FUNCTION_NETLIST names the synthesized netlist where
# the stage's folder holds none, as a final flow variant does. Every finding
# is printed, and the run exits with 1 if there is any or if a part of the
# check cannot run.

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}
proc pass {message} {
  puts "ok   $message"
}

read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$tech getDbUnitsPerMicron]
set level $::env(DESIGN_NAME)
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  puts "Applying [file tail $::env(CHECK_CASE)]"
  source $::env(CHECK_CASE)
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}
proc box_text {box} {
  return [format "(%.2f %.2f) (%.2f %.2f)" [microns [$box xMin]] [microns [$box yMin]] \
    [microns [$box xMax]] [microns [$box yMax]]]
}

set die  [$block getDieArea]
set core [$block getCoreArea]

# ============================================================================
# Targets
# ============================================================================

# Layers come from the specification's locked limits of the level.
set limits_file [file join [file dirname [file dirname [file normalize [info script]]]] \
  signoff $level.limits.toml]
set limits [open $limits_file]
set limits_text [read $limits]
close $limits
foreach key {top_layer top_supply_layer} {
  if {![regexp -line "^$key *= *\"(\[A-Za-z0-9\]+)\"" $limits_text -> value]} {
    fail "no $key in $limits_file"
    set value ""
  }
  set target($key) $value
}

# Target of each level: utilization in percent, layers of the supply grid
# (beside the Metal1 rails), and the scan chains with the clock of each, the
# partitions that the chains of the first clock pass in order, and the
# synchronizer first stages, each of which its own second stage must follow.
switch $level {
  dde_partition {
    set target(utilization)  53.0
    set target(grid_layers)  {Metal1 Metal5 TopMetal1}
    set target(chains)       8
    set target(chain_clocks) [lrepeat 8 core_clk]
    set target(partitions)   {}
    set target(sync_stages)  {}
  }
  dde_top {
    set target(utilization)  ""
    set target(grid_layers)  {Metal1 TopMetal1 TopMetal2}
    set target(chains)       9
    set target(chain_clocks) [concat [lrepeat 8 core_clk] hclk]
    set target(partitions)   {u_part0 u_part1 u_part2 u_part3}
    set target(sync_stages)  {*_sync.stage1* u_core_reset.stage1* u_port_reset.reset_shift\[0\]*}
  }
  default {
    fail "no floorplan targets for $level"
  }
}

# A compact outline (release 3.0) replaces the starting utilization by the
# die area goal of its locked limits (FLOORPLAN_LIMITS), with the settings
# that give it: the partition's core rows and the top's strip widths.
set outline_limits ""
if {[info exists ::env(FLOORPLAN_LIMITS)] && $::env(FLOORPLAN_LIMITS) ne ""} {
  set outline_limits $::env(FLOORPLAN_LIMITS)
  set target(utilization) ""
  switch $outline_limits {
    dde_partition_compact {
      set target(core_rows)   173
    }
    dde_top_compact {
      set target(strip_width) 842.24
      set target(channel)     40.0
    }
    default {
      fail "no outline targets for $outline_limits"
    }
  }
}

# ============================================================================
# Utilization
# ============================================================================

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
puts [format "Core %.2f x %.2f um, cells %.0f um2, macros %.0f um2, now %.1f%% used." \
  [microns [$core dx]] [microns [$core dy]] $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

if {$target(utilization) ne ""} {
  set property [odb::dbDoubleProperty_find $block starting_cell_area]
  if {$property eq "NULL" || $property eq ""} {
    fail "the netlist's area was not recorded at the floorplan"
  } else {
    set starting [expr {100.0 * [$property getValue] / $core_area}]
    if {abs($starting - $target(utilization)) > 0.5} {
      fail [format "starting utilization %.2f%%, target %.1f%%" $starting $target(utilization)]
    } else {
      pass [format "starting utilization %.2f%%" $starting]
    }
  }
  if {$::env(CORE_UTILIZATION) != $target(utilization)} {
    fail "CORE_UTILIZATION is $::env(CORE_UTILIZATION), target $target(utilization)"
  }
}

# Compact outline
if {$outline_limits ne ""} {
  set goal_file [file join [file dirname [file dirname [file normalize [info script]]]] \
    signoff $outline_limits.limits.toml]
  set goal_channel [open $goal_file]
  set goal_text [read $goal_channel]
  close $goal_channel
  if {![regexp {figure = "die_area_um2"\s*\nmax = ([0-9.eE+]+)} $goal_text -> area_goal]} {
    fail "no die_area_um2 goal in $goal_file"
  } else {
    set die_area [expr {[microns [$die dx]] * [microns [$die dy]]}]
    if {$die_area > $area_goal} {
      fail [format "die area %.0f um2 over the goal of %.0f um2" $die_area $area_goal]
    } else {
      pass [format "die area %.0f um2, goal %.0f um2" $die_area $area_goal]
    }
  }
  set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
  set core_rows  [expr {round([microns [$core dy]] / $row_height)}]
  if {[info exists target(core_rows)]} {
    if {$core_rows > $target(core_rows) || $::env(CORE_ROWS) > $target(core_rows)} {
      fail "core of $core_rows rows (CORE_ROWS $::env(CORE_ROWS)), target at most $target(core_rows)"
    } else {
      pass "core of $core_rows rows"
    }
  }
  if {[info exists target(strip_width)]} {
    set strips [expr {$::env(STRIP_WEST) + $::env(STRIP_EAST)}]
    if {$strips > $target(strip_width)} {
      fail [format "west and east strips %.1f um together, target at most %.1f um" $strips $target(strip_width)]
    } else {
      pass [format "west and east strips %.1f um together" $strips]
    }
    if {$::env(PARTITION_CHANNEL) > $target(channel)} {
      fail "partition channel $::env(PARTITION_CHANNEL) um, target at most $target(channel) um"
    } else {
      pass "partition channel $::env(PARTITION_CHANNEL) um"
    }
  }
}

# ============================================================================
# Macros and keep-outs
# ============================================================================

lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
if {$halo_x <= 0 || $halo_y <= 0} {
  fail "MACRO_PLACE_HALO ($::env(MACRO_PLACE_HALO)) leaves no keep-out"
}

# Rows keep the halo clear on every side of every macro.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set keep_left   [expr {[$box xMin] - round($halo_x * $dbu)}]
  set keep_right  [expr {[$box xMax] + round($halo_x * $dbu)}]
  set keep_bottom [expr {[$box yMin] - round($halo_y * $dbu)}]
  set keep_top    [expr {[$box yMax] + round($halo_y * $dbu)}]
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$r xMin] < $keep_right && $keep_left < [$r xMax] && [$r yMin] < $keep_top && $keep_bottom < [$r yMax]} {
      fail "row [$row getName] enters the keep-out of [$inst getName]"
      break
    }
  }
}

# Edge of a macro that holds its signal pins, from the pins' shapes
proc pin_edge {inst} {
  set box [$inst getBBox]
  set sums {north 0 south 0 east 0 west 0}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set centre_x [expr {([$pin xMin] + [$pin xMax]) / 2.0}]
    set centre_y [expr {([$pin yMin] + [$pin yMax]) / 2.0}]
    set distances [list \
      north [expr {[$box yMax] - $centre_y}] south [expr {$centre_y - [$box yMin]}] \
      east  [expr {[$box xMax] - $centre_x}] west  [expr {$centre_x - [$box xMin]}]]
    set nearest [lindex [lsort -real -index 1 -stride 2 $distances] 0]
    dict incr sums $nearest
  }
  return [lindex [lsort -integer -decreasing -index 1 -stride 2 $sums] 0]
}

# Scratchpad SRAMs: half 0 north and half 1 south, word 0 west and word 1
# east, flush with the core, pin edges facing the middle band.
proc check_partition_macros {macros} {
  global core
  set found 0
  set rows {}
  foreach inst $macros {
    set name [$inst getName]
    if {![regexp {sram_h([01])_w([01])} $name -> half word]} {
      fail "macro $name is not a scratchpad SRAM"
      continue
    }
    incr found
    set box [$inst getBBox]
    set orientation [$inst getOrient]
    set edge [pin_edge $inst]
    if {$half == 0} {
      set want_orientation R0
      set want_edge south
      set flush [expr {[$box yMax] == [$core yMax]}]
    } else {
      set want_orientation MX
      set want_edge north
      set flush [expr {[$box yMin] == [$core yMin]}]
    }
    if {$word == 0} {
      set flush [expr {$flush && [$box xMin] == [$core xMin]}]
    } else {
      set flush [expr {$flush && [$box xMax] == [$core xMax]}]
    }
    if {$orientation ne $want_orientation} {
      fail "$name is $orientation, target $want_orientation"
    }
    if {$edge ne $want_edge} {
      fail "$name has its pins on the $edge edge, target $want_edge (facing the middle)"
    }
    if {!$flush} {
      fail "$name at [box_text $box] is not flush with its core corner"
    }
    if {$orientation eq $want_orientation && $edge eq $want_edge && $flush} {
      pass "$name $orientation at [box_text $box], pins $edge"
    }
    dict lappend rows $half $box
  }
  if {$found != 4} {
    fail "$found scratchpad SRAMs, target 4"
  }
  dict for {half boxes} $rows {
    if {[llength $boxes] == 2} {
      lassign [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $boxes] west east
      set gap [microns [expr {[$east xMin] - [$west xMax]}]]
      if {$gap <= 0} {
        fail "no gap between the SRAMs of half $half"
      } else {
        pass [format "gap of %.2f um between the SRAMs of half %d" $gap $half]
      }
    }
  }
}

# Partitions in a 2x2 array with channels of at most 40 um, the west ones
# R0 and the east ones MY, so every pin edge faces an outer strip.
proc check_top_macros {macros} {
  global core
  set partitions {}
  set buffers {}
  foreach inst $macros {
    set master [[$inst getMaster] getName]
    if {$master eq "dde_partition"} {
      lappend partitions $inst
      continue
    }

    # The delay table stands flush with the west edge, pins to the east.
    # The transpose buffers face each other, the outer one flush with the
    # east edge, with bit 0 of both at the same height.
    set box [$inst getBBox]
    set edge [pin_edge $inst]
    if {[string match RM_IHPSG13_2P_* $master]} {
      if {[$box xMin] != [$core xMin] || $edge ne "east"} {
        fail "[$inst getName] at [box_text $box] has its pins on the $edge edge, target east and flush with the core"
      } else {
        pass "[$inst getName] [$inst getOrient] at [box_text $box], pins $edge"
      }
    } else {
      lappend buffers $inst
    }
  }
  if {[llength $buffers] != 2} {
    fail "[llength $buffers] transpose buffers, target 2"
  } else {
    lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $buffers] inner outer
    set inner_bit [[$inner findITerm {A_DOUT[0]}] getBBox]
    set outer_bit [[$outer findITerm {A_DOUT[0]}] getBBox]
    if {[pin_edge $inner] ne "east" || [pin_edge $outer] ne "west" || [[$outer getBBox] xMax] != [$core xMax]} {
      fail "transpose buffers [$inner getName] and [$outer getName] do not face each other at the east edge"
    } elseif {[$inner_bit yMin] != [$outer_bit yMin]} {
      fail "bit 0 of the transpose buffers lies at different heights"
    } else {
      pass "transpose buffers [$inner getOrient] and [$outer getOrient] face each other, bits level"
    }
  }

  if {[llength $partitions] != 4} {
    fail "[llength $partitions] partitions, target 4"
    return
  }
  set xs {}
  set ys {}
  foreach inst $partitions {
    lappend xs [[$inst getBBox] xMin]
    lappend ys [[$inst getBBox] yMin]
  }
  set west_x [lindex [lsort -integer $xs] 0]
  set south_y [lindex [lsort -integer $ys] 0]
  set boxes {}
  foreach inst $partitions {
    set box [$inst getBBox]
    set column [expr {[$box xMin] == $west_x ? "west" : "east"}]
    set row    [expr {[$box yMin] == $south_y ? "south" : "north"}]
    dict set boxes $column$row $box
    set want [expr {$column eq "west" ? "R0" : "MY"}]
    set edge [pin_edge $inst]
    if {[$inst getOrient] ne $want} {
      fail "[$inst getName] ($column) is [$inst getOrient], target $want"
    } elseif {$edge ne $column} {
      fail "[$inst getName] has its pins on the $edge edge, target $column"
    } else {
      pass "[$inst getName] $want at [box_text $box], pins $edge"
    }
  }
  if {[dict size $boxes] != 4} {
    fail "partitions are not in a 2x2 array"
    return
  }
  set channel_x [microns [expr {[[dict get $boxes eastsouth] xMin] - [[dict get $boxes westsouth] xMax]}]]
  set channel_y [microns [expr {[[dict get $boxes westnorth] yMin] - [[dict get $boxes westsouth] yMax]}]]
  foreach {name width} [list vertical $channel_x horizontal $channel_y] {
    if {$width < 0 || $width > 40.0} {
      fail [format "%s channel %.2f um, target at most 40 um" $name $width]
    } else {
      pass [format "%s channel %.2f um" $name $width]
    }
  }
}

switch $level {
  dde_partition { check_partition_macros $macros }
  dde_top       { check_top_macros $macros }
}

# ============================================================================
# Pin sides
# ============================================================================

# Edge of the die on which a port's pin lies
proc port_edge {bterm} {
  global die
  set edges {}
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box xMin] == [$die xMin]} {
      lappend edges west
    } elseif {[$box xMax] == [$die xMax]} {
      lappend edges east
    } elseif {[$box yMin] == [$die yMin]} {
      lappend edges south
    } elseif {[$box yMax] == [$die yMax]} {
      lappend edges north
    } else {
      lappend edges inside
    }
  }
  return [lsort -unique $edges]
}

# Port patterns and their edge at each level, first match counts
switch $level {
  dde_partition {
    set pin_rules {* west}
  }
  dde_top {
    set pin_rules {s_axis_* west m_axis_* east ahb_* south hclk south * any}
  }
}
set misplaced 0
set placed_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  foreach {pattern want} $pin_rules {
    if {[string match $pattern $name]} {
      break
    }
  }
  set edges [port_edge $bterm]
  if {[llength $edges] == 0} {
    fail "port $name has no pin"
    incr misplaced
  } elseif {$want ne "any" && $edges ne $want} {
    if {$misplaced < 20} {
      fail "port $name is on the [join $edges {, }] edge, target $want"
    }
    incr misplaced
  } else {
    incr placed_pins
  }
}

# Partition pins also lie between the two SRAM rows.
if {$level eq "dde_partition"} {
  set band_bottom [$core yMin]
  set band_top    [$core yMax]
  set middle      [expr {([$core yMin] + [$core yMax]) / 2}]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box yMin] > $middle} {
      set band_top [expr {min($band_top, [$box yMin])}]
    } else {
      set band_bottom [expr {max($band_bottom, [$box yMax])}]
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      if {[$bterm getSigType] ni {POWER GROUND} && ([$box yMin] < $band_bottom || [$box yMax] > $band_top)} {
        fail "port [$bterm getName] lies beside an SRAM row"
        incr misplaced
      }
    }
  }
}
if {$misplaced == 0} {
  pass "$placed_pins signal pins on their edges"
}

# ============================================================================
# Layers
# ============================================================================

set top_layer [$tech findLayer $target(top_layer)]
if {$top_layer eq "NULL"} {
  fail "layer $target(top_layer) is not in the technology"
} else {
  set top_level [$top_layer getRoutingLevel]
  if {$::env(MAX_ROUTING_LAYER) ne $target(top_layer)} {
    fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), target $target(top_layer)"
  } else {
    pass "signals routed up to $::env(MAX_ROUTING_LAYER)"
  }

  # Signal pins and wires
  set high_pins 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
          incr high_pins
        }
      }
    }
  }
  if {$high_pins > 0} {
    fail "$high_pins signal pin shapes above $target(top_layer)"
  }
  set high_wires 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    set shapes [odb::dbWireShapeItr]
    set shape  [odb::dbShape]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
        incr high_wires
      }
    }
  }
  if {$high_wires > 0} {
    fail "$high_wires signal wire shapes above $target(top_layer)"
  }
}

# Supply grid and pins. Only shapes of 10 um or longer count as grid, since
# via stacks leave short pads on every layer that they pass.
set stripe_length [expr {10 * $dbu}]
set grid_layers {}
set supply_pin_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && max([$box getDX], [$box getDY]) >= $stripe_length} {
        lappend grid_layers [[$box getTechLayer] getName]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_pin_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set grid_layers [lsort -unique $grid_layers]
set supply_pin_layers [lsort -unique $supply_pin_layers]
if {[lsort $grid_layers] ne [lsort $target(grid_layers)]} {
  fail "supply grid on {$grid_layers}, target {$target(grid_layers)}"
} else {
  pass "supply grid on {$grid_layers}"
}
if {$supply_pin_layers ne [list $target(top_supply_layer)]} {
  fail "supply pins on {$supply_pin_layers}, target $target(top_supply_layer)"
} else {
  pass "supply pins on $target(top_supply_layer)"
}

# ============================================================================
# Scan
# ============================================================================

# Nets of scan_mode, which gates the top's scan outputs, through its buffers
set scan_mode_nets {}
set scan_mode_port [$block findBTerm scan_mode]
if {$scan_mode_port ne "NULL" && [$scan_mode_port getNet] ne "NULL"} {
  set nets [list [$scan_mode_port getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    dict set scan_mode_nets $net 1
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      set signals [llength [lsearch -all [lmap mterm [$master getMTerms] {$mterm getSigType}] SIGNAL]]
      if {[$iterm isInputSignal] && [$master getType] eq "CORE" && ![$master isSequential] && $signals == 2} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
}

# Cells that pass a chain on unchanged: no state, one output, and one input
# beside those on scan_mode
proc is_repeater {inst reached} {
  global scan_mode_nets
  set master [$inst getMaster]
  if {[$master isSequential] || [$master getType] ne "CORE"} {
    return 0
  }
  set others 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      incr outputs
    } elseif {[$iterm isInputSignal] && $iterm ne $reached && ![dict exists $scan_mode_nets [$iterm getNet]]} {
      incr others
    }
  }
  return [expr {$outputs == 1 && $others == 0}]
}

# Scan data pins, partition scan inputs and scan outputs reached from a net
# through repeaters
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $pin -> bit]} {
        lappend found [list partition $inst $bit]
      } elseif {[is_repeater $inst $iterm]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# Clock of every scan flop, traced from the clock ports through buffers,
# inverters and clock gates
proc flop_clocks {clocks} {
  global block
  set domain {}
  foreach clock $clocks {
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      fail "clock port $clock is missing"
      continue
    }
    set nets [list [$port getNet]]
    set seen {}
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      if {[dict exists $seen [$net getId]]} {
        continue
      }
      dict set seen [$net getId] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {![$iterm isInputSignal] || [$master getType] ne "CORE"} {
          continue
        }
        if {[$master isSequential] && [$master findMTerm SCD] ne "NULL"} {
          if {[[$iterm getMTerm] getName] eq "CLK"} {
            dict lappend domain [$inst getId] $clock
          }
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $domain
}

proc is_first_stage {inst} {
  global target
  foreach pattern $target(sync_stages) {
    if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
      return 1
    }
  }
  return 0
}

set plain_flops 0
set scan_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master getType] ne "CORE"} {
    continue
  }
  if {[$master findMTerm SCD] ne "NULL"} {
    lappend scan_flops $inst
  } elseif {[string match *df* [$master getName]]} {
    if {$plain_flops < 20} {
      fail "flip-flop [$inst getName] ([$master getName]) is not a scan flop"
    }
    incr plain_flops
  }
}
if {$plain_flops == 0} {
  pass "[llength $scan_flops] flip-flops, every one a scan flop"
}
set domain [flop_clocks [lsort -unique $target(chain_clocks)]]

# Chains from scan_in[j] to scan_out[j], each in its own clock domain and
# through chain j of every partition in order
set chained 0
set chain_of {}
set chain_strangers {}
for {set chain 0} {$chain < $target(chains)} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL"} {
    fail "port scan_in\[$chain\] is missing"
    continue
  }
  set clock [lindex $target(chain_clocks) $chain]
  set net [$bterm getNet]
  set length 0
  set passed {}
  set ending ""
  set previous ""
  set strangers 0
  while {$length <= [llength $scan_flops]} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set ending "[llength $loads] scan loads after $length flops"
      break
    }
    lassign [lindex $loads 0] kind object bit
    if {$previous ne "" && [is_first_stage $previous]} {
      set second ""
      foreach iterm [[[$previous findITerm Q] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "D"} {
          set second [$iterm getInst]
        }
      }
      if {$kind ne "flop" || $object ne $second} {
        fail "chain $chain goes on from synchronizer stage [$previous getName] to another than its second stage"
      }
    }
    if {$kind eq "port"} {
      set ending $object
      break
    }
    if {$kind eq "partition"} {
      if {$bit != $chain} {
        fail "chain $chain enters [$object getName] at scan_in\[$bit\]"
      }
      lappend passed [$object getName]
      set next [$object findITerm "scan_out\[$bit\]"]
      if {$next eq "NULL" || [$next getNet] eq "NULL"} {
        set ending "an open scan_out\[$bit\] on [$object getName]"
        break
      }
      set net [$next getNet]
      set previous ""
      continue
    }
    incr length
    dict set chain_of [$object getId] $chain
    set clocks [expr {[dict exists $domain [$object getId]] ? [dict get $domain [$object getId]] : {}}]
    if {$clocks ne [list $clock]} {
      if {$strangers < 3} {
        fail "chain $chain ($clock) holds [$object getName], clocked by {$clocks}"
      }
      incr strangers
    }
    set net [[$object findITerm Q] getNet]
    set previous $object
    if {$net eq "NULL"} {
      set ending "an open Q on [$object getName]"
      break
    }
  }
  if {$strangers > 3} {
    fail "chain $chain ($clock) holds [expr {$strangers - 3}] more flops clocked by another clock"
  }
  dict set chain_strangers $chain $strangers
  set want_partitions [expr {$clock eq [lindex $target(chain_clocks) 0] ? $target(partitions) : {}}]
  if {$ending ne "scan_out\[$chain\]"} {
    fail "chain $chain from scan_in\[$chain\] ends at $ending"
  } elseif {$passed ne $want_partitions} {
    fail "chain $chain passes partitions {$passed}, target {$want_partitions}"
  } else {
    pass "chain $chain ($clock) holds $length scan flops[expr {[llength $passed] ? " and [llength $passed] partition chains" : ""}]"
  }
  incr chained $length
}
if {$chained != [llength $scan_flops]} {
  fail "$chained of [llength $scan_flops] scan flops are on a chain"
}

# ============================================================================
# Spare cells
# ============================================================================

proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flip-flops and latches, not clock gates
proc is_register {master} {
  return [expr {[$master isSequential] && ![$master isBlock] && [$master findMTerm Q] ne "NULL"}]
}

proc manhattan {from to} {
  lassign $from from_x from_y
  lassign $to to_x to_y
  return [expr {abs($from_x - $to_x) + abs($from_y - $to_y)}]
}

# Findings of one kind beyond the tenth are only counted.
set finding_counts {}
proc finding {kind message} {
  global finding_counts
  dict incr finding_counts $kind
  if {[dict get $finding_counts $kind] <= 10} {
    fail $message
  }
}
proc close_findings {} {
  global finding_counts
  dict for {kind count} $finding_counts {
    if {$count > 10} {
      fail "[expr {$count - 10}] more findings of $kind"
    }
  }
  set finding_counts {}
}

# Source of a net through buffers and inverters: an input port or the
# driving cell, and whether the path inverts it
proc net_source {net} {
  set inverted 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $inverted]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[$master isSequential] || [$master isBlock] || [llength $inputs] != 1} {
      return [list cell $inst $inverted]
    }
    if {[string match *inv* [$master getName]]} {
      set inverted [expr {!$inverted}]
    }
    set net [[lindex $inputs 0] getNet]
  }
  return {}
}

proc pin_source {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return {}
  }
  return [net_source [$iterm getNet]]
}

# Instance names of the synthesized netlist. Every line is either known
# syntax or an instance, so a netlist written in another style fails here
# instead of yielding too few cells.
proc netlist_instances {file} {
  if {[catch {open $file} channel]} {
    fail "cannot read the synthesized netlist $file"
    return {}
  }
  set names {}
  set header 0
  set number 0
  set unparsed 0
  while {[gets $channel line] >= 0} {
    incr number
    if {$header} {
      set header [expr {[string first ";" $line] < 0}]
      continue
    }
    if {[regexp {^\s*module\s} $line]} {
      set header [expr {[string first ";" $line] < 0}]
    } elseif {[regexp {^\s*(\S+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> type name]
              && $type ni {module input output inout wire assign}} {
      lappend names [string map {\\ ""} $name]
    } elseif {![regexp {^\s*($|//|/\*.*\*/\s*$|\.|\);|(input|output|inout|wire|assign|endmodule)\M)} $line]} {
      if {$unparsed < 3} {
        fail "unparsed line $number of $file: [string range $line 0 80]"
      }
      incr unparsed
    }
  }
  close $channel
  if {$unparsed > 3} {
    fail "[expr {$unparsed - 3}] more unparsed lines in $file"
  }
  if {[llength $names] == 0} {
    fail "no instances in the synthesized netlist $file"
  }
  return $names
}

proc check_spares {} {
  global block dbu domain chain_of chain_strangers target finding_counts

  foreach name {SPARE_GATES SPARE_CLOCKS SPARE_DUAL_UNITS SPARE_CONTROL_UNITS SPARE_FLOP SPARE_TIE_HIGH SPARE_TIE_LOW} {
    if {![info exists ::env($name)]} {
      fail "$name is not set beside SPARE_REACH"
      return
    }
  }
  set reach [expr {round($::env(SPARE_REACH) * $dbu)}]
  set clocks $::env(SPARE_CLOCKS)
  set gate_mix {}
  foreach {master count} $::env(SPARE_GATES) {
    dict incr gate_mix $master $count
  }
  set gate_mix [lsort -stride 2 $gate_mix]
  set mix_size [tcl::mathop::+ {*}[dict values $gate_mix]]

  # Spares by cluster and kind
  set clusters {}
  set flops {}
  set gates {}
  set ties {}
  foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {![regexp {^spare_([0-9]+)_(.+)$} $name -> number rest]} {
      continue
    }
    set cluster spare_$number
    set master [[$inst getMaster] getName]
    dict lappend clusters $cluster $inst
    if {[regexp {^flop_(.+)_[0-9]+$} $rest -> clock]} {
      if {$master ne $::env(SPARE_FLOP)} {
        finding swapped "spare flop $name is a $master, target $::env(SPARE_FLOP)"
      }
      lappend flops [list $inst $cluster $clock]
    } elseif {[regexp {^tie_(high|low)_[0-9]+$} $rest -> level]} {
      set want [expr {$level eq "high" ? $::env(SPARE_TIE_HIGH) : $::env(SPARE_TIE_LOW)}]
      if {$master ne $want} {
        finding swapped "spare tie $name is a $master, target $want"
      }
      lappend ties [list $inst $cluster $level]
    } elseif {[regexp {^(.+)_[0-9]+$} $rest -> cell] && [dict exists $gate_mix sg13g2_$cell]} {
      if {$master ne "sg13g2_$cell"} {
        finding swapped "spare gate $name is a $master"
      }
      lappend gates [list $inst $cluster $master]
    } else {
      finding unknown "spare $name ($master) is no flop, tie or gate of the mix"
    }
  }
  if {[dict size $clusters] == 0} {
    fail "SPARE_REACH is set but the layout holds no spare cells"
    return
  }

  # Place of a cluster: centre of its cells' bounding box
  set places {}
  dict for {cluster members} $clusters {
    set left ""
    foreach inst $members {
      set box [$inst getBBox]
      if {$left eq ""} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
      } else {
        set left   [expr {min($left, [$box xMin])}]
        set bottom [expr {min($bottom, [$box yMin])}]
        set right  [expr {max($right, [$box xMax])}]
        set top    [expr {max($top, [$box yMax])}]
      }
    }
    dict set places $cluster [list [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}]]
  }

  # ------------------------------------------------------------------------
  # Content
  # ------------------------------------------------------------------------

  set served {}
  set clock_counts {}
  foreach entry $flops {
    lassign $entry inst cluster clock
    dict lappend served $cluster $clock
    dict incr clock_counts $clock
  }
  dict for {cluster members} $clusters {
    set mix {}
    foreach entry $gates {
      if {[lindex $entry 1] eq $cluster} {
        dict incr mix [lindex $entry 2]
      }
    }
    set mix [lsort -stride 2 $mix]
    if {$mix ne $gate_mix} {
      finding content "$cluster holds the gate mix {$mix}, target {$gate_mix}"
    }
    set cluster_clocks [expr {[dict exists $served $cluster] ? [dict get $served $cluster] : {}}]
    if {[llength $cluster_clocks] == 0} {
      finding content "$cluster holds no spare flop"
    }
    foreach clock [lsort -unique $cluster_clocks] {
      set count [llength [lsearch -exact -all $cluster_clocks $clock]]
      if {$clock ni $clocks} {
        finding content "$cluster holds flops of $clock, which is not in SPARE_CLOCKS {$clocks}"
      } elseif {$count != 2} {
        finding content "$cluster holds $count flops of $clock, target 2"
      }
    }
    foreach level {high low} {
      if {[lsearch -exact -index 1 [lsearch -exact -index 2 -all -inline $ties $level] $cluster] < 0} {
        finding content "$cluster holds no tie-$level cell"
      }
    }
  }
  set clock_text [join [lmap {clock count} $clock_counts {format "%d of %s" $count $clock}] ", "]
  puts "Spare cells: [dict size $clusters] clusters, [tcl::mathop::+ {*}[lmap {cluster members} $clusters {llength $members}]] cells, flops $clock_text."
  if {![dict exists $finding_counts content] && ![dict exists $finding_counts swapped]} {
    pass "[dict size $clusters] spare clusters, each with the mix of $mix_size gates, two flops a clock and tie cells"
  }
  close_findings

  # ------------------------------------------------------------------------
  # Reach
  # ------------------------------------------------------------------------

  set netlist [expr {[info exists ::env(FUNCTION_NETLIST)] && $::env(FUNCTION_NETLIST) ne ""
    ? $::env(FUNCTION_NETLIST) : "$::env(RESULTS_DIR)/1_2_yosys.v"}]
  set names [netlist_instances $netlist]
  if {[llength $names] > 0} {
    set by_name {}
    foreach inst [$block getInsts] {
      dict set by_name [plain_name $inst] $inst
    }
    set checked 0
    set gone 0
    set far 0
    set worst -1
    set farthest ""
    foreach name $names {
      if {![dict exists $by_name $name]} {
        incr gone
        continue
      }
      set inst [dict get $by_name $name]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      incr checked
      set point [centre $inst]
      set nearest ""
      dict for {cluster place} $places {
        set distance [manhattan $point $place]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
          set nearest_cluster $cluster
        }
      }
      if {$nearest > $worst} {
        set worst $nearest
        set farthest "$name ($nearest_cluster)"
      }
      if {$nearest > $reach} {
        incr far
      }
    }
    if {$checked == 0} {
      fail "no cell of the synthesized netlist is in the layout"
    } elseif {$far > 0} {
      fail [format "%d of %d cells lie over %s um from a spare cluster, worst %.1f um at %s" \
        $far $checked $::env(SPARE_REACH) [microns $worst] $farthest]
    } else {
      pass [format "%d cells within %s um of a spare cluster, worst %.1f um at %s" \
        $checked $::env(SPARE_REACH) [microns $worst] $farthest]
    }
    if {$gone > 0} {
      puts "Spare cells: $gone cells of the synthesized netlist are no longer in the layout."
    }
  }

  # ------------------------------------------------------------------------
  # Control units
  # ------------------------------------------------------------------------

  # A spare serves a unit when it lies within reach of any of the unit's
  # cells. The units' places move between layouts (the drain is spread
  # over three strips), so no single point stands for them.
  proc near_any {point cells reach} {
    foreach cell $cells {
      if {[manhattan $point $cell] <= $reach} {
        return 1
      }
    }
    return 0
  }
  foreach {prefix clock want_flops want_gates} $::env(SPARE_CONTROL_UNITS) {
    set cells {}
    foreach inst [$block getInsts] {
      if {[string first $prefix [plain_name $inst]] == 0 && ![[$inst getMaster] isBlock]} {
        lappend cells [centre $inst]
      }
    }
    set count [llength $cells]
    if {$count == 0} {
      fail "control unit $prefix has no cells"
      continue
    }
    set have_flops 0
    set have_gates 0
    foreach entry $flops {
      if {[lindex $entry 2] eq $clock && [near_any [centre [lindex $entry 0]] $cells $reach]} {
        incr have_flops
      }
    }
    foreach entry $gates {
      if {[near_any [centre [lindex $entry 0]] $cells $reach]} {
        incr have_gates
      }
    }
    set text [format "control unit %s (%d cells) has %d spare flops of %s and %d spare gates within reach, target %d and %d" \
      $prefix $count $have_flops $clock $have_gates $want_flops $want_gates]
    if {$have_flops < $want_flops || $have_gates < $want_gates} {
      fail $text
    } else {
      pass $text
    }
  }

  # ------------------------------------------------------------------------
  # Clusters beside the dual-clock units
  # ------------------------------------------------------------------------

  if {[llength $::env(SPARE_DUAL_UNITS)] > 0} {
    set registers {}
    foreach inst [$block getInsts] {
      if {![is_register [$inst getMaster]]} {
        continue
      }
      set name [plain_name $inst]
      foreach prefix $::env(SPARE_DUAL_UNITS) {
        if {[string first $prefix $name] == 0} {
          lappend registers [centre $inst]
          break
        }
      }
    }
    if {[llength $registers] == 0} {
      fail "no registers of SPARE_DUAL_UNITS {$::env(SPARE_DUAL_UNITS)}"
    }
    set beside 0
    dict for {cluster place} $places {
      set near 0
      foreach point $registers {
        if {[manhattan $point $place] <= $reach} {
          set near 1
          break
        }
      }
      if {!$near} {
        continue
      }
      incr beside
      set held [expr {[dict exists $served $cluster] ? [dict get $served $cluster] : {}}]
      foreach clock $clocks {
        if {$clock ni $held} {
          finding dual "$cluster lies within reach of the registers of {$::env(SPARE_DUAL_UNITS)} but holds no flops of $clock"
        }
      }
    }
    if {![dict exists $finding_counts dual]} {
      pass "$beside clusters within reach of the registers of {$::env(SPARE_DUAL_UNITS)} hold flops of {$clocks}"
    }
    close_findings
  }

  # ------------------------------------------------------------------------
  # Chains and clocks
  # ------------------------------------------------------------------------

  set mixed {}
  foreach entry $flops {
    lassign $entry inst cluster clock
    set name [plain_name $inst]
    set traced [expr {[dict exists $domain [$inst getId]] ? [dict get $domain [$inst getId]] : {}}]
    if {$traced ne [list $clock]} {
      finding clock "clock pin of spare flop $name traces to {$traced}, target $clock"
    }
    if {![dict exists $chain_of [$inst getId]]} {
      finding chain "spare flop $name is on no scan chain"
      continue
    }
    set chain [dict get $chain_of [$inst getId]]
    set chain_clock [lindex $target(chain_clocks) $chain]
    if {$chain_clock ne $clock} {
      finding chain "spare flop $name is on chain $chain of $chain_clock, target a chain of $clock"
    } elseif {[dict get $chain_strangers $chain] > 0} {
      dict incr mixed $chain
    }
  }
  dict for {chain count} $mixed {
    finding chain "chain $chain holds $count spare flops and flops of another clock"
  }
  if {![dict exists $finding_counts clock] && ![dict exists $finding_counts chain]} {
    pass "[llength $flops] spare flops on chains of their own clock"
  }
  close_findings

  # Spares in use
  # A gate is in use once an input leaves its cluster's ties or its output
  # drives a pin, a flop once its data or reset leaves them. A metal-only
  # change (SPARE_USED=1) may use spares; the rest must stay as placed.
  set used {}
  foreach entry $gates {
    lassign $entry inst cluster
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal]} {
        set source [expr {$net eq "NULL" ? {} : [net_source $net]}]
        if {[lindex $source 0] ne "cell" || [string first ${cluster}_tie_ [plain_name [lindex $source 1]]] != 0} {
          dict set used [$inst getId] $inst
        }
      } elseif {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
        dict set used [$inst getId] $inst
      }
    }
  }
  foreach entry $flops {
    lassign $entry inst cluster
    foreach pin {D RESET_B} {
      lassign [pin_source $inst $pin] kind source
      if {$kind ne "cell" || [string first ${cluster}_tie_ [plain_name $source]] != 0} {
        dict set used [$inst getId] $inst
      }
    }
  }
  set use_allowed [expr {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) eq "1"}]
  if {$use_allowed} {
    pass "[dict size $used] spare cells in use: [join [lsort [lmap inst [dict values $used] {plain_name $inst}]] { }]"
  } else {
    set used {}
  }

  # Cluster list for the integration notes (SPARE_LIST names the file)
  if {[info exists ::env(SPARE_LIST)] && $::env(SPARE_LIST) ne ""} {
    set out [open $::env(SPARE_LIST) w]
    puts $out "# Generated by scripts/check_floorplan.tcl (make spare-lists) from $::env(STAGE)"
    puts $out "cluster,x_um,y_um,cells,flops (clock, chain)[expr {$use_allowed ? ",cells in use" : ""}]"
    dict for {cluster members} $clusters {
      lassign [dict get $places $cluster] x y
      set listed {}
      foreach entry $flops {
        lassign $entry inst flop_cluster clock
        if {$flop_cluster eq $cluster} {
          set chain [expr {[dict exists $chain_of [$inst getId]] ? [dict get $chain_of [$inst getId]] : "none"}]
          lappend listed "[plain_name $inst] ($clock, $chain)"
        }
      }
      set line [format "%s,%.1f,%.1f,%d,%s" $cluster [microns $x] [microns $y] [llength $members] [join $listed "; "]]
      if {$use_allowed} {
        set in_use [lsort [lmap inst $members {expr {[dict exists $used [$inst getId]] ? [plain_name $inst] : [continue]}}]]
        append line ",[join $in_use {; }]"
      }
      puts $out $line
    }
    close $out
    puts "Spare cells: cluster list written to $::env(SPARE_LIST)"
  }

  # ------------------------------------------------------------------------
  # Ties and flags
  # ------------------------------------------------------------------------

  foreach entry [concat $gates $ties] {
    set inst [lindex $entry 0]
    if {[dict exists $used [$inst getId]]} continue
    if {![$inst isDoNotTouch]} {
      finding flags "spare [plain_name $inst] is not dont_touch"
    }
  }
  foreach entry $flops {
    set inst [lindex $entry 0]
    if {[$inst isDoNotTouch]} {
      finding flags "spare flop [plain_name $inst] is dont_touch, so the scan stitch cannot thread it"
    }
  }
  dict for {cluster members} $clusters {
    foreach inst $members {
      if {![$inst isFixed]} {
        finding flags "spare [plain_name $inst] is [$inst getPlacementStatus], target FIRM"
      }
    }
  }

  # Flop pins and gate inputs on the cluster's own tie cells
  foreach entry $flops {
    lassign $entry inst cluster
    foreach {pin level} [expr {[dict exists $used [$inst getId]] ? {} : {D 0 RESET_B 1}}] {
      lassign [pin_source $inst $pin] kind source inverted
      set tied ""
      if {$kind eq "cell" && [string first ${cluster}_tie_ [plain_name $source]] == 0} {
        set tied [dict get [list $::env(SPARE_TIE_HIGH) 1 $::env(SPARE_TIE_LOW) 0] [[$source getMaster] getName]]
        set tied [expr {$tied ^ $inverted}]
      }
      if {$tied ne $level} {
        finding ties "$pin of spare flop [plain_name $inst] is not tied [expr {$level ? "high" : "low"}] in $cluster"
      }
    }
    if {[pin_source $inst SCE] ne {port scan_en 0}} {
      finding ties "SCE of spare flop [plain_name $inst] is not on scan_en"
    }
  }
  foreach entry $gates {
    lassign $entry inst cluster
    if {[dict exists $used [$inst getId]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set source [expr {[$iterm getNet] eq "NULL" ? {} : [net_source [$iterm getNet]]}]
        if {[lindex $source 0] ne "cell" || [string first ${cluster}_tie_ [plain_name [lindex $source 1]]] != 0} {
          finding ties "input [[$iterm getMTerm] getName] of spare gate [plain_name $inst] is not on a tie cell of $cluster"
        }
      } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
        finding ties "output of spare gate [plain_name $inst] drives [[$iterm getNet] getName]"
      }
    }
  }
  if {![dict exists $finding_counts flags] && ![dict exists $finding_counts ties]} {
    pass "spare gates and ties dont_touch, flops free, all fixed, tied in their clusters and SCE on scan_en"
  }
  close_findings
}

if {[info exists ::env(SPARE_REACH)] && $::env(SPARE_REACH) ne ""} {
  check_spares
}

# ============================================================================
# West strip
# ============================================================================

# The input register, E1 and the table capture registers stand west of the
# westmost partition.
proc check_west_strip {} {
  global block finding_counts
  if {![info exists ::env(TABLE_CAPTURE_PREFIXES)] || $::env(TABLE_CAPTURE_PREFIXES) eq ""} {
    fail "TABLE_CAPTURE_PREFIXES is not set beside WEST_LOGIC_PREFIXES"
    return
  }
  set prefixes [concat u_input. u_broadcast. $::env(TABLE_CAPTURE_PREFIXES)]
  set strip_east ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dde_partition"} {
      set left [[$inst getBBox] xMin]
      if {$strip_east eq "" || $left < $strip_east} {
        set strip_east $left
      }
    }
  }
  if {$strip_east eq ""} {
    fail "no dde_partition instance bounds the west strip"
    return
  }

  set counts [dict create {*}[concat {*}[lmap prefix $prefixes {list $prefix 0}]]]
  set outside 0
  set eastmost ""
  foreach inst [$block getInsts] {
    if {![is_register [$inst getMaster]]} {
      continue
    }
    set name [plain_name $inst]
    set matched ""
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} {
        set matched $prefix
        break
      }
    }
    if {$matched eq ""} {
      continue
    }
    dict incr counts $matched
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      finding west "register $name is not placed"
      continue
    }
    set right [[$inst getBBox] xMax]
    if {$eastmost eq "" || $right > [lindex $eastmost 1]} {
      set eastmost [list $name $right]
    }
    if {$right > $strip_east} {
      finding west [format "register %s reaches x %.2f um, east of the west strip (x %.2f um)" \
        $name [microns $right] [microns $strip_east]]
      incr outside
    }
  }
  dict for {prefix count} $counts {
    if {$count == 0} {
      fail "no registers of $prefix"
    }
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  if {$eastmost ne "" && $outside == 0} {
    pass [format "%d registers of {%s} in the west strip, easternmost %s at x %.2f um (strip to x %.2f um)" \
      $total $prefixes [lindex $eastmost 0] [microns [lindex $eastmost 1]] [microns $strip_east]]
  } elseif {$eastmost ne ""} {
    puts [format "West strip: %d of %d registers outside, easternmost %s at x %.2f um." \
      $outside $total [lindex $eastmost 0] [microns [lindex $eastmost 1]]]
  }
  close_findings
}

if {[info exists ::env(WEST_LOGIC_PREFIXES)] && $::env(WEST_LOGIC_PREFIXES) ne ""} {
  check_west_strip
}

# ============================================================================
# Verdict
# ============================================================================

if {$failures > 0} {
  puts "check_floorplan: $failures failures in $level $::env(STAGE)"
  exit 1
}
puts "check_floorplan: $level $::env(STAGE) passes"
