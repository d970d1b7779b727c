# ============================================================================
# synth.tcl
# gatesyn script: one level to a gate netlist
# ============================================================================

lassign $argv level file_list output
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set channel [open $platform/dont_use.txt r]
set dont_use [read $channel]
close $channel

# Standard cells first, since the first library sets the units
read_liberty -dont_use $dont_use $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
flow_source $platform/setRC.tcl

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set channel [open $file_list r]
set sources [read $channel]
close $channel

# Hardened blocks stay instances with their RTL's ports
foreach box $::env(BLACK_BOXES) {
  read_rtl -blackbox $box
}
read_rtl -top $level {*}$sources

# Registers pair by name and polarity with the RTL, for sign-off's register
# checks and the equivalence proof
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set constraints constraints/$level.func.sdc
if {[info exists ::env(SYNTH_SDC)]} {
  set constraints $::env(SYNTH_SDC)
}
read_sdc -read_dir /opt/signoff $constraints

# Late derate 5% above sign-off's, so that placement starts with room for
# its setup margin
set_timing_derate -late 1.10 -cell_delay
set_timing_derate -late 1.10 -net_delay

# The RTL's clock gates stay, also one whose enable is constant
set gates [get_cells -hierarchical *.u_cell]
puts "synth: [llength $gates] clock gates held"
set_dont_touch $gates

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize
report_results
report_checks -path_count 5

write_netlist $output/synth.v
write_register_record $output/registers.tsv

# ----------------------------------------------------------------------------
# Cell counts by class
# ----------------------------------------------------------------------------

# Instances counted from the netlist, which also holds the black boxes
set channel [open $output/synth.v r]
set netlist [read $channel]
close $channel

array set count {flops 0 clock_gates 0 buffers 0 logic 0 macros 0}
foreach {match cell} [regexp -all -inline -line {^\s+(\w+)\s+\S+\s+\($} $netlist] {
  switch -glob -- $cell {
    sg13g2_df* - sg13g2_sdf* - sg13g2_dlh* - sg13g2_dll* { set class flops }
    sg13g2_*gcp_* { set class clock_gates }
    sg13g2_buf_* - sg13g2_dlygate* { set class buffers }
    sg13g2_* { set class logic }
    default { set class macros }
  }
  incr count($class)
}

set channel [open $output/cell_classes.txt w]
puts $channel [format "%-12s %8s" class cells]
set total 0
foreach class {flops clock_gates logic buffers macros} {
  puts $channel [format "%-12s %8d" $class $count($class)]
  incr total $count($class)
}
puts $channel [format "%-12s %8d" total $total]
close $channel
puts "synth: $level cells by class in $output/cell_classes.txt"
