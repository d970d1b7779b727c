# ============================================================================
# reset_eco.tcl
# Register port reset synchronizer, metal-only ECO
# ============================================================================

# Release 3.1's routed top takes the register port's new view of the core
# reset onto its own flops and one spare. The flop that core_rst_n clears
# first stays as it is and becomes core_up. The second loses the reset and
# becomes the synchronizer's first stage. The spare hclk flop of cluster
# spare_47, next to the slave, becomes the second stage and drives the
# slave's logic. The spare moves in scan chain 8 to follow the first stage,
# whose output then reaches no flop but the second stage. No cell is
# placed, removed, moved or resized, the fill stays, and no repair runs.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set eco_results $::env(ECO_RESULTS_DIR)
set top_layer   Metal4
file mkdir $eco_results

set block [ord::get_db_block]

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 281 "No cell $name in the start database."
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 282 "No net on [$inst getName]/$pin in the start database."
  }
  return [$iterm getNet]
}

proc driver_master {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[[$iterm getInst] getMaster] getName]
    }
  }
  return ""
}

# ============================================================================
# Start database
# ============================================================================

set core_up [find_inst {u_ahb_slave.u_core_ready_sync.stage1$_DFF_PN0_}]
set first   [find_inst {u_ahb_slave.u_core_ready_sync.stage2$_DFF_PN0_}]
set second  [find_inst spare_47_flop_hclk_1]

set tie_high    [pin_net $core_up D]
set core_reset  [pin_net $first RESET_B]
set core_up_net [pin_net $core_up Q]
set first_net   [pin_net $first Q]
set second_net  [pin_net $second Q]
set spare_tie   [pin_net $second D]

if {[driver_master $tie_high] ne "sg13g2_tiehi"} {
  utl::error FLW 283 "core_up's D is not tied high in the start database."
}
if {$core_reset ne [pin_net $core_up RESET_B]} {
  utl::error FLW 284 "The two flops of the start database's core_ready chain are not on one reset net."
}
if {[pin_net $first CLK] ne [pin_net $core_up CLK] || ![string match *hclk [[pin_net $second CLK] getName]]} {
  utl::error FLW 285 "The chain and the spare are not clocked by hclk leaves."
}

# The slave's loads of core_ready move to the spare. The scan input of the
# next flop in the chain stays.
set moved {}
foreach iterm [$first_net getITerms] {
  if {[$iterm isInputSignal] && [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] ne "SCD"} {
    lappend moved $iterm
  }
}
if {[llength $moved] != 3} {
  utl::error FLW 286 "core_ready has [llength $moved] logic loads, not the 3 of release 3.1."
}

# Scan hops: the next flop after the chain's second flop, and the hop out
# of the spare, which its chain predecessor takes over
set chain_in [pin_net $second SCD]
set first_hops [lmap iterm [$first_net getITerms] {
  expr {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SCD" ? $iterm : [continue]}}]
set spare_hops [lmap iterm [$second_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
if {[llength $first_hops] != 1 || [llength $spare_hops] != 1} {
  utl::error FLW 288 "The scan hops after the chain and after the spare are not single loads."
}

# ============================================================================
# Reconnection
# ============================================================================

source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment Metal5-$::env(MAX_ROUTING_LAYER) 1.0
global_route -start_incremental

set reset_pin [$first findITerm RESET_B]
$reset_pin disconnect
$reset_pin connect $tie_high

set data_pin [$second findITerm D]
$data_pin disconnect
$data_pin connect $first_net

foreach iterm $moved {
  $iterm disconnect
  $iterm connect $second_net
}

set hop [lindex $spare_hops 0]
$hop disconnect
$hop connect $chain_in
set scan_pin [$second findITerm SCD]
$scan_pin disconnect
$scan_pin connect $first_net
set hop [lindex $first_hops 0]
$hop disconnect
$hop connect $second_net

# Names of the RTL for the two flops that change role and for the nets of
# all three; the spare keeps its cell name
$core_up_net rename {u_ahb_slave.core_up}
$first_net rename {u_ahb_slave.u_core_ready_sync.stage1}
$second_net rename {u_ahb_slave.u_core_ready_sync.stage2}
$core_up rename {u_ahb_slave.core_up$_DFF_PN0_}
$first rename {u_ahb_slave.u_core_ready_sync.stage1$_DFF_P_}

# ============================================================================
# Routing
# ============================================================================

set routed [list $tie_high $core_reset $first_net $second_net $spare_tie $chain_in]
foreach net $routed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set ::eco_nets [lmap net $routed {$net getName}]
set ::eco_top_layer $top_layer
source $::env(PNR_ECO_ROUTE_HOOK)
eco_net_layers
global_route -end_incremental
eco_detailed_route $eco_results/reset_route_drc.rpt

# Wire layers of each routed net, none above Metal4
set layer_order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set report [open $eco_results/reset_routed.txt w]
puts $report [format "%-40s %6s  %s" "Net" "Loads" "Wire layers"]
set high {}
foreach net $routed {
  set used {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
      lappend used [[$decoder getLayer] getName]
    }
  }
  set used [lsort -unique $used]
  set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
  puts $report [format "%-40s %6d  %s" [$net getName] $loads [join $used " "]]
  foreach layer $used {
    if {[lsearch $layer_order $layer] > [lsearch $layer_order $top_layer]} {
      lappend high "[$net getName] ($layer)"
    }
  }
}
close $report
puts "reset ECO: [llength $routed] nets routed again (reset_routed.txt)"
if {[llength $high] > 0} {
  utl::error FLW 287 "Routed nets with wires above $top_layer: [join $high {, }]"
}

# ============================================================================
# Results
# ============================================================================

# The fill stays as it was, so the routed database is the ECO's fill stage.
global_connect
check_placement -verbose
write_db $eco_results/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_final.sdc $eco_results/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_final.sdc $eco_results/6_final.sdc
