# ============================================================================
# excise.tcl
# ECO 1, subband excision, on the routed top
# ============================================================================

# Release 1.0's final top database takes the EXCISE register, the INFO
# revision and the zero gate of the beat data, as the patched RTL has them.
# New gates are inserted on the routed nets: a changed register input or the
# trunk's source is cut from its net and driven by a new gate whose data
# input is the old net, so the trunk and its repeaters stay where they are.
# EXCISE_GATE_AT chooses the gate's place: "copies" (512 gates at the data
# inputs of the second-stage registers beside the partitions, the layout of
# release 1.1) or "source" (128 gates behind the first broadcast registers,
# built only for comparison).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set eco_results $::env(ECO_RESULTS_DIR)
set gate_at     $::env(EXCISE_GATE_AT)
file mkdir $eco_results

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Queries
# ============================================================================

# Names as the RTL writes them: escapes dropped, registers without the
# suffix that synthesis gives their cells
set ::registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[[$inst getMaster] isSequential] && [regexp {^(.*)\$_[A-Z0-9_]+_$} $name -> register]} {
    dict set ::registers $register $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    utl::error FLW 601 "No register $name in the start database."
  }
  return [dict get $::registers $name]
}

proc pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    utl::error FLW 602 "No pin $name on [$inst getName]."
  }
  return $iterm
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Output net of the input buffer of a port
proc port_net {name} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string map {\\ ""} [$bterm getName]] eq $name} {
      foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [[$inst getMaster] getName] eq $::env(PORT_BUFFER_CELL)} {
          return [[pin $inst X] getNet]
        }
      }
    }
  }
  utl::error FLW 603 "No input buffer on port $name."
}

# A combinational net of release 1.0 that no RTL name survives on, checked
# against the cell that drives it and a register whose next state reads it
proc release_net {name master register} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 604 "No net $name in the start database."
  }
  set source [driver $net]
  if {$source eq "" || [[[$source getInst] getMaster] getName] ne $master} {
    utl::error FLW 605 "Net $name is not driven by $master."
  }
  if {[lsearch -exact [fanin_nets [pin [register $register] D] 8] $name] < 0} {
    utl::error FLW 606 "Net $name does not reach $register."
  }
  return $net
}

proc fanin_nets {iterm depth} {
  set net [$iterm getNet]
  set names [list [$net getName]]
  set source [driver $net]
  if {$depth == 0 || $source eq "" || [[[$source getInst] getMaster] isSequential]} {
    return $names
  }
  foreach input [[$source getInst] getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      lappend names {*}[fanin_nets $input [expr {$depth - 1}]]
    }
  }
  return $names
}

# ============================================================================
# Edits
# ============================================================================

set ::new_insts    {}
set ::touched_nets {}

# Nets take the name of the cell that drives them with a _net suffix
proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  lappend ::touched_nets $net
  return $net
}

