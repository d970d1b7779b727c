# ============================================================================
# driver_faults.tcl
# Known faults for the driver check
# ============================================================================

# Applied to a level with a clock tree and spare clusters before the check
# reads it. Each planted cell is named on a line of its own, so that the
# make target can look for it among the findings.

set block [ord::get_db_block]

proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[[$iterm getMTerm] getIoType] eq $direction} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

set insts [lsort -command {apply {{a b} {string compare [plain_name $a] [plain_name $b]}}} [$block getInsts]]

# ============================================================================
# Clock buffer without loads
# ============================================================================

# The tree buffer's loads move onto its input net, as the gate tap step
# moves a buffer's last loads to an earlier net.
set buffer ""
foreach inst $insts {
  if {[regexp {^spare_[0-9]+_} [plain_name $inst]] || [$inst isDoNotTouch] || [[$inst getMaster] isBlock]} {
    continue
  }
  set inputs [signal_pins $inst INPUT]
  set outputs [signal_pins $inst OUTPUT]
  if {[llength $inputs] != 1 || [llength $outputs] != 1} {
    continue
  }
  set from [[lindex $inputs 0] getNet]
  set to [[lindex $outputs 0] getNet]
  if {$from eq "NULL" || $to eq "NULL" || [$from getSigType] ne "CLOCK" || [$to getSigType] ne "CLOCK"} {
    continue
  }
  if {[llength [$to getBTerms]] == 0 && [llength [input_loads $to]] > 0} {
    set buffer $inst
    break
  }
}
if {$buffer eq ""} {
  error "no clock tree buffer with loads"
}
foreach iterm [input_loads $to] {
  $iterm disconnect
  $iterm connect $from
}
puts "Planted clock buffer [plain_name $buffer] left without loads on [plain_name $to]"

# ============================================================================
# Data cell on no net
# ============================================================================

set data ""
foreach inst $insts {
  set master [$inst getMaster]
  if {[regexp {^spare_[0-9]+_} [plain_name $inst]] || [$master isBlock] || [$master isSequential]} {
    continue
  }
  set outputs [signal_pins $inst OUTPUT]
  set inputs [signal_pins $inst INPUT]
  if {[llength $outputs] != 1 || [llength $inputs] == 0} {
    continue
  }
  if {[lsearch -exact [lmap iterm $inputs {expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getSigType]}}] CLOCK] >= 0} {
    continue
  }
  set net [[lindex $outputs 0] getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [input_loads $net]] > 0} {
    set data $inst
    break
  }
}
if {$data eq ""} {
  error "no data cell with loads"
}
[lindex [signal_pins $data OUTPUT] 0] disconnect
puts "Planted data cell [plain_name $data] with its output on no net"

# ============================================================================
# Open spare gate
# ============================================================================

# A further gate joins the first cluster, inputs on the cluster's tie net
# and output on a net of its own with no load.
set model ""
foreach inst $insts {
  if {[regexp {^(spare_[0-9]+)_} [plain_name $inst] -> cluster] && ![regexp {_(flop|tie)_} [plain_name $inst]]} {
    set model $inst
    break
  }
}
if {$model eq ""} {
  error "no spare gate to copy"
}
set name "[plain_name $model]_planted"
set spare [odb::dbInst_create $block [$model getMaster] $name]
$spare setLocation {*}[$model getLocation]
$spare setOrient [$model getOrient]
$spare setPlacementStatus PLACED
set tie [[lindex [signal_pins $model INPUT] 0] getNet]
foreach iterm [signal_pins $spare INPUT] {
  $iterm connect $tie
}
set net [odb::dbNet_create $block ${name}_open]
[lindex [signal_pins $spare OUTPUT] 0] connect $net
puts "Planted open spare gate $name in $cluster"
