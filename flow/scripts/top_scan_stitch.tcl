# ============================================================================
# top_scan_stitch.tcl
# Top scan chains through own registers and partitions
# ============================================================================

# Chain j < SCAN_CHAINS runs from scan_in[j] through a share of the top's
# registers on the first of SCAN_CHAIN_CLOCKS and then chain j of each block
# in SCAN_PARTITIONS, in that order. Chain SCAN_CHAINS holds the registers of
# the second clock. Every scan output is gated by scan_mode, so it stays low
# in the functional mode.
#
# The registers of a chain follow a serpentine through columns of
# SCAN_COLUMN um, west to east. A synchronizer's first stage (names in
# SYNC_FIRST_STAGES) is always followed by its own second stage, so its
# output reaches no other register and no chain ends on it.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[$db getTech] getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
lassign $::env(SCAN_CHAIN_CLOCKS) core_clock bus_clock

# ============================================================================
# Netlist helpers
# ============================================================================

proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 141 "Scan port $name is missing or open."
  }
  return [$bterm getNet]
}

# Output net of a flop or block pin, made if the netlist leaves it open
proc output_net {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[plain_name [$iterm getInst]]_[[$iterm getMTerm] getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Removes a net left without loads and every driver that fed only it
proc remove_dangling {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "" || [[$driver getMaster] getType] ne "CORE"} {
      return
    }
    set upstream "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set upstream [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# Clock pins reached from a clock port through buffers, inverters and gates
proc clocked_flops {block port} {
  set found {}
  set nets [list [port_net $block $port]]
  set seen {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master getType] ne "CORE"} {
        continue
      }
      if {[$master findMTerm SCD] ne "NULL"} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend found $inst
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
  return $found
}

proc is_first_stage {inst} {
  foreach pattern $::env(SYNC_FIRST_STAGES) {
    if {[string match $pattern [plain_name $inst]]} {
      return 1
    }
  }
  return 0
}

# The flop whose data input is the first stage's output
proc second_stage {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "D"} {
        return [$iterm getInst]
      }
    }
  }
  utl::error FLW 142 "Synchronizer stage [plain_name $inst] drives no second stage."
}

# ============================================================================
# Register order
# ============================================================================

proc serpentine {flops column} {
  set entries {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set index [expr {$x / $column}]
    lappend entries [list $inst $index [expr {$index % 2 ? -$y : $y}]]
  }
  return [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $entries]] {lindex $entry 0}]
}

# Moves each second stage right behind its first stage
proc pair_stages {order} {
  set seconds {}
  foreach inst $order {
    if {[is_first_stage $inst]} {
      dict set seconds [[second_stage $inst] getId] 1
    }
  }
  set paired {}
  foreach inst $order {
    if {[dict exists $seconds [$inst getId]]} {
      continue
    }
    lappend paired $inst
    if {[is_first_stage $inst]} {
      lappend paired [second_stage $inst]
    }
  }
  return $paired
}

set column [expr {round($::env(SCAN_COLUMN) * $dbu)}]
set core_flops [pair_stages [serpentine [clocked_flops $block $core_clock] $column]]
set bus_flops  [pair_stages [serpentine [clocked_flops $block $bus_clock] $column]]

set scan_flop_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    incr scan_flop_count
  }
}
set clocked [expr {[llength $core_flops] + [llength $bus_flops]}]
if {$clocked != $scan_flop_count} {
  utl::error FLW 143 "$clocked of $scan_flop_count scan flops are clocked by $core_clock or $bus_clock."
}

# ============================================================================
# Stitching
# ============================================================================

set partitions {}
foreach name $::env(SCAN_PARTITIONS) {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 144 "Partition $name is missing."
  }
  lappend partitions $inst
}
set scan_mode [port_net $block scan_mode]
set gate_master [$db findMaster $::env(SCAN_OUT_GATE)]

# Chains of the core clock take equal shares of its registers, in order,
# and never split a synchronizer pair.
set shares {}
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set end [expr {($chain + 1) * [llength $core_flops] / $chains}]
  if {$end > 0 && $end < [llength $core_flops] && [is_first_stage [lindex $core_flops [expr {$end - 1}]]]} {
    incr end
  }
  lappend shares [lrange $core_flops $start [expr {$end - 1}]]
  set start $end
}
lappend shares $bus_flops

for {set chain 0} {$chain <= $chains} {incr chain} {
  set previous [port_net $block "scan_in\[$chain\]"]

  # Own registers
  foreach inst [lindex $shares $chain] {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [output_net $block [$inst findITerm Q]]
  }

  # Partitions of the core chains
  # Each partition's scan input is gated by scan_mode too. It is tied low in
  # the RTL, so in the functional mode the block's pins keep that value.
  if {$chain < $chains} {
    foreach inst $partitions {
      set scan_data [$inst findITerm "scan_in\[$chain\]"]
      set tie_net [$scan_data getNet]
      $scan_data disconnect
      if {$tie_net ne "NULL"} {
        remove_dangling $tie_net
      }
      set part_name [plain_name $inst]
      set in_gate [odb::dbInst_create $block $gate_master "scan_in_gate_${part_name}_$chain"]
      set in_gated [odb::dbNet_create $block "scan_in_gated_${part_name}_$chain"]
      [$in_gate findITerm A] connect $previous
      [$in_gate findITerm B] connect $scan_mode
      [$in_gate findITerm X] connect $in_gated
      $scan_data connect $in_gated
      set previous [output_net $block [$inst findITerm "scan_out\[$chain\]"]]
    }
  }

  # Output gated by scan_mode, in place of the constant that drove it
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$scan_out getNet]
  $scan_out disconnect
  if {$old_net ne "NULL"} {
    remove_dangling $old_net
  }
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_mode
  [$gate findITerm X] connect $gated
  $scan_out connect $gated
  utl::info FLW 145 "Chain $chain holds [llength [lindex $shares $chain]] registers of the top\
    and [expr {$chain < $chains ? [llength $partitions] : 0}] partition chains."
}
