# ============================================================================
# top_macros.tcl
# Partition array, table and transpose SRAMs
# ============================================================================

set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [expr {double([$core xMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

proc instances_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

source [file join [file dirname [info script]] fences.tcl]

proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# ============================================================================
# Partition array
# ============================================================================

# Partitions 0 and 1 form the west column (R0), 2 and 3 the east column
# (MY), north before south. Every pin edge then faces an outer strip.
set partitions [instances_of $block $::env(PARTITION_MASTER)]
if {[llength $partitions] != 4} {
  utl::error FLW 211 "Found [llength $partitions] partitions, expected 4."
}
set master [[lindex $partitions 0] getMaster]
set partition_width  [expr {double([$master getWidth]) / $dbu}]
set partition_height [expr {double([$master getHeight]) / $dbu}]
set channel $::env(PARTITION_CHANNEL)

set west_x  [expr {$core_left + $::env(STRIP_WEST)}]
set east_x  [expr {$west_x + $partition_width + $channel}]
set south_y [expr {$core_bottom + $::env(STRIP_SOUTH)}]
set north_y [expr {$south_y + $partition_height + $channel}]
place_fixed [lindex $partitions 0] $west_x $north_y R0
place_fixed [lindex $partitions 1] $west_x $south_y R0
place_fixed [lindex $partitions 2] $east_x $north_y MY
place_fixed [lindex $partitions 3] $east_x $south_y MY

# The channels carry only the clock trunk and the grid.
create_blockage -region [list [expr {$west_x + $partition_width}] $south_y $east_x [expr {$north_y + $partition_height}]]
create_blockage -region [list $west_x [expr {$south_y + $partition_height}] [expr {$east_x + $partition_width}] $north_y]

# Signals between the west and east strips take the south strip, where
# their repeaters can stand, so the horizontal channel is closed to routing
# on every signal layer. Routed straight through it, such nets ran 3.9 mm
# without a buffer and missed setup by 0.4 ns.
set tech [[ord::get_db] getTech]
set lowest  [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set highest [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $lowest && [$layer getRoutingLevel] <= $highest} {
    odb::dbObstruction_create $block $layer \
      [expr {round($west_x * $dbu)}] [expr {round(($south_y + $partition_height) * $dbu)}] \
      [expr {round(($east_x + $partition_width) * $dbu)}] [expr {round($north_y * $dbu)}]
  }
}

# ============================================================================
# SRAMs
# ============================================================================

# The delay table stands flush with the west edge, turned so that its pins
# face east to the delay generator, centered on the array.
set array_middle [expr {$south_y + $partition_height + $channel / 2.0}]
set table [instances_of $block $::env(TABLE_MASTER)]
if {[llength $table] != 1} {
  utl::error FLW 212 "Found [llength $table] delay tables, expected 1."
}
set table_master [[lindex $table 0] getMaster]
set table_length [expr {double([$table_master getWidth]) / $dbu}]
place_fixed [lindex $table 0] $core_left [expr {$array_middle - $table_length / 2.0}] R90

# The two transpose buffers stand side by side at the east edge, facing each
# other across TRANSPOSE_CHANNEL and mirrored, so that bit i of both lands at
# the same height for its multiplexer and capture register.
set buffers [instances_of $block $::env(TRANSPOSE_MASTER)]
if {[llength $buffers] != 2} {
  utl::error FLW 213 "Found [llength $buffers] transpose buffers, expected 2."
}
set buffer_master [[lindex $buffers 0] getMaster]
set buffer_length [expr {double([$buffer_master getWidth]) / $dbu}]
set buffer_depth  [expr {double([$buffer_master getHeight]) / $dbu}]
set outer_x  [expr {$core_right - $buffer_depth}]
set inner_x  [expr {$outer_x - $::env(TRANSPOSE_CHANNEL) - $buffer_depth}]
set buffer_y [expr {$array_middle - $buffer_length / 2.0}]
place_fixed [lindex $buffers 0] $inner_x $buffer_y R90
place_fixed [lindex $buffers 1] $outer_x $buffer_y $::env(TRANSPOSE_OUTER_ORIENT)

# ============================================================================
# Partition stages
# ============================================================================

# The last broadcast stage and the read copy of each partition sit in the
# outer strip beside its pin edge, between the strip's SRAM and the
# partition, over the partition's height less STAGE_DRAIN_GAP at the
# horizontal channel. The gap between the two regions of a strip holds the
# drain's result registers, which both partitions of the strip reach there.
set table_box  [[lindex $table 0] getBBox]
set buffer_box [[lindex $buffers 0] getBBox]
set west_band  [list [expr {double([$table_box xMax]) / $dbu + $halo_x}] [expr {$west_x - $halo_x}]]
set east_band  [list [expr {$east_x + $partition_width + $halo_x}] [expr {double([$buffer_box xMin]) / $dbu - $halo_x}]]
foreach index {0 1 2 3} {
  set partition [lindex $partitions $index]
  set members {}
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    foreach prefix $::env(PARTITION_STAGES) {
      if {[string first [format $prefix $index] $name] == 0} {
        lappend members $inst
        break
      }
    }
  }
  if {[llength $members] == 0} {
    utl::error FLW 214 "No stage of partition $index matches $::env(PARTITION_STAGES)."
  }
  set box [$partition getBBox]
  lassign [expr {$index < 2 ? $west_band : $east_band}] left right
  set bottom [expr {double([$box yMin]) / $dbu}]
  set top    [expr {double([$box yMax]) / $dbu}]
  if {$bottom > $south_y} {
    set bottom [expr {$bottom + $::env(STAGE_DRAIN_GAP)}]
  } else {
    set top [expr {$top - $::env(STAGE_DRAIN_GAP)}]
  }
  create_fence $block stages_$index [list $left $bottom $right $top] $members
}

# ============================================================================
# Reset synchronizer and read relays
# ============================================================================

proc instances_under {block prefix} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string first $prefix [string map {\\ ""} [$inst getName]]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] == 0} {
    utl::error FLW 215 "No instance matches $prefix."
  }
  return $found
}

