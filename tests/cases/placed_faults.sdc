# ============================================================================
# placed_faults.sdc
# Known constraint faults for the placed-design check
# ============================================================================

create_clock -name core_clk -period 7.518 [get_ports core_clk]
set_input_delay 1.0 -clock core_clk [get_ports {wr_* rd_* res_pop scan_*}]

# res_data is left without an output delay.
set_output_delay 1.0 -clock core_clk [get_ports res_valid]

# No such port
set_false_path -from [get_ports tile_valid]
