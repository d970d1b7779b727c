# ============================================================================
# top_chain_faults.tcl
# Known faults for the top's scan chain check
# ============================================================================

# Applied to the placed top before the check reads it. Each edit breaks one
# chain rule, and the check must report all three.

set block [ord::get_db_block]

proc find_flop {block pattern} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"
        && [string match $pattern [string map {\\ ""} [$inst getName]]]} {
      return $inst
    }
  }
  error "no instance matches $pattern"
}

# Buffers and the inverter pairs that repair puts on the scan paths
proc repeater {master} {
  return [expr {[string match *buf* [$master getName]] || [string match *inv* [$master getName]]}]
}

# Scan flop fed by a flop's output, through repeaters
proc scan_successor {flop} {
  set nets [list [[$flop findITerm Q] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return $inst
      }
      set master [$inst getMaster]
      if {[$master getType] eq "CORE" && ![$master isSequential] && [repeater $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  error "[$flop getName] feeds no scan flop"
}

# Scan flop whose output feeds a flop's scan data pin, through repeaters
proc scan_predecessor {flop} {
  set net [[$flop findITerm SCD] getNet]
  while {1} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      error "[$flop getName] follows no scan flop"
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master findMTerm SCD] ne "NULL"} {
      return $inst
    }
    if {[$master isSequential] || ![repeater $master]} {
      error "[$flop getName] follows no scan flop"
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
  }
}

# A core_clk flop and an hclk flop trade places between chains
set core_flop [find_flop $block u_input.*]
set bus_flop  [find_flop $block u_ahb_slave.ahb_hrdata*]
set core_data [[$core_flop findITerm SCD] getNet]
set bus_data  [[$bus_flop findITerm SCD] getNet]
[$core_flop findITerm SCD] disconnect
[$bus_flop findITerm SCD] disconnect
[$core_flop findITerm SCD] connect $bus_data
[$bus_flop findITerm SCD] connect $core_data

# Chain 3 left tied off at the third partition
[[$block findInst u_part2] findITerm "scan_in\[3\]"] disconnect

# The core reset synchronizer's first stage followed by a stranger: the
# order first, second, next, after becomes first, next, second, after. Where
# the chain leaves the top's flops before that, the flop ahead of the first
# stage takes its place behind it instead: before, first, second becomes
# first, before, second.
set first  [find_flop $block u_core_reset.stage1*]
set second [scan_successor $first]
set next   [scan_successor $second]
if {![catch {scan_successor $next} after]} {
  set into_second [[$second findITerm SCD] getNet]
  set into_next   [[$next findITerm SCD] getNet]
  set into_after  [[$after findITerm SCD] getNet]
  foreach inst [list $second $next $after] {
    [$inst findITerm SCD] disconnect
  }
  [$next findITerm SCD]   connect $into_second
  [$second findITerm SCD] connect $into_after
  [$after findITerm SCD]  connect $into_next
} else {
  set before      [scan_predecessor $first]
  set into_before [[$before findITerm SCD] getNet]
  set into_first  [[$first findITerm SCD] getNet]
  set into_second [[$second findITerm SCD] getNet]
  foreach inst [list $before $first $second] {
    [$inst findITerm SCD] disconnect
  }
  [$first findITerm SCD]  connect $into_before
  [$before findITerm SCD] connect $into_second
  [$second findITerm SCD] connect $into_first
}
