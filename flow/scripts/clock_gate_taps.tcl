# ============================================================================
# clock_gate_taps.tcl
# Clock gates moved up the tree to meet their registers
# ============================================================================

# The tree builder taps each clock gate too deep in the tree for the branch
# that it builds behind the gate, so the registers behind the large gates of
# the top arrive up to 0.45 ns after the ungated ones. Each gate or leaf
# buffer whose registers are late by more than GATE_TAP_TOLERANCE is joined
# instead to the net of an earlier buffer on its own way to the root, chosen
# by arrival, which leaves the placement as it is. A net takes a new load
# only below GATE_TAP_MAX_FANOUT, the library's fanout limit. Arrivals are
# late ones at the slow corner, with the wire from the new driver counted at
# GATE_TAP_WIRE_DELAY ns a millimetre. On a routed design (GATE_TAP_ROUTED =
# 1) the arrivals come from the parasitics already read, one round is made,
# and the nets that change are left in ::tap_changed_nets for routing again.

set ::tap_clock     [get_clocks $::env(GATE_TAP_CLOCK)]
set ::tap_tolerance $::env(GATE_TAP_TOLERANCE)
set ::tap_wire      $::env(GATE_TAP_WIRE_DELAY)
set ::tap_block     [ord::get_db_block]
set ::tap_dbu       [$::tap_block getDbUnitsPerMicron]

proc tap_arrival {pin} {
  set head "([get_name $::tap_clock] ^) r "
  with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return $late
}

proc tap_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc tap_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc tap_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    utl::error FLW 131 "No single pin $name in the timer."
  }
  return $pin
}

proc tap_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc tap_is_gate {inst} {
  return [string match *gcp* [[$inst getMaster] getName]]
}

proc tap_is_leaf {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [get_property [lindex [get_lib_cells -quiet */[$master getName]] 0] is_buffer] != 1} {
    return 0
  }
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
    return 0
  }
  foreach iterm [[$output getNet] getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [[$load getMaster] isSequential] && ![tap_is_gate $load]} {
      return 1
    }
  }
  return 0
}

proc tap_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::tap_dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::tap_dbu}]]
}

# Registers behind a net, through buffers only
proc tap_registers {net} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] && ![tap_is_gate $inst]} {
      lappend registers $iterm
    } elseif {[get_property [lindex [get_lib_cells -quiet */[$master getName]] 0] is_buffer] == 1} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend registers {*}[tap_registers [$output getNet]]
        }
      }
    }
  }
  return $registers
}

proc tap_mean {pins} {
  set sum 0.0
  set count 0
  foreach iterm $pins {
    set arrival [tap_arrival [tap_pin $iterm]]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : ""}]
}

# Clock gates and the tree's leaf buffers (those that drive registers) of
# the clock
proc tap_gates {} {
  set gates {}
  foreach inst [$::tap_block getInsts] {
    if {![tap_is_gate $inst] && ![tap_is_leaf $inst]} {
      continue
    }
    set clock_pin [$inst findITerm [expr {[tap_is_gate $inst] ? "CLK" : "A"}]]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    if {[tap_arrival [tap_pin $clock_pin]] eq ""} {
      continue
    }
    lappend gates $inst
  }
  return $gates
}

# Target arrival: a low percentile of the registers' arrivals, since the
# taps can only make a branch earlier
proc tap_target {} {
  set arrivals {}
  foreach inst [$::tap_block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [tap_is_gate $inst] || [$master isBlock]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    set arrival [tap_arrival [tap_pin $clock_pin]]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    utl::error FLW 130 "No register of [get_name $::tap_clock] has an arrival."
  }
  set arrivals [lsort -real $arrivals]
  return [lindex $arrivals [expr {[llength $arrivals] * $::env(GATE_TAP_PERCENTILE) / 100}]]
}

# ============================================================================
# Rounds
# ============================================================================

set ::tap_routed [env_var_equals GATE_TAP_ROUTED 1]
set ::tap_changed_nets {}
set rounds [expr {$::tap_routed ? 1 : $::env(GATE_TAP_ROUNDS)}]
if {!$::tap_routed} {
  estimate_parasitics -placement
}
set target [tap_target]
puts [format "Clock gate taps: registers of %s aimed at %.3f ns, percentile %s of their arrivals" [get_name $::tap_clock] $target $::env(GATE_TAP_PERCENTILE)]

for {set round 1} {$round <= $rounds} {incr round} {
  set moved 0
  foreach gate [tap_gates] {
    set clock_pin [$gate findITerm [expr {[tap_is_gate $gate] ? "CLK" : "A"}]]
    set gclk [$gate findITerm [expr {[tap_is_gate $gate] ? "GCLK" : "X"}]]
    if {$gclk eq "NULL" || [$gclk getNet] eq "NULL"} {
      continue
    }
    set registers [tap_registers [$gclk getNet]]
    if {[llength $registers] == 0} {
      continue
    }
    set mean [tap_mean $registers]
    if {$mean eq ""} {
      continue
    }
    set late [expr {$mean - $target}]
    if {$late <= $::tap_tolerance} {
      continue
    }

    # Earlier nets on the way to the root, with the arrival that the gate or
    # buffer would see on each
    set now [tap_arrival [tap_pin $clock_pin]]
    set wanted [expr {$now - $late}]
    lassign [tap_location $clock_pin] gate_x gate_y
    set best ""
    set best_error ""
    set net [$clock_pin getNet]
    while {[set driver [tap_driver $net]] ne ""} {
      set input [tap_input [$driver getInst]]
      if {$input eq "" || [tap_is_gate [$driver getInst]]} {
        break
      }
      set net [$input getNet]
      set source [tap_driver $net]
      if {$source eq ""} {
        break
      }
      set arrival [tap_arrival [tap_pin $source]]
      if {$arrival eq ""} {
        break
      }
      if {[tap_loads $net] >= $::env(GATE_TAP_MAX_FANOUT)} {
        continue
      }
      lassign [tap_location $source] source_x source_y
      set distance [expr {abs($source_x - $gate_x) + abs($source_y - $gate_y)}]
      set expected [expr {$arrival + $::tap_wire * $distance / 1000.0}]
      if {$expected < $wanted - $::tap_tolerance / 2.0} {
        break
      }
      set error [expr {abs($expected - $wanted)}]
      if {$best_error eq "" || $error < $best_error} {
        set best $net
        set best_error $error
      }
    }
    if {$best eq "" || $best eq [$clock_pin getNet]} {
      continue
    }
    puts [format "Clock gate taps: round %d, %s registers %+.3f ns from the aim, from %s to %s" $round \
      [$gate getName] $late [[$clock_pin getNet] getName] [$best getName]]
    lappend ::tap_changed_nets [$clock_pin getNet] $best
    $clock_pin disconnect
    $clock_pin connect $best
    incr moved
  }
  if {$::tap_routed} {
    break
  }
  estimate_parasitics -placement
  if {$moved == 0} {
    break
  }
}

# Result by gate
foreach gate [expr {$::tap_routed ? {} : [tap_gates]}] {
  if {![tap_is_gate $gate]} {
    continue
  }
  set gclk [$gate findITerm GCLK]
  if {[$gclk getNet] eq "NULL"} {
    continue
  }
  set registers [tap_registers [$gclk getNet]]
  set mean [tap_mean $registers]
  if {$mean ne ""} {
    puts [format "Clock gate taps: %-50s %4d registers, %+.3f ns from the aim" \
      [$gate getName] [llength $registers] [expr {$mean - $target}]]
  }
}
