# ============================================================================
# flat_timing.tcl
# Flat timing of the engine across both levels
# ============================================================================

# Each session loads one mode and one corner, because with several corners
# loaded the clocks' latencies mix them.

# Check that cannot run
proc stop {message} {
  puts "FAIL flat timing $::env(FLAT_MODE) $::env(FLAT_CORNER): cannot run: $message"
  exit 2
}

# Number that a report prints after a label
proc report_value {command pattern} {
  with_output_to_variable text $command
  if {![regexp -line "^$pattern\\s+(-?\[0-9.\]+)\\s*$" $text -> value]} {
    stop "no '$pattern' line in the output of '[join $command]'"
  }
  return $value
}

foreach name {FLAT_MODE FLAT_CORNER FLAT_LIBS FLAT_NETLISTS FLAT_TOP FLAT_SDC
              FLAT_SPEF FLAT_BLOCK_SPEF FLAT_BLOCKS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL flat timing: cannot run: $name is not set"
    exit 2
  }
}
foreach file [concat $::env(FLAT_LIBS) $::env(FLAT_NETLISTS) $::env(FLAT_SDC) \
                $::env(FLAT_SPEF) $::env(FLAT_BLOCK_SPEF)] {
  if {![file readable $file]} {
    stop "no file $file"
  }
}

# ============================================================================
# Design and parasitics
# ============================================================================

# Only the kit's cells and the SRAMs are read from Liberty. The partition's
# own timing view is never read, so each copy links to its netlist.
if {[catch {
  foreach library $::env(FLAT_LIBS) {
    read_liberty $library
  }
  foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
  }
  link_design $::env(FLAT_TOP)
} message]} {
  stop $message
}

