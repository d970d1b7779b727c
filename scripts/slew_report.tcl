# ============================================================================
# slew_report.tcl
# Largest slews on scan nets and at the copies
# ============================================================================

# Reads the top's final netlist with its slow-corner parasitics and the
# partition's slow view, in the mode whose constraints SLEW_SDC gives, and
# prints the largest slew on the scan enable's and scan mode's distribution
# (through buffers and inverters), on the scan data pins of the chains, and
# at the data pins of the second-stage copies, with the pins over
# SLEW_LIMIT ns by name.

foreach lib $::env(SLEW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SLEW_NETLIST)
link_design dde_top
# The extraction writes escaped names with its own divider.
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SLEW_SPEF)] 1]
read_spef $::env(SLEW_SPEF)
sta::set_path_divider /
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {unannotated[^0-9]*0\M} $annotation] && [regexp -line {^.*nnotated.*$} $annotation line]} {
  puts "FAIL slew report: parasitics not annotated on every net ($line)"
}
read_sdc $::env(SLEW_SDC)

# Load pins of a port's net and of every buffer or inverter behind it
proc distribution {port} {
  set pins {}
  set nets [list [get_nets $port]]
  set seen {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    set name [get_full_name $net]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
      lappend pins $pin
      set cell [get_cells -of_objects $pin]
      set liberty [get_property $cell liberty_cell]
      if {$liberty ne "" && ([get_property $liberty is_buffer] || [get_property $liberty is_inverter])} {
        foreach output [get_pins -of_objects $cell -filter "direction==output"] {
          lappend nets [get_nets -of_objects $output]
        }
      }
    }
  }
  return $pins
}

proc largest {label pins} {
  if {[llength $pins] == 0} {
    puts "FAIL slew report: no pins for $label"
    exit 1
  }
  set worst ""
  set worst_pin ""
  set over {}
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$worst eq "" || $slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $::env(SLEW_LIMIT)} {
      lappend over [get_full_name $pin]
    }
  }
  puts [format "SLEW %-6s %-24s %5d pins, %3d over %.2f ns, largest %.3f ns at %s" $::env(SLEW_MODE) $label \
    [llength $pins] [llength $over] $::env(SLEW_LIMIT) $worst $worst_pin]
  foreach name [lrange [lsort $over] 0 19] {
    puts "SLEW   over: $name"
  }
}

largest "scan_en distribution" [distribution scan_en]
largest "scan_mode distribution" [distribution scan_mode]
largest "scan data pins" [get_pins -hierarchical */SCD]
largest "copies' data pins" [get_pins -quiet {u_bcast_p*.wr_data*/D}]
