# ============================================================================
# placed_power.tcl
# Power of a placed layout on sign-off's workload
# ============================================================================

# Sign-off's power check needs extracted routes, so a placed layout is
# judged here: the netlist that sign-off exported and the activity that its
# simulation gave, with wires estimated from placement at the typical
# corner. Only a comparison between placed layouts is meaningful.
proc fail {message} {
  puts "FAIL placed power $::env(POWER_LEVEL): $message"
  exit 1
}

foreach name {POWER_LEVEL POWER_PLATFORM POWER_LEFS POWER_LIBS POWER_DEF POWER_ACTIVITY POWER_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach path [concat $::env(POWER_LEFS) $::env(POWER_LIBS) $::env(POWER_DEF) $::env(POWER_ACTIVITY)] {
  if {![file isfile $path]} { fail "no file $path" }
}

# Layout
foreach lef $::env(POWER_LEFS) { read_lef $lef }
foreach lib $::env(POWER_LIBS) { read_liberty $lib }
read_def $::env(POWER_DEF)

source $::env(POWER_PLATFORM)/setRC.tcl
estimate_parasitics -placement

# Clocks and activity
create_clock -name core_clk -period 6.666 [get_ports core_clk]
if {[llength [get_ports -quiet hclk]]} {
  create_clock -name hclk -period 20.0 [get_ports hclk]
}
namespace eval ::so {}
source $::env(POWER_ACTIVITY)

set pins 0
set annotated 0
# Outputs of standard cells only: those of SRAMs and partitions carry no
# activity of their own in the simulation
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "output"} continue
  if {![string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  incr pins
  if {[lindex [get_property $pin activity] 2] eq "user"} { incr annotated }
}
if {$pins == 0 || $annotated < 0.95 * $pins} {
  fail "activity on $annotated of $pins output pins"
}

# Totals and groups
set report [open $::env(POWER_REPORT) w]
puts $report "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set totals {0.0 0.0 0.0 0.0}
foreach inst [get_cells *] {
  set power [sta::instance_power $inst [sta::cmd_scene]]
  puts $report [join [list [get_full_name $inst] [get_property $inst ref_name] {*}$power] \t]
  set totals [lmap sum $totals value $power {expr {$sum + $value}}]
}
close $report
lassign $totals internal switching leakage total
puts [format "PASS placed power %s: %.3f mW (internal %.3f, switching %.3f, leakage %.4f), activity on %d of %d output pins" \
  $::env(POWER_LEVEL) [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] \
  [expr {$leakage * 1e3}] $annotated $pins]
