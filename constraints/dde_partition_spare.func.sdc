# ============================================================================
# dde_partition_spare.func.sdc
# Functional mode constraints of the partition, release 2.1
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 6.666 [get_ports core_clk]
set_clock_uncertainty -setup 0.23 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan held off in the functional mode. The layout flow sets FLOW_SCAN_FREE to
# leave both pins free, so that hold is also repaired on the shift paths.
if {![info exists ::env(FLOW_SCAN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
}

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------

# Data slew is held to 1.0 ns, about 15% of the period, below the slews at
# which the flow's and sign-off's delays part.
set_max_transition 1.0 [current_design]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# ----------------------------------------------------------------------------
# Write and read side, core reset
# ----------------------------------------------------------------------------

# Budgets from the top floorplan, counted from the mean clock arrival at the
# partition's registers. Every input is launched by a register of the top in
# the outer strip beside this partition's pin edge (second broadcast stage,
# sequencer outputs, reset synchronizer) and lands in a register at the pin
# edge here.
#   top side:  clock-to-output 0.50 + pin-edge wire up to 400 um 0.65
#              + boundary skew 0.35                               = 1.50 ns
#   partition: input buffer and wire 0.35 + setup 0.15            = 0.50 ns
# Of the 6.436 ns left after uncertainty the top keeps 3.0 ns, as at
# 133 MHz, and the partition gets 3.436 ns, 2.9 ns more than it needs. The
# earliest arrival is the top register's clock-to-output at the fast corner,
# 0.13 ns or more with the two trees balanced at the boundary, of which
# 0.1 ns is taken.
set write_side [get_ports {wr_valid wr_half wr_addr[*] wr_beat wr_offset[*] wr_data[*]}]
set read_side  [get_ports {rd_valid rd_half rd_addr[*] rd_first rd_last rd_phase[*] rd_step[*]}]
set_input_delay {*}$core -max 3.0 $write_side
set_input_delay {*}$core -min 0.1 $write_side
set_input_delay {*}$core -max 3.0 $read_side
set_input_delay {*}$core -min 0.1 $read_side
set_input_delay {*}$core -max 3.0 [get_ports core_rst_n]
set_input_delay {*}$core -min 0.1 [get_ports core_rst_n]

# ----------------------------------------------------------------------------
# Result side
# ----------------------------------------------------------------------------

# Results go to the partition select of the drain, and from a west
# partition on across the south strip to the transpose write register in
# the east strip.
#   top side:  cross-die wire of 3.9 mm with repeaters 1.60
#              + partition select 0.35 + setup 0.15
#              + boundary skew 0.35                               = 2.45 ns
#   partition: clock-to-output 0.50 + output buffer and wire 0.30 = 0.80 ns
# The top gets 4.0 ns and the partition 2.436 ns, so each side keeps over
# 1.5 ns in hand.
set_input_delay  {*}$core -max 3.0 [get_ports res_pop]
set_input_delay  {*}$core -min 0.1 [get_ports res_pop]
set_output_delay {*}$core -max 4.0 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {res_valid res_data[*]}]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Timed like the other ports, for the flow that leaves scan free.
set scan_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay  {*}$core -max 3.0 $scan_inputs
set_input_delay  {*}$core -min 0.1 $scan_inputs
set_output_delay {*}$core -max 4.0 [get_ports scan_out[*]]
set_output_delay {*}$core -min 0.0 [get_ports scan_out[*]]
