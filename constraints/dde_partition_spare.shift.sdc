# ============================================================================
# dde_partition_spare.shift.sdc
# Scan shift mode constraints of the partition, release 2.1
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 40.0 [get_ports core_clk]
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

# Scan shift: every flop takes its scan input, and the reset comes straight
# from its pin.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Chains shift with the core reset released, so no reset path is timed in
# this mode. The functional mode times it.
set_case_analysis 1 [get_ports core_rst_n]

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
# All ports
# ----------------------------------------------------------------------------

set data_inputs [all_inputs -no_clocks]
set_input_delay  {*}$core -max 10.0 $data_inputs
set_input_delay  {*}$core -min 0.5  $data_inputs
set_output_delay {*}$core -max 10.0 [all_outputs]
set_output_delay {*}$core -min 0.0  [all_outputs]
