# ============================================================================
# scan_swap.tcl
# Every flip-flop replaced by its mux-D scan twin
# ============================================================================

# The swap is done on the database before the power grid is built, because
# the kit's scan replacement crashes once the grid exists. SCE is tied to
# scan_en. SCD is tied to scan_en too until the chains are stitched after a
# first global placement, so that no temporary path is timed in func mode.

set block [ord::get_db_block]
set db    [ord::get_db]
set scan_twins {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set scan_masters [dict values $scan_twins]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 121 "Port scan_en has no net."
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name in $scan_masters} {
    continue
  }
  if {![dict exists $scan_twins $master_name]} {
    if {[string match sg13g2_*df* $master_name]} {
      utl::error FLW 122 "Flip-flop [$inst getName] ($master_name) has no scan twin."
    }
    continue
  }

  # Connections of the plain flop
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  # Scan twin under the same name
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master_name]] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  [$twin findITerm SCD] connect $scan_enable
  incr swapped
}

utl::info FLW 123 "Replaced $swapped flip-flops by their scan twins."