# Standard cells loaded by the outputs of a group
proc output_loads {group} {
  set found {}
  foreach inst $group {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isOutputSignal]} {
        continue
      }
      foreach load [$net getITerms] {
        set load_inst [$load getInst]
        if {[$load isInputSignal] && ![[$load_inst getMaster] isBlock] && $load_inst ni $group} {
          lappend found $load_inst
        }
      }
    }
  }
  return [lsort -unique $found]
}

# The core reset synchronizer drives every partition, so it sits in the south
# strip below the vertical channel, about equally far from all pin edges.
# Its scan-mode bypass multiplexer has a generated name, and goes with it by
# its connection to the second stage. Placed freely, the multiplexer stood
# 1 mm to the west, and the reset tree ran that far and back.
set reset_sync [instances_under $block $::env(RESET_SYNC_PREFIX)]
create_fence $block reset_sync \
  [list [expr {$west_x + $partition_width}] $core_bottom $east_x [expr {$south_y - $halo_y}]] \
  [concat $reset_sync [output_loads $reset_sync]]

# The west relay stands in the gap between the west stage regions, beside the
# read copies of partitions 0 and 1. The east relay stands in the south strip
# beside the reset synchronizer, midway between the sequencer and the read
# copies of partitions 2 and 3.
lassign $::env(READ_RELAY_PREFIXES) west_relay east_relay
set relay_width $::env(READ_RELAY_WIDTH)
create_fence $block read_relay_west \
  [list [expr {$west_x - $halo_x - $relay_width}] [expr {$south_y + $partition_height - $::env(STAGE_DRAIN_GAP)}] \
    [expr {$west_x - $halo_x}] [expr {$north_y + $::env(STAGE_DRAIN_GAP)}]] \
  [instances_under $block $west_relay]
create_fence $block read_relay_east \
  [list $east_x $core_bottom [expr {$east_x + $relay_width}] [expr {$south_y - $halo_y}]] \
  [instances_under $block $east_relay]
