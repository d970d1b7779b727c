# ============================================================================
# spare_faults.tcl
# Known faults for the spare cell check
# ============================================================================

# Applied to a level with spare clusters before the check reads it. Each
# fault is planted in a cluster of its own, so that none hides another.

set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]
set reach [expr {round($::env(SPARE_REACH) * $dbu)}]

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set members {}
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(spare_[0-9]+)_} [plain_name $inst] -> cluster]} {
    dict lappend members $cluster $inst
  } elseif {![$master isBlock] && ![$master isFiller] && [string match CORE* [$master getType]]} {
    lappend logic [centre $inst]
  }
}

set places {}
dict for {cluster insts} $members {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [centre $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  dict set places $cluster [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# ============================================================================
# Cluster moved away
# ============================================================================

# The cluster that is alone in reach of some cell moves onto the cluster
# farthest from it.
set alone ""
foreach point $logic {
  lassign $point x y
  set near {}
  dict for {cluster place} $places {
    lassign $place cluster_x cluster_y
    if {abs($x - $cluster_x) + abs($y - $cluster_y) <= $reach} {
      lappend near $cluster
    }
  }
  if {[llength $near] == 1} {
    set alone [lindex $near 0]
    break
  }
}
if {$alone eq ""} {
  error "every cell has two spare clusters in reach, so none can be moved out"
}
lassign [dict get $places $alone] from_x from_y
set farthest ""
set longest -1
dict for {cluster place} $places {
  lassign $place x y
  set distance [expr {abs($x - $from_x) + abs($y - $from_y)}]
  if {$distance > $longest} {
    set longest $distance
    set farthest $place
  }
}
lassign $farthest to_x to_y
foreach inst [dict get $members $alone] {
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $to_x - $from_x}] [expr {$y + $to_y - $from_y}]
  $inst setPlacementStatus FIRM
}
puts "Moved $alone onto the farthest cluster"

set others [lsearch -all -inline -exact -not [lsort [dict keys $members]] $alone]
proc member {cluster pattern} {
  foreach inst [dict get $::members $cluster] {
    if {[string match ${cluster}_$pattern [plain_name $inst]]} {
      return $inst
    }
  }
  error "no $pattern in $cluster"
}

# ============================================================================
# Gate removed
# ============================================================================

set gate [member [lindex $others 0] nand2_*]
puts "Removed [plain_name $gate]"
$gate setDoNotTouch 0
odb::dbInst_destroy $gate

# ============================================================================
# Flop taken off its chain
# ============================================================================

# The chain runs on from the flop's scan input to what its output fed.
set flop [member [lindex $others 1] flop_*]
set scan_in [[$flop findITerm SCD] getNet]
set scan_out [[$flop findITerm Q] getNet]
foreach iterm [$scan_out getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $scan_in
  }
}
foreach bterm [$scan_out getBTerms] {
  $bterm disconnect
  $bterm connect $scan_in
}
[$flop findITerm SCD] disconnect
puts "Took [plain_name $flop] off its chain"

# ============================================================================
# Gate left free to be swept
# ============================================================================

set gate [member [lindex $others 2] inv_*]
$gate setDoNotTouch 0
puts "Cleared dont_touch on [plain_name $gate]"

# ============================================================================
# Flop on the other clock
# ============================================================================

# Only where the clusters serve two clocks
if {[llength $::env(SPARE_CLOCKS)] > 1} {
  lassign $::env(SPARE_CLOCKS) core_clock bus_clock
  set flop [member [lindex $others 3] flop_${core_clock}_*]
  [$flop findITerm CLK] disconnect
  [$flop findITerm CLK] connect [[$block findBTerm $bus_clock] getNet]
  puts "Put [plain_name $flop] on $bus_clock"
}