proc connect {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    lappend ::touched_nets [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::touched_nets $net
}

# A new cell beside an existing one, in its fence if it has one, since the
# detailed placer keeps other cells out of a fence; it legalizes the cell
proc new_cell {master name beside pins} {
  set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $cell setLocation [[$beside getBBox] xMin] [[$beside getBBox] yMin]
  $cell setPlacementStatus PLACED
  if {[$beside getGroup] ne "NULL"} {
    [$beside getGroup] addInst $cell
  }
  dict for {pin_name net} $pins {
    connect [pin $cell $pin_name] $net
  }
  lappend ::new_insts $cell
  return $cell
}

# Cuts a load pin from its net and drives it from a new gate, whose data
# input is the old net
proc gate_pin {load master name data_pin pins output} {
  set old [$load getNet]
  set out [new_net $name]
  set cell [new_cell $master $name [$load getInst] [dict merge $pins [list $data_pin $old $output $out]]]
  connect $load $out
  return $cell
}

# The routed die already fills the global router's gcells past the reserves
# kept for pin access at routing, so the changed nets would be routed round
# their neighbours. The ECO's few nets are routed with the whole capacity.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0
global_route -start_incremental

# Cut points
set addr     {}
foreach bit {0 1 2 8} {
  dict set addr $bit [[pin [register "u_ahb_slave.held_addr\[$bit\]"] Q] getNet]
}
set write    [[pin [register u_ahb_slave.held_write] Q] getNet]
set wdata0   [[pin [register "u_ahb_slave.held_wdata\[0\]"] Q] getNet]
set enable   [register u_reg_bridge.enable]
set capture  [register "u_delay_gen.capture\[31\]"]
set start    [release_net $::env(EXCISE_START_NET) sg13g2_nor3_1 u_reg_bridge.table_request]
set idle     [release_net $::env(EXCISE_IDLE_NET) sg13g2_nor3_2 u_reg_bridge.response_error]

# ----------------------------------------------------------------------------
# Register port: 0x010 is mapped
# ----------------------------------------------------------------------------

# Bit 4 of the address reaches the unmapped decode only with bit 3 or 2 set
set haddr4 [port_net {ahb_haddr[4]}]
set haddr3 [port_net {ahb_haddr[3]}]
set haddr2 [port_net {ahb_haddr[2]}]
set decode {}
foreach load [$haddr4 getITerms] {
  if {[$load isInputSignal] && ![[[$load getInst] getMaster] isSequential]} {
    lappend decode $load
  }
}
if {[llength $decode] != 1} {
  utl::error FLW 608 "Address bit 4 reaches [llength $decode] decode gates, not one."
}
set decode   [lindex $decode 0]
set offset_n [new_net eco_excise_offset_n]
set offset   [new_net eco_excise_offset]
new_cell sg13g2_o21ai_1 eco_excise_offset_n [$decode getInst] [list A1 $haddr3 A2 $haddr2 B1 $haddr4 Y $offset_n]
new_cell sg13g2_inv_1 eco_excise_offset [$decode getInst] [list A $offset_n Y $offset]
connect $decode $offset

# ----------------------------------------------------------------------------
# Register bridge
# ----------------------------------------------------------------------------

set excise_access [new_net eco_excise_access]
new_cell sg13g2_nor2b_1 eco_excise_access $enable \
  [list A [dict get $addr 8] B_N [dict get $addr 2] Y $excise_access]

set excise_write [new_net eco_excise_write]
new_cell sg13g2_and4_1 eco_excise_write $enable \
  [list A $start B $write C $excise_access D $idle X $excise_write]

# EXCISE.ENABLE
# A scan flop on the clock leaf, reset and scan enable of CTRL.ENABLE,
# threaded into the chain right after it
set excise_enable [odb::dbNet_create $block u_reg_bridge.excise_enable]
lappend ::touched_nets $excise_enable
set excise_next   [new_net eco_excise_next]
set flop [new_cell sg13g2_sdfrbpq_1 "u_reg_bridge.excise_enable\$_DFFE_PP0P_" $enable \
  [list CLK [[pin $enable CLK] getNet] RESET_B [[pin $enable RESET_B] getNet] \
        SCE [[pin $enable SCE] getNet] D $excise_next Q $excise_enable]]
new_cell sg13g2_mux2_1 eco_excise_next $enable \
  [list A0 $excise_enable A1 $wdata0 S $excise_write X $excise_next]

set enable_q [[pin $enable Q] getNet]
foreach load [$enable_q getITerms] {
  if {[[$load getMTerm] getName] eq "SCD"} {
    connect $load $excise_enable
  }
}
connect [pin $flop SCD] $enable_q

# CTRL.ENABLE holds on an EXCISE write
gate_pin [pin $enable D] sg13g2_mux2_1 eco_ctrl_hold A0 [list A1 $enable_q S [dict get $addr 2]] X

# EXCISE read-back and refusal while busy
gate_pin [pin [register "u_reg_bridge.response_rdata\[0\]"] D] sg13g2_mux2_1 eco_excise_read A0 \
  [list A1 $excise_enable S $excise_access] X
set refused [new_net eco_excise_refused]
new_cell sg13g2_nor2b_1 eco_excise_refused $enable [list A $idle B_N $excise_access Y $refused]
gate_pin [pin [register u_reg_bridge.response_error] D] sg13g2_or2_1 eco_excise_error A [list B $refused] X

# INFO.REVISION = 1
set info_n [new_net eco_info_n]
new_cell sg13g2_nand3b_1 eco_info_n $enable \
  [list A_N [dict get $addr 8] B [dict get $addr 1] C [dict get $addr 0] Y $info_n]
gate_pin [pin [register "u_reg_bridge.response_rdata\[4\]"] D] sg13g2_nand2b_1 eco_info_revision A_N \
  [list B $info_n] Y

# ----------------------------------------------------------------------------
# Zero gate of the beat data
# ----------------------------------------------------------------------------

# keep = !(TABLE[s][31] & EXCISE.ENABLE), captured with the beat at E1
set keep [new_net eco_excise_keep]
new_cell sg13g2_nand2_1 eco_excise_keep $capture \
  [list A [[pin $capture Q] getNet] B $excise_enable Y $keep]

set gates {}
if {$gate_at eq "source"} {
  # Each trunk register's functional loads move behind its gate; its scan
  # path stays on the register
  for {set bit 0} {$bit < 128} {incr bit} {
    set trunk [register "u_broadcast.trunk_data\[$bit\]"]
    set data  [[pin $trunk Q] getNet]
    set out   [new_net eco_trunk_beat_$bit]
    set loads {}
    foreach load [$data getITerms] {
      if {[$load isInputSignal] && [[$load getMTerm] getName] ne "SCD"} {
        lappend loads $load
      }
    }
    lappend gates [new_cell sg13g2_and2_1 eco_trunk_gate_$bit $trunk [list A $data B $keep X $out]]
    foreach load $loads {
      connect $load $out
    }
  }
} elseif {$gate_at eq "copies"} {
  for {set part 0} {$part < 4} {incr part} {
    for {set bit 0} {$bit < 128} {incr bit} {
      set copy [register "u_bcast_p$part.wr_data\[$bit\]"]
      lappend gates [gate_pin [pin $copy D] sg13g2_and2_1 eco_copy_gate_${part}_$bit A [list B $keep] X]
    }
  }
} else {
  utl::error FLW 607 "EXCISE_GATE_AT is $gate_at, not source or copies."
}

# ----------------------------------------------------------------------------
# Keep net tree
# ----------------------------------------------------------------------------

# Gates are grouped by place, eight to a leaf buffer, and leaf buffers eight
# to a branch buffer, as the library's fanout limit of 8 asks. Long branches
# get repeaters from the repair below. Groups keep to columns 500 um wide.
set ::group_column [expr {500 * $dbu}]

proc group_by_place {cells size} {
  set keyed {}
  foreach cell $cells {
    set box [$cell getBBox]
    lappend keyed [list [expr {[$box xMin] / $::group_column}] [$box yMin] $cell]
  }
  set groups {}
  set group {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    if {[llength $group] == $size || ([llength $group] > 0 && [lindex $entry 0] != $column)} {
      lappend groups $group
      set group {}
    }
    set column [lindex $entry 0]
    lappend group [lindex $entry 2]
  }
  lappend groups $group
  return $groups
}

proc buffer_level {cells pin master prefix} {
  set buffers {}
  set index 0
  foreach group [group_by_place $cells 8] {
    set net [new_net ${prefix}_$index]
    set x 0
    set y 0
    foreach cell $group {
      connect [pin $cell $pin] $net
      incr x [[$cell getBBox] xMin]
      incr y [[$cell getBBox] yMin]
    }
    set buffer [new_cell $master ${prefix}_$index [lindex $group 0] [list X $net]]
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    lappend buffers $buffer
    incr index
  }
  return $buffers
}

set leaves   [buffer_level $gates B sg13g2_buf_2 eco_keep_leaf]
set branches [buffer_level $leaves A sg13g2_buf_4 eco_keep_branch]
foreach branch $branches {
  connect [pin $branch A] $keep
}
puts "excise: $gate_at, [llength $gates] gates, [llength $leaves] leaf and [llength $branches] branch buffers"

# ============================================================================
# Placement
# ============================================================================

# Every cell of the start database is locked while the new ones are
# legalized, then given back its status. Filler cells make room and are
# placed again at the end.
remove_fillers
set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $::new_insts $inst] < 0} {
    lappend held $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}

