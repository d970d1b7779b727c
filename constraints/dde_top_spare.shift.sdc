# ============================================================================
# dde_top_spare.shift.sdc
# Scan shift mode constraints of the engine top level, release 2.1
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name hclk     -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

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

# Scan shift: every flop takes its scan input, and both resets come straight
# from their pins.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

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
set bus  [at_mean_arrival hclk]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# The clocks stay asynchronous in shift, and no chain crosses between them.
# Functional paths between the domains keep the bound of the functional mode,
# and hold does not apply across the asynchronous boundary.
set_max_delay 6.666 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_max_delay 6.666 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Core reset
# ----------------------------------------------------------------------------

# Chains shift with both resets released, and the tester holds them high
# for the whole shift, so no reset path is timed in this mode. The
# functional mode times both resets.
set_case_analysis 1 [get_ports core_rst_n]
set_case_analysis 1 [get_ports ahb_hresetn]

# ----------------------------------------------------------------------------
# core_clk ports
# ----------------------------------------------------------------------------

set core_inputs [get_ports {core_rst_n s_axis_tvalid s_axis_tdata[*] s_axis_tlast s_axis_tuser[*] m_axis_tready scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {s_axis_tready m_axis_tvalid m_axis_tdata[*] m_axis_tlast m_axis_tuser[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core -max 10.0 $core_inputs
set_input_delay  {*}$core -min 0.5  $core_inputs
set_output_delay {*}$core -max 10.0 $core_outputs
set_output_delay {*}$core -min 0.0  $core_outputs

# ----------------------------------------------------------------------------
# hclk ports
# ----------------------------------------------------------------------------

set bus_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready scan_in[8]}]
set bus_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] scan_out[8]}]
set_input_delay  {*}$bus -max 10.0 $bus_inputs
set_input_delay  {*}$bus -min 0.5  $bus_inputs
set_output_delay {*}$bus -max 10.0 $bus_outputs
set_output_delay {*}$bus -min 0.0  $bus_outputs
