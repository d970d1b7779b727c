# ============================================================================
# rc_correlation.tcl
# Estimated against extracted net capacitance of a routed level
# ============================================================================

# Check that cannot run
proc stop {message} {
  puts "FAIL rc correlation $::env(RC_LEVEL): cannot run: $message"
  exit 2
}

foreach name {RC_LEVEL RC_LIBS RC_LAYOUT RC_SETRC RC_ESTIMATE RC_SPEF RC_WORK
              RC_MIN_LENGTH RC_TOLERANCE RC_SHARE RC_JUDGED} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL rc correlation: cannot run: $name is not set"
    exit 2
  }
}
foreach file [concat $::env(RC_LIBS) $::env(RC_LAYOUT) $::env(RC_SETRC) $::env(RC_SPEF)] {
  if {![file readable $file]} {
    stop "no file $file"
  }
}
foreach name {RC_MIN_LENGTH RC_TOLERANCE RC_SHARE} {
  if {![string is double -strict $::env($name)]} {
    stop "$name is not a number"
  }
}
if {$::env(RC_ESTIMATE) ni {placement global_routing}} {
  stop "RC_ESTIMATE is $::env(RC_ESTIMATE), not placement or global_routing"
}
if {$::env(RC_JUDGED) ni {wire net}} {
  stop "RC_JUDGED is $::env(RC_JUDGED), not wire or net"
}
file mkdir $::env(RC_WORK)

# Wire capacitance of each net in a SPEF file in pF, by its name without
# escapes. Sign-off scales a corner's capacitance by its unit line.
proc read_spef_capacitance {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel

  set names [dict create]
  set map_start [string first "\n*NAME_MAP" $text]
  if {$map_start >= 0} {
    set map_end [string first "\n*D_NET" $text $map_start]
    set map_text [string range $text $map_start $map_end]
    foreach {-> index name} [regexp -all -inline -line {^\*(\d+)\s+(\S+)\s*$} $map_text] {
      dict set names "*$index" $name
    }
  }

  if {![regexp -line {^\*C_UNIT\s+(\S+)\s+(PF|FF)\s*$} $text -> unit scale] || ![string is double -strict $unit]} {
    stop "no capacitance unit in $path"
  }
  set unit [expr {$scale eq "FF" ? $unit * 1e-3 : $unit}]

  set capacitance [dict create]
  foreach line [regexp -all -inline -line {^\*D_NET\s.*$} $text] {
    if {[llength $line] != 3 || ![string is double -strict [lindex $line 2]]} {
      stop "unparsed line '$line' in $path"
    }
    set name [lindex $line 1]
    if {[dict exists $names $name]} {
      set name [dict get $names $name]
    }
    dict set capacitance [string map {\\ ""} $name] [expr {[lindex $line 2] * $unit}]
  }
  if {[dict size $capacitance] == 0} {
    stop "no nets in $path"
  }
  return $capacitance
}

# ============================================================================
# Estimate
# ============================================================================

# The flow's own estimate, made afresh on the routed database with the
# platform's nominal wire RC, is written as SPEF and compared with the
# typical corner's extraction, on wire capacitance and on wire and input
# pins together. Neither SPEF holds pin capacitance, so it comes from the
# Liberty views.

set estimated_spef $::env(RC_WORK)/$::env(RC_LEVEL).estimated.spef
if {[catch {
  foreach library $::env(RC_LIBS) {
    read_liberty $library
  }
  read_db $::env(RC_LAYOUT)
  unset -nocomplain ::env(CORNERS)
  source $::env(RC_SETRC)
  estimate_parasitics -$::env(RC_ESTIMATE) -spef_file $estimated_spef
} message]} {
  stop $message
}
if {![file exists $estimated_spef]} {
  stop "the estimate wrote no $estimated_spef"
}

set estimated [read_spef_capacitance $estimated_spef]
set extracted [read_spef_capacitance $::env(RC_SPEF)]

