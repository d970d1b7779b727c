# ============================================================================
# check_drivers.tcl
# Standard cells whose outputs drive nothing
# ============================================================================

# Run through the flow's "run" target on the saved database named by STAGE.
# CHECK_LEVEL names the level in the verdict, CHECK_CASE an optional script
# that edits the database first (a known fault). The run exits with 1 on any
# offender or if a part of the check cannot run.

set level [expr {[info exists ::env(CHECK_LEVEL)] && $::env(CHECK_LEVEL) ne "" ? $::env(CHECK_LEVEL) : $::env(DESIGN_NAME)}]
set verdict "no cell drives nothing $level"

proc stop {message} {
  puts "FAIL $::verdict: $message"
  exit 1
}

proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

# ============================================================================
# Database
# ============================================================================

set database $::env(RESULTS_DIR)/$::env(STAGE).odb
if {![file readable $database]} {
  stop "no database $database"
}
if {[catch {read_db $database} message]} {
  stop "cannot read $database ($message)"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "no block in $database"
}
puts "Drivers of $level $::env(STAGE) from $database"

if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  puts "Applying [file tail $::env(CHECK_CASE)]"
  if {[catch {source $::env(CHECK_CASE)} message]} {
    stop "case [file tail $::env(CHECK_CASE)] did not apply ($message)"
  }
}

# ============================================================================
# Outputs
# ============================================================================

# Spare cells carry their cluster's name (spare_NN_, spare_cells.tcl) and
# keep open outputs until a metal-only change uses them. A load is an input
# pin of another instance, a partition's or macro's included, or a port.
set spare_pattern {^spare_[0-9]+_}

proc net_loads {net inst} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $inst} {
      incr loads
    }
  }
  return $loads
}

proc is_register {master} {
  return [expr {[$master isSequential] && [$master findMTerm D] ne "NULL"}]
}

set read 0
set spares 0
set spare_open 0
set offenders {}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  if {![string match CORE* $type] && ![string match ENDCAP* $type]} {
    dict lappend unknown $type [plain_name $inst]
    continue
  }

  set outputs 0
  set used 0
  set role data
  set open {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend open "$pin on no net"
      continue
    }
    switch [$net getSigType] {
      CLOCK {
        set role clock
      }
      SIGNAL - RESET - SCAN - TIEOFF {}
      default {
        dict lappend unknown "[$net getSigType] net" [$net getName]
      }
    }
    if {[net_loads $net $inst] > 0} {
      incr used
    } else {
      lappend open "$pin on [plain_name $net] with no load"
    }
  }
  if {$outputs == 0} {
    continue
  }
  incr read

  set spare [regexp $spare_pattern [plain_name $inst]]
  if {$spare} {
    incr spares
  }
  if {$used > 0} {
    continue
  }
  if {$spare} {
    incr spare_open
    continue
  }

  # A cell with no output net at all takes its role from its inputs: a
  # clock pin of the tree, or a register's clock, is no clock role.
  if {$role eq "data" && ![is_register $master]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set role clock
      }
    }
  }
  lappend offenders [list [plain_name $inst] [$master getName] $role [join $open ", "]]
}

# ============================================================================
# Conditions that stop the check
# ============================================================================

dict for {kind names} $unknown {
  puts "FAIL $verdict: [llength $names] of kind $kind not understood, first [lindex $names 0]"
}
if {[dict size $unknown] > 0} {
  exit 1
}
if {$read == 0} {
  stop "no standard cell with an output in $::env(STAGE)"
}

# A level with spare clusters must show them, or the cluster names have
# changed and every spare would count as an offender or be missed.
if {[info exists ::env(SPARE_GATES)] && $::env(SPARE_GATES) ne "" && $spares == 0} {
  stop "SPARE_GATES is set but no instance matches $spare_pattern"
}

# ============================================================================
# Verdict
# ============================================================================

set counts "$read cells with outputs read, $spare_open spare cells with open outputs passed"
if {[llength $offenders] > 0} {
  set roles {clock 0 data 0}
  foreach offender [lsort -index 0 $offenders] {
    lassign $offender name master role open
    dict incr roles $role
    puts "FAIL $verdict: $name ($master, $role) $open"
  }
  puts "check_drivers: [llength $offenders] cells drive nothing in $level $::env(STAGE)\
    ([dict get $roles clock] clock, [dict get $roles data] data), $counts"
  exit 1
}
puts "PASS $verdict: $counts"
