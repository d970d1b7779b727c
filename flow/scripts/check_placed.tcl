# ============================================================================
# check_placed.tcl
# Constraints, macros and supplies of a placed stage
# ============================================================================

# Run through the flow's "run" target with STAGE naming the saved database
# and CHECK_CASE an optional script that edits it first (a known fault).
# Every finding is printed, and the run exits with 1 if there is any.

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  puts "Applying [file tail $::env(CHECK_CASE)]"
  source $::env(CHECK_CASE)
}

# ============================================================================
# Constraints that match nothing
# ============================================================================

# The object queries are wrapped while the flow's constraints are read, so
# that a query which finds nothing (and is not -quiet) is counted.
set empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query plain_$query
  proc $query {args} [string map [list QUERY $query] {
    global empty_queries
    set found [uplevel 1 [list plain_QUERY {*}$args]]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend empty_queries "QUERY $args"
    }
    return $found
  }]
}
read_sdc $::env(FLOW_SDC_FILE)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename plain_$query $query
}
foreach query $empty_queries {
  fail "constraint matches nothing: $query"
}
source $::env(PLATFORM_DIR)/setRC.tcl

# ============================================================================
# Unconstrained endpoints
# ============================================================================

# check_setup writes nothing when every endpoint is timed and clocked. The
# timing is brought up to date first, so that warnings of that update stay
# out of its report.
report_worst_slack -max > $::env(REPORTS_DIR)/$::env(STAGE)_worst_slack.rpt
set setup_report $::env(REPORTS_DIR)/$::env(STAGE)_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock > $setup_report
if {[file size $setup_report] > 0} {
  set report [open $setup_report]
  fail "unconstrained or unclocked endpoints:\n[read $report]"
  close $report
}

# ============================================================================
# Macro placement
# ============================================================================

set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set name [$inst getName]
  set box  [$inst getBBox]
  lappend macros $inst
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    fail "macro $name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$a xMin] < [$r xMax] && [$r xMin] < [$a xMax] && [$a yMin] < [$r yMax] && [$r yMin] < [$a yMax]} {
      fail "row [$row getName] runs under macro [[lindex $macros $i] getName]"
    }
  }
}
if {[llength $macros] == 0} {
  fail "no macro found"
}

# ============================================================================
# Supply connections
# ============================================================================

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$open_supplies < 20} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr open_supplies
    }
  }
}
if {$open_supplies > 20} {
  fail "[expr {$open_supplies - 20}] more supply pins are open"
}
# Cells are not yet on their rows before detailed placement, so only the
# grid's own shapes and the macros are checked.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
      fail "supply net [$net getName] is not connected: $message"
    }
  }
}

# ============================================================================
# Verdict
# ============================================================================

if {$failures > 0} {
  puts "check_placed: $failures failures in $::env(STAGE)"
  exit 1
}
puts "check_placed: $::env(STAGE) passes"
