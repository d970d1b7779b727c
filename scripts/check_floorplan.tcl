# ============================================================================
# check_floorplan.tcl
# Placed design held to the floorplan and scan targets
# ============================================================================

# Run through the flow's "run" target, which passes the level's settings.
# STAGE names the saved database, CHECK_CASE an optional script that edits it
# first (a known fault). Every finding is printed, and the run exits with 1
# if there is any or if a part of the check cannot run.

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
# Verdict
# ============================================================================

if {$failures > 0} {
  puts "check_floorplan: $failures failures in $level $::env(STAGE)"
  exit 1
}
puts "check_floorplan: $level $::env(STAGE) passes"
