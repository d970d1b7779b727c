# ============================================================================
# rc_lengths.tcl
# Estimated wire length per layer of each routed net
# ============================================================================

# The estimates are linear in the layer values, so an estimate with one
# layer at 1 fF/um and the rest at 1e-9 of that gives each net's length on
# that layer. The placement estimate prices clock trunks by layer and other
# wires by direction, so it takes both kinds of unit.

proc stop {message} {
  puts stderr "rc_lengths: $message"
  exit 2
}

foreach name {RC_LIBS RC_LAYOUT RC_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
foreach file [concat $::env(RC_LIBS) $::env(RC_LAYOUT)] {
  if {![file readable $file]} {
    stop "no file $file"
  }
}

foreach library $::env(RC_LIBS) {
  read_liberty $library
}
read_db $::env(RC_LAYOUT)
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

set layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set unit 1e-3
set floor 1e-12

# Total capacitance of each net in an estimate's SPEF, in pF
proc spef_totals {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {![regexp -line {^\*C_UNIT\s+1\s+PF\s*$} $text]} {
    stop "$path is not in pF"
  }
  set names [dict create]
  foreach {-> index name} [regexp -all -inline -line {^\*(\d+)\s+(\S+)\s*$} $text] {
    dict set names "*$index" $name
  }
  set totals [dict create]
  foreach {-> name total} [regexp -all -inline -line {^\*D_NET\s+(\S+)\s+(\S+)\s*$} $text] {
    if {[dict exists $names $name]} {
      set name [dict get $names $name]
    }
    dict set totals [string map {\\ ""} $name] $total
  }
  return $totals
}

# One estimate with the given layer and direction values, as {net pF}
proc estimate {mode values h v} {
  global layers
  foreach layer $layers capacitance $values {
    set_layer_rc -layer $layer -resistance 1e-4 -capacitance $capacitance
  }
  set_wire_rc -signal -h_resistance 1e-4 -h_capacitance $h -v_resistance 1e-4 -v_capacitance $v
  set_wire_rc -clock  -h_resistance 1e-4 -h_capacitance $h -v_resistance 1e-4 -v_capacitance $v
  set spef [file rootname $::env(RC_OUT)].$mode.spef
  estimate_parasitics -$mode -spef_file $spef
  set totals [spef_totals $spef]
  file delete $spef
  return $totals
}

# ============================================================================
# Unit estimates
# ============================================================================

set columns {}
foreach mode {global_routing placement} {
  foreach layer $layers {
    set values [lrepeat [llength $layers] $floor]
    lset values [lsearch $layers $layer] $unit
    lappend columns $mode.$layer
    set totals($mode.$layer) [estimate $mode $values $floor $floor]
  }
}
foreach direction {h v} {
  set h [expr {$direction eq "h" ? $unit : $floor}]
  set v [expr {$direction eq "v" ? $unit : $floor}]
  lappend columns placement.$direction
  set totals(placement.$direction) [estimate placement [lrepeat [llength $layers] $floor] $h $v]
}

# ============================================================================
# Nets
# ============================================================================

# Pin load of a net: Liberty capacitance of every input pin on it
proc pin_load {net} {
  set load 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet [$net getName]]] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set port [get_lib_pins -quiet [get_property $cell ref_name]/[get_property $pin lib_pin_name]]
    if {$port eq ""} {
      stop "no Liberty pin for [get_full_name $pin]"
    }
    set load [expr {$load + [get_property $port capacitance]}]
  }
  return $load
}

# Constant nets, which the placement estimate leaves out
proc tied {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach mterm [[[$iterm getInst] getMaster] getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
        return 0
      }
    }
    return 1
  }
  return 0
}

set table [open $::env(RC_OUT) w]
puts $table [join [concat net kind routed_um pin_load_pf [lmap column $columns {string cat [string map {. _} $column] _um}]] \t]
set rows 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial] || [tied $net]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set name [string map {\\ ""} [$net getName]]
  set row [list $name [string tolower [$net getSigType]] \
    [format %.2f [expr {double([$wire getLength]) / $microns}]] [format %.6g [pin_load $net]]]
  foreach column $columns {
    set total [expr {[dict exists $totals($column) $name] ? [dict get $totals($column) $name] : 0.0}]
    lappend row [format %.3f [expr {$total / $unit}]]
  }
  puts $table [join $row \t]
  incr rows
}
close $table
if {$rows == 0} {
  stop "no routed net in $::env(RC_LAYOUT)"
}
puts "rc_lengths: $rows nets to $::env(RC_OUT)"
