# ============================================================================
# corner_parasitics.tcl
# Extracted capacitance scaled to the timing corners
# ============================================================================

# IHP's extraction rules are nominal only. Sign-off times its slow corner
# with the extracted capacitance times 1.12 and its fast corner times 0.88,
# and keeps resistance nominal. RC_CORNER_SCALES holds these factors by
# corner, and the flow's routed timing takes the same.
proc corner_scale {corner} {
  set scales [dict create {*}$::env(RC_CORNER_SCALES)]
  if {![dict exists $scales $corner]} {
    error "RC_CORNER_SCALES gives no factor for corner $corner"
  }
  return [dict get $scales $corner]
}

# Copy of a SPEF file with its capacitance unit scaled
proc write_scaled_spef {source target scale} {
  set in [open $source]
  set text [read $in]
  close $in
  if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text] != 1} {
    error "$source has no capacitance unit of 1 PF"
  }
  set out [open $target w]
  puts -nonewline $out $text
  close $out
}

# Nominal SPEF read once for each corner, scaled
proc read_corner_parasitics {spef} {
  foreach corner $::env(CORNERS) {
    set scaled [file rootname $spef]_$corner.spef
    write_scaled_spef $spef $scaled [corner_scale $corner]
    read_spef -corner $corner $scaled
  }
}

# Copy of the extraction rules with every capacitance scaled
# The resistance tables (RESOVER) hold no capacitance and are copied as
# they are. A capacitance row gives the spacing, the coupling and fringe
# capacitance per micron, and the resistance.
proc write_scaled_rules {source target scale} {
  set in [open $source]
  set out [open $target w]
  set resistance_table 0
  set rows 0
  while {[gets $in line] >= 0} {
    if {[regexp {^Metal \d+ RESOVER} $line]} {
      set resistance_table 1
    } elseif {[regexp {^Metal \d+ } $line]} {
      set resistance_table 0
    }
    if {!$resistance_table
        && [regexp {^(\S+) (\S+) (\S+) (\S+)$} $line -> spacing coupling fringe resistance]
        && [string is double -strict $spacing] && [string is double -strict $coupling]
        && [string is double -strict $fringe] && [string is double -strict $resistance]} {
      set line [format "%s %g %g %s" $spacing [expr {$coupling * $scale}] \
        [expr {$fringe * $scale}] $resistance]
      incr rows
    }
    puts $out $line
  }
  close $in
  close $out
  if {$rows == 0} {
    error "$source has no capacitance rows to scale"
  }
}
