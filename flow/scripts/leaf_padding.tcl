# ============================================================================
# leaf_padding.tcl
# Early leaves of the tree delayed toward the level's registers
# ============================================================================

# The tree builder can leave a few leaves well ahead of the rest of a
# level. In release 2.1's top the drain's address registers at the east
# channel mouth were clocked 0.41 ns before the input register in the west
# strip, against the level's share of 0.35 ns. Each leaf buffer that drives
# only registers, whose earliest register arrives more than LEAF_PAD_WINDOW
# before the level's late arrival (the LEAF_PAD_PERCENTILE of all of its
# registers), gets LEAF_PAD_CELL ahead of its input, beside it. This is
# repeated for LEAF_PAD_ROUNDS rounds. Arrivals are late ones at the slow
# corner on placement parasitics, as the gate taps read them.
#
# On a routed design (LEAF_PAD_ROUTED = 1) the arrivals come from the
# extracted parasitics already read, with the window LEAF_PAD_ROUTED_WINDOW,
# in one round. A leaf whose latest register lies within
# LEAF_PAD_ROUTED_ROOM of the late arrival is left as it is, so that no pad
# makes the level's late end later. The new buffers are left in ::pad_new
# for legalization and the nets that change in ::pad_changed_nets for
# routing again.

set ::pad_block  [ord::get_db_block]
set ::pad_clock  [get_clocks $::env(LEAF_PAD_CLOCK)]
set ::pad_master [[ord::get_db] findMaster $::env(LEAF_PAD_CELL)]
if {$::pad_master eq "NULL"} {
  utl::error FLW 251 "No cell $::env(LEAF_PAD_CELL) to pad leaves with."
}

proc pad_arrival {pin} {
  set head "([get_name $::pad_clock] ^) r "
  with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return $late
}

# Registers of the level by the leaf net that clocks them
# (clock gates are sequential too, but have no D pin)
proc pad_is_register {master} {
  return [expr {[$master isSequential] && ![$master isBlock] && [$master findMTerm D] ne "NULL"}]
}

proc pad_leaves {} {
  set leaves {}
  foreach inst [$::pad_block getInsts] {
    set master [$inst getMaster]
    if {![pad_is_register $master]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    set arrival [pad_arrival [get_pins -quiet "[$inst getName]/CLK"]]
    if {$arrival ne ""} {
      dict lappend leaves [[$clock_pin getNet] getName] $arrival
    }
  }
  return $leaves
}

# The buffer that drives a leaf net, if every load on the net is a register
proc pad_leaf_buffer {net} {
  set driver ""
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      if {[$master isSequential] || [$master isBlock]} {
        return ""
      }
      set driver [$iterm getInst]
    } elseif {![pad_is_register $master]} {
      return ""
    }
  }
  return $driver
}

set ::pad_routed [env_var_equals LEAF_PAD_ROUTED 1]
set ::pad_new {}
set ::pad_changed_nets {}
set window [expr {$::pad_routed ? $::env(LEAF_PAD_ROUTED_WINDOW) : $::env(LEAF_PAD_WINDOW)}]
set rounds [expr {$::pad_routed ? 1 : $::env(LEAF_PAD_ROUNDS)}]
set padded 0
for {set round 1} {$round <= $rounds} {incr round} {
  if {!$::pad_routed} {
    estimate_parasitics -placement
  }
  set leaves [pad_leaves]
  set arrivals [lsort -real [concat {*}[dict values $leaves]]]
  if {[llength $arrivals] == 0} {
    utl::error FLW 252 "No registers of [get_name $::pad_clock] with an arrival."
  }
  set late [lindex $arrivals [expr {int(floor(($::env(LEAF_PAD_PERCENTILE) / 100.0) * ([llength $arrivals] - 1)))}]]
  set bound [expr {$late - $window}]
  set count 0
  dict for {net_name times} $leaves {
    if {[tcl::mathfunc::min {*}$times] >= $bound} {
      continue
    }
    if {$::pad_routed && [tcl::mathfunc::max {*}$times] > $late - $::env(LEAF_PAD_ROUTED_ROOM)} {
      continue
    }
    set net [$::pad_block findNet $net_name]
    set leaf [pad_leaf_buffer $net]
    if {$leaf eq ""} {
      continue
    }
    set input ""
    foreach iterm [$leaf getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input $iterm
      }
    }
    lassign [$leaf getLocation] x y
    set dbu [$::pad_block getDbUnitsPerMicron]
    set source_net [$input getNet]
    set pad [insert_buffer -buffer_cell $::env(LEAF_PAD_CELL) -load_pins [get_pins "[$leaf getName]/[[$input getMTerm] getName]"] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name leaf_pad -net_name leaf_pad]
    if {$::pad_routed} {
      lappend ::pad_new [sta::sta_to_db_inst $pad]
      lappend ::pad_changed_nets $source_net [$input getNet]
    }
    incr count
  }
  utl::info FLW 253 [format "Round %d: late arrival %.3f ns, %d leaves before %.3f ns padded." $round $late $count $bound]
  incr padded $count
  if {$count == 0} {
    break
  }
}
utl::info FLW 254 "$padded leaf buffers padded."
