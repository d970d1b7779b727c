# ============================================================================
# eco.tcl
# Timing ECO on the routed database
# ============================================================================

# The routed and filled level is repaired once more against the functional
# constraints on its extracted wires at the slow corner's capacitance, with
# the routed stage's margins, and filled again. Only cells that the repair
# adds or resizes move, and only their nets are routed again. The result is
# written as the fill stage of the ECO variant, whose final report and GDS
# the flow then makes as for any run.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set eco_results $::env(ECO_RESULTS_DIR)
file mkdir $eco_results

# Detailed routing of the repair rounds, as in the routing stage
set ::all_args [list -output_drc $eco_results/eco_route_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
  lappend ::all_args -or_seed $::env(OR_SEED)
}

remove_fillers

# Tree buffers that a routed step left without loads are taken out; the
# nets to route again lose those that went with them and gain the nets
# that lost a load
set ::eco_scripts [file dirname [info script]]
proc eco_remove_unloaded {step nets} {
  source [file join $::eco_scripts unloaded_buffers.tcl]
  set block [ord::get_db_block]
  set names [lmap net $nets {$net getName}]
  remove_unloaded_buffers $step
  set kept {}
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      lappend kept $net
    }
  }
  return [concat $kept $::unloaded_changed_nets]
}
set ::post_route_later 1
source [file dirname [info script]]/post_route.tcl

# Clock taps on the extracted tree
# The taps of the tree stage were chosen on estimated wires, and routing
# moves register arrivals by up to 0.15 ns, so the late branches are tapped
# again on the extracted tree and only the nets that change are routed anew.
if {[env_var_exists_and_non_empty GATE_TAP_CLOCK]} {
  extract_parasitics -for_timing -ext_model_file $::routed_rules
  read_repair_constraints
  global_route -start_incremental
  set ::env(GATE_TAP_ROUTED) 1
  source [file dirname [info script]]/clock_gate_taps.tcl
  if {[env_var_equals ECO_REMOVE_UNLOADED 1]} {
    set ::tap_changed_nets [eco_remove_unloaded "routed gate taps" $::tap_changed_nets]
  }
  foreach net [lsort -unique $::tap_changed_nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route {*}$::all_args
}

# Relays and leaves on the extracted tree
# Where RELAY_SINKS is set, repeaters that stand side by side on the relays
# to those pins are taken out (relay_collapse.tcl). Where
# LEAF_PAD_ROUTED_WINDOW is set, the leaves whose registers lie more than
# that window ahead of the level's late arrival on the extracted tree are
# padded (leaf_padding.tcl), and the pads are legalized with every other
# cell held where it is. Only the nets that change are routed anew.
if {[env_var_exists_and_non_empty RELAY_SINKS] || [env_var_exists_and_non_empty LEAF_PAD_ROUTED_WINDOW]} {
  extract_parasitics -for_timing -ext_model_file $::routed_rules
  read_repair_constraints
  global_route -start_incremental
  set changed {}
  if {[env_var_exists_and_non_empty RELAY_SINKS]} {
    source [file dirname [info script]]/relay_collapse.tcl
    lappend changed {*}$::relay_changed_nets
  }
  if {[env_var_exists_and_non_empty LEAF_PAD_ROUTED_WINDOW]} {
    set ::env(LEAF_PAD_ROUTED) 1
    source [file dirname [info script]]/leaf_padding.tcl
    lappend changed {*}$::pad_changed_nets
    if {[llength $::pad_new] > 0} {
      set held {}
      foreach inst [[ord::get_db_block] getInsts] {
        if {[lsearch -exact $::pad_new $inst] < 0 && [$inst getPlacementStatus] in {PLACED SUGGESTED}} {
          lappend held $inst [$inst getPlacementStatus]
          $inst setPlacementStatus LOCKED
        }
      }
      detailed_placement
      foreach {inst status} $held {
        $inst setPlacementStatus $status
      }
    }
  }
  if {[env_var_equals ECO_REMOVE_UNLOADED 1]} {
    set changed [eco_remove_unloaded "routed steps" $changed]
  }
  foreach net [lsort -unique $changed] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route {*}$::all_args
}

# Repair on the extracted wires, from the tools folder
if {[info exists ::env(PNR_POST_ROUTE_HOOK)]} {
  source $::env(PNR_POST_ROUTE_HOOK)
}

# Diodes at macro pins whose nets sign-off reads over the antenna rule
# while the router's check passes them (ECO_DIODE_PINS, instance/pin
# names), each beside its pin, with the net routed again
if {[env_var_exists_and_non_empty ECO_DIODE_PINS]} {
  set block [ord::get_db_block]
  set diode_master [[ord::get_db] findMaster $::env(PARTITION_DIODE)]
  global_route -start_incremental
  set diodes {}
  set diode_nets {}
  foreach name $::env(ECO_DIODE_PINS) {
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name [expr {$slash + 1}] end]]}]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 501 "No connected pin $name for ECO_DIODE_PINS."
    }
    set net [$iterm getNet]
    set box [$iterm getBBox]
    set diode [odb::dbInst_create $block $diode_master "eco_diode_[llength $diodes]"]
    $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMin] - 2000}]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    lappend diodes $diode
    lappend diode_nets $net
  }
  set held {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $diodes $inst] < 0 && [$inst getPlacementStatus] in {PLACED SUGGESTED}} {
      lappend held $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach {inst status} $held {
    $inst setPlacementStatus $status
  }
  foreach net $diode_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route {*}$::all_args
  utl::info FLW 502 "[llength $diodes] diodes added at [join $::env(ECO_DIODE_PINS)]."
}

# Fill, supplies and checks
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The constraints of the routed stage are kept as they were
write_db $eco_results/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_final.sdc $eco_results/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_final.sdc $eco_results/6_final.sdc
