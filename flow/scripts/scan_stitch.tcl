# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by location after a first placement
# ============================================================================

# The scan flops are cut into SCAN_CHAINS bands from north to south with
# equal counts. Each chain runs east along the upper half of its band and back
# west along the lower half, so it starts and ends near the west edge.

set block [ord::get_db_block]
set scan_masters {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}
set chains $::env(SCAN_CHAINS)

# Output net of a flop, made if the netlist leaves Q open
proc flop_output {block inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

# Net of a port
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 131 "Scan port $name is missing."
  }
  return [$bterm getNet]
}

# Scan flops by location
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -real -decreasing -index 2 $flops]
set count [llength $flops]
if {$count < $chains} {
  utl::error FLW 132 "Only $count scan flops for $chains chains."
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last  [expr {($chain + 1) * $count / $chains - 1}]
  set band  [lrange $flops $first $last]
  set middle [expr {[llength $band] / 2}]
  set order [concat \
    [lsort -integer -increasing -index 1 [lrange $band 0 [expr {$middle - 1}]]] \
    [lsort -integer -decreasing -index 1 [lrange $band $middle end]]]

  # Chain from scan_in to scan_out
  set previous [port_net $block "scan_in\[$chain\]"]
  foreach entry $order {
    set inst [lindex $entry 0]
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [flop_output $block $inst]
  }

  # Scan output from the last flop, dropping the constant that drove it
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0 && [llength [$old_net getITerms]] == 1} {
    set driver [[lindex [$old_net getITerms] 0] getInst]
    set inputs 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        incr inputs
      }
    }
    if {$inputs == 0} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old_net
    }
  }
  utl::info FLW 133 "Chain $chain holds [llength $order] scan flops."
}
