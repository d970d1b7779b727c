#!/usr/bin/env tclsh
# ============================================================================
# make_platform.tcl
# Generates the project's SG13G2 platform from the installed one
# ============================================================================

if {[llength $argv] != 3} {
  puts stderr "usage: tclsh make_platform.tcl STOCK_PLATFORM RCX_RULES OUTPUT"
  exit 2
}
lassign $argv stock rules output
set here [file dirname [file normalize [info script]]]

# Neighbour occupancy of the rules model: each adjacent track, and each
# nearer layer above and below, holds a wire with this probability. The
# model gives the layers that layer_rc.txt leaves out.
set occupancy 0.17

# Sign-off scales extracted capacitance by these factors at its RC corners.
set corner_scale {slow 1.12 fast 0.88}

proc fail {message} {
  puts stderr "make_platform: $message"
  exit 1
}

proc read_text {path} {
  if {![file readable $path]} { fail "cannot read $path" }
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# Names of a cell list, without comments and blank lines.
proc read_cells {path} {
  set names {}
  foreach line [split [read_text $path] "\n"] {
    set line [string trim [regsub {#.*} $line ""]]
    if {$line ne ""} { lappend names {*}$line }
  }
  if {![llength $names]} { fail "$path lists no cell" }
  return $names
}

# ============================================================================
# Copy of the installed platform
# ============================================================================

foreach path [list $stock/config.mk $stock/lef/sg13g2_tech.lef $rules $here/layer_rc.txt] {
  if {![file readable $path]} { fail "cannot read $path" }
}
file delete -force $output
file mkdir [file dirname $output]
file copy $stock $output
file rename $output/config.mk $output/config.stock.mk

# ============================================================================
# Cell lists
# ============================================================================

set library_cells {}
foreach lib [glob $stock/lib/sg13g2_*_slow_1p08V_*.lib] {
  foreach {match name} [regexp -all -inline {\n\s*cell\s*\(\s*"?(\w+)"?\s*\)} [read_text $lib]] {
    lappend library_cells $name
  }
}
foreach lef [glob $stock/lef/*.lef] {
  foreach {match name} [regexp -all -inline {\nMACRO\s+(\w+)} [read_text $lef]] {
    lappend library_cells $name
  }
}
set library_cells [lsort -unique $library_cells]

foreach list {dont_use clock_cells hold_cells} {
  set cells($list) [read_cells $here/$list.txt]
  foreach pattern $cells($list) {
    if {![llength [lsearch -all -glob $library_cells $pattern]]} {
      fail "$list.txt: $pattern matches no cell of the platform"
    }
  }
}
foreach list {clock_cells hold_cells} {
  foreach name $cells($list) {
    foreach pattern $cells(dont_use) {
      if {[string match $pattern $name]} { fail "$list.txt: $name is also barred by $pattern" }
    }
  }
}
write_text $output/dont_use.txt "[join $cells(dont_use) \n]\n"

# ============================================================================
# RC from OpenRCX and the fit to extraction
# ============================================================================

# Technology LEF: direction, pitch, width and resistance of each layer
set routing_layers {}
set cut_layers {}
set layer ""
foreach line [split [read_text $stock/lef/sg13g2_tech.lef] "\n"] {
  set words [regsub -all {[;#].*} $line ""]
  switch -regexp -- $words {
    {^LAYER\s} { set layer [lindex $words 1] }
    {^END\s} { set layer "" }
    {^\s*TYPE\s+ROUTING} { lappend routing_layers $layer }
    {^\s*TYPE\s+CUT} { lappend cut_layers $layer }
    {^\s*DIRECTION\s} { set direction($layer) [lindex $words 1] }
    {^\s*PITCH\s} { set pitch($layer) [lindex $words 1] }
    {^\s*WIDTH\s+[\d.]+\s*$} { set width($layer) [lindex $words 1] }
    {^\s*RESISTANCE\s+[\d.]+\s*$} { if {$layer ne ""} { set cut_ohms($layer) [lindex $words 1] } }
  }
}
set metals [lrange $routing_layers [lsearch $routing_layers Metal1] end]
set vias [lrange $cut_layers [lsearch $cut_layers Via1] end]
if {[llength $metals] != 7 || [llength $vias] != 6} {
  fail "expected Metal1 to TopMetal2 and Via1 to TopVia2 in the technology LEF"
}

# OpenRCX tables: {spacing coupling fringe resistance} rows by layer and context
set key ""
foreach line [split [read_text $rules] "\n"] {
  if {[regexp {^Metal (\d) ([A-Z0-9 ]+?)\s*$} $line -> level context]} {
    set key "$level,$context"
  } elseif {[string match "DIST count*" $line] && $key ne ""} {
    set table($key) {}
  } elseif {[string match "END DIST*" $line]} {
    set key ""
  } elseif {$key ne "" && [info exists table($key)] && [llength $line] == 4} {
    lappend table($key) $line
  }
}

proc table_rows {level context} {
  global table
  if {![info exists table($level,$context)] || ![llength $table($level,$context)]} {
    fail "the rules hold no table Metal $level $context"
  }
  return $table($level,$context)
}

# Coupling plus fringe on one side, linear between the rows as OpenRCX reads them.
proc side_capacitance {rows spacing} {
  lassign [lindex $rows 0] near coupling fringe
  if {$spacing <= $near} { return [expr {$coupling + $fringe}] }
  foreach row [lrange $rows 1 end] {
    lassign $row far far_coupling far_fringe
    if {$spacing <= $far} {
      set share [expr {($spacing - $near) / ($far - $near)}]
      return [expr {$coupling + $fringe + $share * ($far_coupling + $far_fringe - $coupling - $fringe)}]
    }
    lassign $row near coupling fringe
  }
  return [expr {$coupling + $fringe}]
}

proc context_name {below above} {
  if {$above eq ""} { return "OVER $below" }
  if {$below == 0} { return "UNDER $above" }
  return "OVER $below UNDER $above"
}

# The least-squares constant over all contexts is their weighted mean: the
# nearest wire below and above, and the nearest wire on each side, each found
# one step further away with probability (1 - occupancy).
set count [llength $metals]
foreach layer $metals {
  set level [expr {[lsearch $metals $layer] + 1}]
  set spacing [expr {$pitch($layer) - $width($layer)}]

  set belows {}
  set chance 1.0
  for {set other [expr {$level - 1}]} {$other >= 1} {incr other -1} {
    lappend belows $other [expr {$chance * $occupancy}]
    set chance [expr {$chance * (1 - $occupancy)}]
  }
  lappend belows 0 $chance

  set aboves {}
  set chance 1.0
  for {set other [expr {$level + 1}]} {$other <= $count} {incr other} {
    lappend aboves $other [expr {$chance * $occupancy}]
    set chance [expr {$chance * (1 - $occupancy)}]
  }
  lappend aboves "" $chance

  set sides {}
  set chance 1.0
  for {set track 1} {$track <= 5} {incr track} {
    lappend sides [expr {$track * $pitch($layer) - $width($layer)}] [expr {$chance * $occupancy}]
    set chance [expr {$chance * (1 - $occupancy)}]
  }
  lappend sides 1e6 $chance

  set total 0.0
  foreach {below below_weight} $belows {
    foreach {above above_weight} $aboves {
      set rows [table_rows $level [context_name $below $above]]
      foreach {distance side_weight} $sides {
        set total [expr {$total + $below_weight * $above_weight * $side_weight * 2 * [side_capacitance $rows $distance]}]
      }
    }
  }
  set capacitance($layer) $total

  set rows [table_rows $level "RESOVER 0"]
  set resistance($layer) [lindex $rows 0 3]
}

# Fitted capacitance per layer and per direction at placement
set fitted {}
foreach line [split [read_text $here/layer_rc.txt] "\n"] {
  set line [string trim [regsub {#.*} $line ""]]
  if {$line eq ""} { continue }
  lassign $line name value
  if {[llength $line] != 2 || ![string is double -strict $value] || $value <= 0} {
    fail "layer_rc.txt: cannot read '$line'"
  }
  if {$name ni [concat $metals horizontal vertical]} {
    fail "layer_rc.txt: $name is no routing layer or direction"
  }
  dict set fitted $name $value
}
foreach name {horizontal vertical} {
  if {![dict exists $fitted $name]} { fail "layer_rc.txt: no $name value" }
}
foreach layer $metals {
  if {[dict exists $fitted $layer]} {
    set capacitance($layer) [dict get $fitted $layer]
    set source($layer) fitted
  } else {
    set source($layer) rules
  }
}

# Signal and clock wires at placement: fitted capacitance, and the mean
# resistance of the horizontal and of the vertical layers Metal2 to Metal5
foreach layer {Metal2 Metal3 Metal4 Metal5} {
  set key [string index [string tolower $direction($layer)] 0]
  lappend wire_r($key) $resistance($layer)
}
set wire_c(h) [dict get $fitted horizontal]
set wire_c(v) [dict get $fitted vertical]
proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

set text "# ============================================================================
# setRC.tcl
# Per-layer RC from the OpenRCX rules and extraction (generated)
# ============================================================================
#
# Written by flow/platform/make_platform.tcl. Resistance comes from
# [file tail $rules]. Capacitance comes from flow/platform/layer_rc.txt,
# the fit of fit_layer_rc.py to extraction, on [join [dict keys [dict remove $fitted horizontal vertical]] ", "]
# and at placement, and from the rules at a neighbour occupancy of
# $occupancy on the other layers. Units: kohm and pF per um, kohm a cut.

# Nominal wires
"
foreach layer $metals {
  append text [format "set_layer_rc -layer %-9s -resistance %.5e -capacitance %.5e\n" $layer $resistance($layer) $capacitance($layer)]
}
append text "\n# Cuts, as the technology LEF states them\n"
foreach via $vias {
  append text [format "set_layer_rc -via %-7s -resistance %.5e\n" $via [expr {$cut_ohms($via) / 1000.0}]]
}
append text "\n# Placement estimates\n"
append text [format "set_wire_rc -signal -h_resistance %.5e -h_capacitance %.5e -v_resistance %.5e -v_capacitance %.5e\n" \
  [mean $wire_r(h)] $wire_c(h) [mean $wire_r(v)] $wire_c(v)]
append text [format "set_wire_rc -clock  -h_resistance %.5e -h_capacitance %.5e -v_resistance %.5e -v_capacitance %.5e\n" \
  [mean $wire_r(h)] $wire_c(h) [mean $wire_r(v)] $wire_c(v)]
append text "
# Sign-off corners
# Sign-off scales the extracted capacitance at its slow and fast corners, so
# the flow's corners of the same names get the same factors.
if {\[info exists ::env(CORNERS)\]} {\n"
foreach {corner scale} $corner_scale {
  append text "  if {\"$corner\" in \$::env(CORNERS)} {\n"
  foreach layer $metals {
    append text [format "    set_layer_rc -corner %s -layer %-9s -resistance %.5e -capacitance %.5e\n" \
      $corner $layer $resistance($layer) [expr {$capacitance($layer) * $scale}]]
  }
  append text "  }\n"
}
append text "}\n"
write_text $output/setRC.tcl $text

# ============================================================================
# Routing tracks and global routing
# ============================================================================

# Metal1 to Metal5 on the cells' own grid, 0.48 um across and 0.42 um up
set text "# ============================================================================
# make_tracks.tcl
# Routing tracks on the standard cells' grid (generated)
# ============================================================================

"
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  append text [format "make_tracks %-9s -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42\n" $layer]
}
append text "make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28\n"
append text "make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0\n"
write_text $output/make_tracks.tcl $text

write_text $output/fastroute.tcl "# ============================================================================
# fastroute.tcl
# Global routing layers and capacity adjustment (generated)
# ============================================================================

set_global_routing_layer_adjustment \$::env(MIN_ROUTING_LAYER)-\$::env(MAX_ROUTING_LAYER) 0.3
set_routing_layers -signal \$::env(MIN_ROUTING_LAYER)-\$::env(MAX_ROUTING_LAYER)
"

# ============================================================================
# Make settings
# ============================================================================

file copy -force $here/repair_hold.tcl $output/repair_hold.tcl

set text "# ============================================================================
# config.mk
# Project SG13G2 platform settings (generated)
# ============================================================================
#
# Written by flow/platform/make_platform.tcl. The installed settings come
# first, and every line below only removes or tightens.

include \$(PLATFORM_DIR)/config.stock.mk

export DONT_USE_CELLS += [join $cells(dont_use) " \\\n  "]

export CTS_BUF_LIST = [join $cells(clock_cells) " "]

export HOLD_CELLS = [join $cells(hold_cells) " "]

include \$(PLATFORM_DIR)/settings.mk
"
write_text $output/config.mk $text
file copy -force $here/settings.mk $output/settings.mk

puts "make_platform: wrote $output"
foreach layer $metals {
  puts [format "  %-9s R %.3e kohm/um  C %.3e pF/um (%s)" $layer $resistance($layer) $capacitance($layer) $source($layer)]
}
