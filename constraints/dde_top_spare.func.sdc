# ============================================================================
# dde_top_spare.func.sdc
# Functional mode constraints of the engine top level, release 2.1
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 6.666 [get_ports core_clk]
create_clock -name hclk     -period 20.0  [get_ports hclk]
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
set bus  [at_mean_arrival hclk]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# The register port reaches the core side through a request and acknowledge
# handshake with two-flop synchronizers and held data. Each path between the
# clocks is bounded by one core_clk period, so that held data has settled
# before the synchronized request is acted on. Hold does not apply across the
# asynchronous boundary.
set_max_delay 6.666 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_max_delay 6.666 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Core reset
# ----------------------------------------------------------------------------

# core_rst_n is asynchronous to both clocks and only reaches reset
# synchronizers, whose release is retimed. Its spread is bounded like a
# crossing, and it has no hold or removal relation to either clock.
set_max_delay 6.666 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# ----------------------------------------------------------------------------
# Tile stream (core_clk, west edge)
# ----------------------------------------------------------------------------

set tile_inputs [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tlast s_axis_tuser[*]}]
set_input_delay  {*}$core -max 3.4 $tile_inputs
set_input_delay  {*}$core -min 0.2 $tile_inputs

# The flow holds the tile inputs with a margin over their minimum delay
# (FLOW_INPUT_HOLD_MARGIN, set in the level's layout settings).
if {[info exists ::env(FLOW_INPUT_HOLD_MARGIN)]} {
  set_input_delay {*}$core -min [expr {0.2 - $::env(FLOW_INPUT_HOLD_MARGIN)}] $tile_inputs
}
set_output_delay {*}$core -max 3.4 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0.0 [get_ports s_axis_tready]

# ----------------------------------------------------------------------------
# Result stream (core_clk, east edge)
# ----------------------------------------------------------------------------

set result_outputs [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast m_axis_tuser[*]}]
set_input_delay  {*}$core -max 3.0 [get_ports m_axis_tready]
set_input_delay  {*}$core -min 0.2 [get_ports m_axis_tready]
set_output_delay {*}$core -max 3.0 $result_outputs
set_output_delay {*}$core -min 0.0 $result_outputs

# ----------------------------------------------------------------------------
# Register port (hclk, south edge)
# ----------------------------------------------------------------------------

set bus_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set bus_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay  {*}$bus -max 11.0 $bus_inputs
set_input_delay  {*}$bus -min 0.5  $bus_inputs
set_output_delay {*}$bus -max 11.0 $bus_outputs
set_output_delay {*}$bus -min 0.0  $bus_outputs

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chains 0 to 7 are on core_clk and chain 8 on hclk. The scan outputs are held
# at 0 by scan_mode here, and are still given a delay so that no output is
# left unconstrained.
set core_scan_inputs  [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core -max 3.0 $core_scan_inputs
set_input_delay  {*}$core -min 0.2 $core_scan_inputs
if {[info exists ::env(FLOW_INPUT_HOLD_MARGIN)]} {
  set_input_delay {*}$core -min [expr {0.2 - $::env(FLOW_INPUT_HOLD_MARGIN)}] $core_scan_inputs
}
set_output_delay {*}$core -max 3.0 $core_scan_outputs
set_output_delay {*}$core -min 0.0 $core_scan_outputs
set_input_delay  {*}$bus  -max 3.0 [get_ports scan_in[8]]
set_input_delay  {*}$bus  -min 0.2 [get_ports scan_in[8]]
set_output_delay {*}$bus  -max 3.0 [get_ports scan_out[8]]
set_output_delay {*}$bus  -min 0.0 [get_ports scan_out[8]]