# Repairs reach only the new cells and the nets that they drive, and with
# sizing on, may also size the start cells where they stand
proc hold_start_design {sizing} {
  set_dont_touch [get_nets *]
  if {!$sizing} {
    set_dont_touch [get_cells *]
  }
  foreach inst $::new_insts {
    unset_dont_touch [get_cells [$inst getName]]
  }
  foreach net [lsort -unique $::touched_nets] {
    if {[string match eco_* [$net getName]]} {
      unset_dont_touch [get_nets [$net getName]]
    }
  }
}

proc release_start_design {} {
  unset_dont_touch [get_nets *]
  unset_dont_touch [get_cells *]
}

# Repeaters on the keep net's long branches
estimate_parasitics -placement
hold_start_design 0
set before [llength [$block getInsts]]
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "LOCKED" && [lsearch -exact $::new_insts $inst] < 0} {
    lappend ::new_insts $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [lsearch {POWER GROUND} [[$iterm getNet] getSigType]] < 0} {
        lappend ::touched_nets [$iterm getNet]
      }
    }
  }
}
puts "excise: repair added [expr {[llength [$block getInsts]] - $before}] cells"
release_start_design

detailed_placement
foreach {inst status} $held {
  $inst setPlacementStatus $status
}
check_placement -verbose

# ============================================================================
# Routing
# ============================================================================

# The router keeps what is left of each changed net's wires and routes only
# the pins that they no longer reach.
set touched [lsort -unique $::touched_nets]
puts "excise: [llength $::new_insts] cells added, [llength $touched] nets to route"
global_route -end_incremental -allow_congestion

set ::all_args [list -output_drc $eco_results/eco_route_drc.rpt -verbose 1]
detailed_route {*}$::all_args

# Repair on the extracted wires, from the tools folder, on the new cells
# and their nets only
set ::post_route_later 1
source $::env(ECO_FLOW_SCRIPTS)/post_route.tcl
hold_start_design 1
set start_status {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $::new_insts $inst] < 0} {
    lappend start_status $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
if {[info exists ::env(PNR_POST_ROUTE_HOOK)]} {
  source $::env(PNR_POST_ROUTE_HOOK)
}
foreach {inst status} $start_status {
  $inst setPlacementStatus $status
}
release_start_design

# Antennas
if {[repair_antennas]} {
  detailed_route {*}$::all_args
}
check_antennas -report_file $eco_results/eco_antennas.log

# ============================================================================
# Fill and results
# ============================================================================

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $eco_results/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_final.sdc $eco_results/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_final.sdc $eco_results/6_final.sdc
