# ============================================================================
# report_clock_tree.tcl
# Clock insertion, skew and port register arrivals
# ============================================================================

# Arrivals are read at the slow corner with the late derate, from the saved
# stage with the functional constraints read again as after the tree.
# Macros are listed apart, a hardened block with the insertion that its
# timing view gives, so that the top's total can be read against its budget.
source $::env(SCRIPTS_DIR)/load.tcl
source [file dirname [info script]]/corner_parasitics.tcl
load_design $::env(STAGE).odb $::env(STAGE).sdc
unset -nocomplain ::env(FLOW_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
if {[file exists $::env(RESULTS_DIR)/$::env(STAGE).spef]} {
  read_corner_parasitics $::env(RESULTS_DIR)/$::env(STAGE).spef
} elseif {[string match 5_* $::env(STAGE)]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set corner slow
set report $::env(REPORTS_DIR)/$::env(STAGE)_clock_tree.rpt
set out [open $report w]

# Early and late arrival of the rising clock at a pin
proc clock_arrival {clock pin} {
  global corner
  set head "([get_name $clock] ^) r "
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no arrival of [get_name $clock] at [get_full_name $pin]"
  }
  return [list $early $late]
}

# Least, most and mean of a list
proc list_stats {values} {
  set least [lindex $values 0]
  set most $least
  set sum 0.0
  foreach value $values {
    set least [expr {min($least, $value)}]
    set most [expr {max($most, $value)}]
    set sum [expr {$sum + $value}]
  }
  return [list $least $most [expr {$sum / [llength $values]}]]
}

# Internal insertion of a hardened block, the rising max_clock_tree_path
# table of its Liberty view at this corner read at the clock's slew. A
# macro without such a view of its own adds nothing.
proc block_insertion {master slew} {
  global corner
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    if {[file rootname [file tail $library]] ne "${master}_$corner"} {
      continue
    }
    set channel [open $library]
    set text [read $channel]
    close $channel
    if {![regexp {max_clock_tree_path;\s*cell_rise\(([A-Za-z0-9_]+)\)\s*\{\s*values\("([^"]*)"} $text -> template values]
        || ![regexp "lu_table_template\\($template\\)\[^\}\]*index_1\\(\"(\[^\"\]*)\"" $text -> index]} {
      error "no clock tree insertion in $library"
    }
    set index [split $index ,]
    set values [split $values ,]
    for {set point 1} {$point < [llength $index] - 1 && [lindex $index $point] < $slew} {incr point} {}
    set x0 [lindex $index [expr {$point - 1}]]
    set x1 [lindex $index $point]
    set y0 [lindex $values [expr {$point - 1}]]
    set y1 [lindex $values $point]
    return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
  }
  return 0.0
}

# Registers on port paths, clock, scan and reset ports left out
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_cells {}
foreach port [get_ports * -filter "direction == input"] {
  set name [get_full_name $port]
  if {[string match scan_* $name] || [string match *rst* $name] || [string match *reset* $name] || $name in $clock_ports} {
    continue
  }
  foreach cell [get_fanout -from $port -endpoints_only -only_cells] {
    dict set port_cells [get_full_name $cell] 1
  }
}
foreach port [get_ports * -filter "direction == output"] {
  if {[string match scan_* [get_full_name $port]]} {
    continue
  }
  foreach cell [get_fanin -to $port -startpoints_only -only_cells] {
    dict set port_cells [get_full_name $cell] 1
  }
}

foreach clock [all_clocks] {
  set registers {}
  set blocks {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    set cell [$pin instance]
    lassign [clock_arrival $clock $pin] early late
    set name [get_full_name $cell]
    set master [[[ord::get_db_block] findInst $name] getMaster]
    if {[$master isBlock]} {
      lappend blocks [list [get_full_name $pin] $late [block_insertion [$master getName] [get_property $pin slew_max]]]
    } else {
      lappend registers [list $name $early $late]
    }
  }
  if {[llength $registers] == 0} {
    continue
  }

  set lates [lmap entry $registers {lindex $entry 2}]
  set middles [lmap entry $registers {expr {([lindex $entry 1] + [lindex $entry 2]) / 2}}]
  set mean [lindex [list_stats $middles] 2]
  lassign [list_stats $lates] least most
  puts $out [format "Clock %s at the %s corner, late arrivals (ns)" [get_name $clock] $corner]
  puts $out [format "  %-34s %8d" registers [llength $registers]]
  puts $out [format "  %-34s %8.3f" "insertion, least" $least]
  puts $out [format "  %-34s %8.3f" "insertion, most" $most]
  puts $out [format "  %-34s %8.3f" "skew over the registers" [expr {$most - $least}]]
  puts $out [format "  %-34s %8.3f" "mean arrival, early and late" $mean]

  # Port registers against the mean
  set worst 0.0
  set worst_name ""
  set port_registers 0
  foreach entry $registers {
    lassign $entry name early late
    if {![dict exists $port_cells $name]} {
      continue
    }
    incr port_registers
    set offset [expr {($early + $late) / 2 - $mean}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
      set worst_name $name
    }
  }
  puts $out [format "  %-34s %8d" "registers on port paths" $port_registers]
  puts $out [format "  %-34s %8.3f  %s" "largest offset from the mean" $worst $worst_name]

  foreach entry [lsort -index 0 $blocks] {
    lassign $entry name late inside
    puts $out [format "  %-34s %8.3f + %.3f = %.3f" $name $late $inside [expr {$late + $inside}]]
  }
  puts $out ""
}
close $out
puts [exec cat $report]