foreach block $::env(FLAT_BLOCKS) {
  if {[llength [get_cells -quiet $block/*]] == 0} {
    stop "$block is not linked to a netlist"
  }
}

# Parasitics of every copy
proc load_parasitics {} {
  read_spef $::env(FLAT_SPEF)
  foreach block $::env(FLAT_BLOCKS) {
    read_spef -path $block $::env(FLAT_BLOCK_SPEF)
  }
}

# Constraints as after the tree
# The parasitics are read before the constraints, whose port delays follow
# the tree's mean arrival, and again after them, because loads set later are
# timed wrongly until the parasitics are read anew.
if {[catch {
  load_parasitics
  set ::clock_tree_built 1
  read_sdc $::env(FLAT_SDC)
  set_propagated_clock [all_clocks]
  load_parasitics
} message]} {
  stop $message
}

# Unannotated nets
# A driver without a load, such as an unused SRAM output bit, needs no
# parasitics. Every other net must have them.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
  stop "no count of unannotated drivers"
}
set unannotated {}
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    stop "unparsed annotation line '$name'"
  }
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend unannotated $name
  }
}
if {[llength $unannotated] > 0} {
  stop "[llength $unannotated] loaded nets without parasitics, first [lindex $unannotated 0]"
}

# ============================================================================
# Slack
# ============================================================================

set setup_wns [report_value {report_worst_slack -max -digits 3} {worst slack max}]
set setup_tns [report_value {report_tns -max -digits 3} {tns max}]
set hold_wns  [report_value {report_worst_slack -min -digits 3} {worst slack min}]
set hold_tns  [report_value {report_tns -min -digits 3} {tns min}]

report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}
report_checks -path_delay min

set verdict [expr {$setup_wns < 0 || $hold_wns < 0 ? "FAIL" : "PASS"}]
puts [format "%s flat timing %s %s: setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" \
  $verdict $::env(FLAT_MODE) $::env(FLAT_CORNER) $setup_wns $setup_tns $hold_wns $hold_tns]
set failed [expr {$verdict eq "FAIL"}]

# ============================================================================
# Clock insertion and skew
# ============================================================================

# Late arrivals, with the late derate, at the clock pins of every register of
# FLAT_CLOCK in the engine. The cells in FLAT_NOT_REGISTERS (clock gates and
# SRAMs) are left out. The top's share of the insertion is the arrival at the
# first cell inside each partition.
if {[info exists ::env(FLAT_CLOCK)] && $::env(FLAT_CLOCK) ne ""} {
  foreach name {FLAT_INSERTION_LIMIT FLAT_SKEW_LIMIT FLAT_LEVEL_SKEW_LIMIT} {
    if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
      stop "$name is not a number"
    }
  }
  set clock $::env(FLAT_CLOCK)
  set total_limit $::env(FLAT_INSERTION_LIMIT)
  set skew_limit $::env(FLAT_SKEW_LIMIT)
  set level_limit $::env(FLAT_LEVEL_SKEW_LIMIT)

  set excluded [expr {[info exists ::env(FLAT_NOT_REGISTERS)] ? $::env(FLAT_NOT_REGISTERS) : {}}]
  set arrivals [dict create]
  set earliest [dict create]
  set latest [dict create]
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set register 1
    foreach pattern $excluded {
      if {[string match $pattern $master]} {
        set register 0
      }
    }
    if {!$register} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      stop "no arrival of $clock at [get_full_name $pin]"
    }
    set level top
    foreach block $::env(FLAT_BLOCKS) {
      if {[string match $block/* [get_full_name $pin]]} {
        set level $block
      }
    }
    dict lappend arrivals $level $arrival
    if {![dict exists $earliest $level] || $arrival < [lindex [dict get $earliest $level] 0]} {
      dict set earliest $level [list $arrival [get_full_name $pin]]
    }
    if {![dict exists $latest $level] || $arrival > [lindex [dict get $latest $level] 0]} {
      dict set latest $level [list $arrival [get_full_name $pin]]
    }
  }
  if {![dict exists $arrivals top]} {
    stop "no register of the top on $clock"
  }

  set everything {}
  set worst_level_skew 0.0
  set worst_level ""
  set entry_most 0.0
  set inside_most 0.0
  puts [format "%-10s %9s %9s %9s %9s %9s" level registers entry least most skew]
  dict for {level values} $arrivals {
    set least [tcl::mathfunc::min {*}$values]
    set most [tcl::mathfunc::max {*}$values]
    set pin_arrival -
    if {$level ne "top"} {
      set entry [get_pins -quiet -of_objects [get_nets -quiet $level/$clock] -filter "direction == input"]
      if {$entry eq ""} {
        stop "no clock net $level/$clock"
      }
      set pin_arrival [format %.3f [tcl::mathfunc::min {*}[lmap pin $entry {get_property $pin arrival_max_rise}]]]
      set entry_most [expr {max($entry_most, $pin_arrival)}]
      set inside_most [expr {max($inside_most, $most - $pin_arrival)}]
    }
    puts [format "%-10s %9d %9s %9.3f %9.3f %9.3f" $level [llength $values] $pin_arrival $least $most [expr {$most - $least}]]
    if {$most - $least > $worst_level_skew} {
      set worst_level_skew [expr {$most - $least}]
      set worst_level $level
    }
    lappend everything {*}$values
  }
  foreach block $::env(FLAT_BLOCKS) {
    if {![dict exists $arrivals $block]} {
      stop "no register of $block on $clock"
    }
  }

  puts [format "Insertion split: %.3f ns to the partition pins, %.3f ns inside a partition" $entry_most $inside_most]
  if {$worst_level ne ""} {
    puts [format "Earliest in %s: %.3f ns at %s" $worst_level {*}[dict get $earliest $worst_level]]
    puts [format "Latest in %s: %.3f ns at %s" $worst_level {*}[dict get $latest $worst_level]]
  }

  set insertion [tcl::mathfunc::max {*}$everything]
  set skew [expr {$insertion - [tcl::mathfunc::min {*}$everything]}]
  set verdict [expr {$insertion > $total_limit || $skew > $skew_limit || $worst_level_skew > $level_limit ? "FAIL" : "PASS"}]
  puts [format "%s flat clock tree %s %s: insertion %.3f ns (limit %.2f), skew %.3f ns (limit %.2f), level skew %.3f ns in %s (limit %.2f), %d registers" \
    $verdict $clock $::env(FLAT_CORNER) $insertion $total_limit $skew $skew_limit \
    $worst_level_skew $worst_level $level_limit [llength $everything]]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
}

exit $failed
