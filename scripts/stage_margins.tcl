# ============================================================================
# stage_margins.tcl
# Pre-route setup slack against extracted slack by endpoint
# ============================================================================

# The endpoint list comes from a first session on the final database
# (MARGIN_STAGE extracted), and each pre-route stage is then compared on it.

# Check that cannot run
proc stop {message} {
  puts "FAIL stage margins $::env(MARGIN_LEVEL) $::env(MARGIN_STAGE): cannot run: $message"
  exit 2
}

foreach name {MARGIN_LEVEL MARGIN_STAGE MARGIN_LIBS MARGIN_LAYOUT MARGIN_SDC MARGIN_LIST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL stage margins: cannot run: $name is not set"
    exit 2
  }
}
set extracted [expr {$::env(MARGIN_STAGE) eq "extracted"}]
set required [expr {$extracted ? {MARGIN_SPEF MARGIN_WINDOW} : {MARGIN_SETRC MARGIN_VALUE}}]
foreach name $required {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set inputs [concat $::env(MARGIN_LIBS) $::env(MARGIN_LAYOUT) $::env(MARGIN_SDC)]
if {$extracted} {
  lappend inputs $::env(MARGIN_SPEF)
} else {
  lappend inputs $::env(MARGIN_SETRC) $::env(MARGIN_LIST)
}
foreach file $inputs {
  if {![file readable $file]} {
    stop "no file $file"
  }
}

# ============================================================================
# Design, constraints and parasitics
# ============================================================================

# The functional constraints are read as sign-off reads them, with scan held
# off. Stages from the clock tree on have propagated clocks. The slow
# corner's wire RC of the platform applies, as in the flow's repair.
proc load_parasitics {} {
  if {$::extracted} {
    read_spef $::env(MARGIN_SPEF)
  } elseif {[string match 5_* $::env(MARGIN_STAGE)]} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

# Parasitics are loaded before the constraints, whose port delays follow the
# tree's mean arrival, and again after them, because loads set later are
# timed wrongly until the parasitics are read anew.
if {[catch {
  define_corners slow
  foreach library $::env(MARGIN_LIBS) {
    read_liberty $library
  }
  read_db $::env(MARGIN_LAYOUT)
  if {!$extracted} {
    set ::env(CORNERS) slow
    source $::env(MARGIN_SETRC)
  }
  load_parasitics
  unset -nocomplain ::env(FLOW_SCAN_FREE)
  set built [expr {$extracted || ![string match 3_* $::env(MARGIN_STAGE)]}]
  if {$built} {
    set ::clock_tree_built 1
  }
  read_sdc $::env(MARGIN_SDC)
  if {$built} {
    set_propagated_clock [all_clocks]
  }
  load_parasitics
} message]} {
  stop $message
}

# ============================================================================
# Endpoints near failing at extraction
# ============================================================================

if {$extracted} {
  set window $::env(MARGIN_WINDOW)
  if {![string is double -strict $window]} {
    stop "window '$window' is not a number"
  }
  with_output_to_variable text [list report_checks -path_delay max -format end \
    -group_path_count 1000000 -endpoint_path_count 1 -slack_max $window -digits 4]
  set slacks [dict create]
  set rows 0
  foreach line [split $text \n] {
    if {![regexp {^(\S+) \((\S+)\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} \
            $line -> endpoint cell required arrival slack]} {
      continue
    }
    incr rows
    if {![dict exists $slacks $endpoint] || $slack < [dict get $slacks $endpoint]} {
      dict set slacks $endpoint $slack
    }
  }
  set listed [regexp -all -line {\((MET|VIOLATED)\)$} $text]
  if {$listed != $rows} {
    stop "[expr {$listed - $rows}] unparsed endpoint lines"
  }

  set channel [open $::env(MARGIN_LIST) w]
  dict for {endpoint slack} $slacks {
    puts $channel "$endpoint $slack"
  }
  close $channel
  set worst [expr {[dict size $slacks] ? [tcl::mathfunc::min {*}[dict values $slacks]] : "none"}]
  puts "Stage margins $::env(MARGIN_LEVEL) extracted: [dict size $slacks] endpoints within $window ns of failing, worst slack $worst ns"
  exit 0
}

# ============================================================================
# Stage slack less its margin
# ============================================================================

set margin $::env(MARGIN_VALUE)
if {![string is double -strict $margin]} {
  stop "margin '$margin' is not a number"
}
set channel [open $::env(MARGIN_LIST)]
set lines [split [string trim [read $channel]] \n]
close $channel

set compared 0
set optimistic {}
set worst_excess ""
set worst_endpoint ""
puts [format "%-70s %9s %9s %9s" endpoint extracted stage excess]
foreach line $lines {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
    stop "unparsed line '$line' in $::env(MARGIN_LIST)"
  }
  lassign $line endpoint slack
  set pin [get_pins -quiet $endpoint]
  if {$pin eq ""} {
    set pin [get_ports -quiet $endpoint]
  }
  if {$pin eq ""} {
    stop "no endpoint $endpoint at this stage"
  }
  set stage_slack [get_property $pin slack_max]
  if {![string is double -strict $stage_slack]} {
    stop "no setup slack at $endpoint"
  }
  incr compared
  set excess [expr {$stage_slack - $margin - $slack}]
  if {$excess > 0} {
    lappend optimistic $endpoint
    puts [format "%-70s %9.3f %9.3f %9.3f" $endpoint $slack $stage_slack $excess]
  }
  if {$worst_excess eq "" || $excess > $worst_excess} {
    set worst_excess $excess
    set worst_endpoint $endpoint
  }
}

set verdict [expr {[llength $optimistic] ? "FAIL" : "PASS"}]
if {$compared == 0} {
  puts "$verdict stage margins $::env(MARGIN_LEVEL) $::env(MARGIN_STAGE): no endpoint within the window at extraction"
} else {
  puts [format "%s stage margins %s %s: %d of %d endpoints show more slack after the %.2f ns margin than extracted, largest excess %+.3f ns at %s" \
    $verdict $::env(MARGIN_LEVEL) $::env(MARGIN_STAGE) [llength $optimistic] $compared $margin \
    $worst_excess $worst_endpoint]
}
exit [expr {$verdict eq "FAIL"}]
