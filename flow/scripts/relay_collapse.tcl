# ============================================================================
# relay_collapse.tcl
# Repeaters that stand side by side on a long relay taken out
# ============================================================================

# Each repair round buffers a long net again from where the last one left
# it, so the relay of the top's core reset to the partition rows came out of
# release 2.1's run 16 with 18 repeaters on 3.6 mm, of which seven stood
# within 40 um of the one before them (a buf_1, buf_2, buf_4 and buf_16 in a
# row at one place). From each pin in RELAY_SINKS the chain of buffers is
# walked back to the first gate that is not a buffer. Along it, each run of
# buffers that stand within RELAY_MERGE_DISTANCE um of the one before them
# keeps only its last buffer, which drives the rest of the relay, and the
# others are removed. Buffers kept from repair (dont_touch) end the walk.
# The nets whose pins change are left in ::relay_changed_nets for routing
# again; the repair that follows sizes and buffers the relay anew on its
# extracted wires.

set ::relay_block   [ord::get_db_block]
set ::relay_dbu     [$::relay_block getDbUnitsPerMicron]
set ::relay_changed_nets {}

proc relay_is_buffer {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    return 0
  }
  set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
  return [expr {$cell ne "" && [get_property $cell is_buffer] == 1}]
}

proc relay_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc relay_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc relay_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::relay_dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::relay_dbu}]]
}

# The buffers from the first gate that is not a buffer to the pin, in order
proc relay_chain {iterm} {
  set chain {}
  set net [$iterm getNet]
  while {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]} {
    set driver [relay_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {![relay_is_buffer $inst] || [$inst isDoNotTouch]} {
      break
    }
    set chain [linsert $chain 0 $inst]
    set input [relay_input $inst]
    if {$input eq ""} {
      break
    }
    set net [$input getNet]
  }
  return $chain
}

# Buffers to remove: all but the last of each run that stands together
set removed {}
set keepers {}
set sinks 0
foreach pattern $::env(RELAY_SINKS) {
  foreach pin [get_pins -quiet $pattern] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      utl::error FLW 261 "No pin [get_full_name $pin] in the database."
    }
    incr sinks
    set chain [relay_chain $iterm]
    set previous ""
    set distances {}
    foreach inst $chain {
      lassign [relay_location $inst] x y
      if {$previous ne ""} {
        lassign [relay_location $previous] px py
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        lappend distances [format %.0f $distance]
        if {$distance < $::env(RELAY_MERGE_DISTANCE)} {
          if {[lsearch -exact $removed $previous] < 0} {
            lappend removed $previous
          }
          if {[lsearch -exact $keepers $inst] < 0} {
            lappend keepers $inst
          }
        }
      }
      set previous $inst
    }
    puts [format "Relay to %s: %d buffers, %s um apart" [get_full_name $pin] [llength $chain] [join $distances " "]]
  }
}
if {$sinks == 0} {
  utl::error FLW 262 "No pin matches RELAY_SINKS ($::env(RELAY_SINKS))."
}

# The gate ahead of each removed run now drives the buffer that ends it, on
# a merged net whose wires are routed again
if {[llength $removed] > 0} {
  set names [lmap inst $removed {$inst getName}]
  puts "Relay buffers removed: [join $names { }]"
  set cells [get_cells $names]
  if {[llength $cells] != [llength $names]} {
    utl::error FLW 263 "Relay buffers not all found in the timer: $names"
  }
  remove_buffers {*}$cells
  foreach name $names {
    if {[$::relay_block findInst $name] ne "NULL"} {
      utl::error FLW 264 "Relay buffer $name was not removed."
    }
  }
  foreach inst $keepers {
    if {[lsearch -exact $removed $inst] < 0} {
      lappend ::relay_changed_nets [[relay_input $inst] getNet]
    }
  }
  set ::relay_changed_nets [lsort -unique $::relay_changed_nets]
}
utl::info FLW 265 "[llength $removed] relay buffers removed on the way to $sinks pins."