# ============================================================================
# Comparison
# ============================================================================

# Net driven by a cell without inputs
# Tie nets are constant, and the placement estimate leaves them out.
proc tied {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach mterm [[[$iterm getInst] getMaster] getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
        return 0
      }
    }
    return 1
  }
  return 0
}

# Liberty capacitance of the input pins on a net
proc pin_load {net} {
  set load 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet [$net getName]]] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set port [get_lib_pins -quiet [get_property $cell ref_name]/[get_property $pin lib_pin_name]]
    if {$port eq ""} {
      stop "no Liberty view of [get_full_name $pin]"
    }
    set load [expr {$load + [get_property $port capacitance]}]
  }
  return $load
}

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set table [open $::env(RC_WORK)/$::env(RC_LEVEL).rc.tsv w]
puts $table "net\tlength_um\tpin_load_pf\testimated_pf\textracted_pf\twire_deviation\tnet_deviation"
set deviations(wire) {}
set deviations(net) {}
set missing {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set length [expr {double([$wire getLength]) / $microns}]
  if {$length <= $::env(RC_MIN_LENGTH) || [tied $net]} {
    continue
  }
  set name [string map {\\ ""} [$net getName]]
  if {![dict exists $estimated $name] || ![dict exists $extracted $name]} {
    lappend missing $name
    continue
  }
  set estimate [dict get $estimated $name]
  set extraction [dict get $extracted $name]
  if {$extraction <= 0} {
    lappend missing $name
    continue
  }
  set load [pin_load $net]
  lappend deviations(wire) [expr {($estimate - $extraction) / $extraction}]
  lappend deviations(net) [expr {($estimate - $extraction) / ($extraction + $load)}]
  puts $table [format "%s\t%.1f\t%.6f\t%.6f\t%.6f\t%+.4f\t%+.4f" $name $length $load $estimate $extraction \
    [lindex $deviations(wire) end] [lindex $deviations(net) end]]
}
close $table

if {[llength $missing] > 0} {
  stop "[llength $missing] routed nets missing from a SPEF file, first [lindex $missing 0]"
}
if {[llength $deviations(wire)] == 0} {
  stop "no routed net longer than $::env(RC_MIN_LENGTH) um"
}

# ============================================================================
# Verdicts
# ============================================================================

# Both readings get a line, and only the one named by RC_JUDGED sets the
# exit status.
set labels {wire "wire capacitance" net "net capacitance with pin load"}
set status 0
foreach reading {wire net} {
  set within 0
  foreach deviation $deviations($reading) {
    if {abs($deviation) <= $::env(RC_TOLERANCE)} {
      incr within
    }
  }
  set count [llength $deviations($reading)]
  set share [expr {double($within) / $count}]
  set sorted [lsort -real $deviations($reading)]
  set middle [expr {$count / 2}]
  if {$count % 2} {
    set median [lindex $sorted $middle]
  } else {
    set median [expr {([lindex $sorted $middle-1] + [lindex $sorted $middle]) / 2}]
  }

  set verdict [expr {$share >= $::env(RC_SHARE) ? "PASS" : "FAIL"}]
  set judged [expr {$reading eq $::env(RC_JUDGED)}]
  if {$judged && $verdict eq "FAIL"} {
    set status 1
  }
  puts [format "%s rc correlation %s %s: %.1f%% of %d nets over %g um within %g%% (limit %g%%), median error %+.1f%%, %s estimate, %s" \
    $verdict $::env(RC_LEVEL) [dict get $labels $reading] [expr {100 * $share}] $count $::env(RC_MIN_LENGTH) \
    [expr {100 * $::env(RC_TOLERANCE)}] [expr {100 * $::env(RC_SHARE)}] [expr {100 * $median}] \
    [string map {_ " "} $::env(RC_ESTIMATE)] [expr {$judged ? "judged" : "not judged"}]]
}
exit $status
