# ============================================================================
# signoff/dde_top_150.toml
# Sign-off configuration of the engine top level, 150 MHz grade
# ============================================================================

include = "signoff/dde_top_150.limits.toml"
patience = 3
design = "build/g150/src/designs/dde_top.json"

[vars]
layout = "build/pnr/dde_top_150/results/ihp-sg13g2/dde_top/150_eco"
partition = "build/pnr/dde_partition_150/results/ihp-sg13g2/dde_partition/150"

[files]
synth = "build/synth/dde_top_150/synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# The required rate holds with a mask as well, exactly
[[goal]]
figure = "masked_results_per_kcycle_per_lane"
value = "bench_masked_results_per_kcycle / bench_lanes"
min = 125

[[mode]]
name = "func"
sdc = ["constraints/dde_top_150.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dde_top_150.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
# The flow platform's copy of this view has a broken A_DOUT capacitance limit
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

# Hardened partition; its views come from its own routed layout
[[macro]]
name = "dde_partition"
lef = "$partition/dde_partition.lef"
gds = "$partition/6_final.gds"
lib = { slow = "$partition/dde_partition_slow.lib", typical = "$partition/dde_partition_typ.lib", fast = "$partition/dde_partition_fast.lib" }

# Scan flops are swapped in and the chains threaded in the layout, where
# each scan output gets its gate with scan_mode
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the scan_mode gates on scan outputs and partition scan inputs are inserted in the layout"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ transfers are handled alike, so only bit 1 of the transfer type is read"

# Scan pins are static in the functional mode; their budgets are the
# project's, since the specification gives none outside shift
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.2, 3.0]
output_ns = [0.0, 3.0]

# Register port crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.request", "u_reg_bridge.acknowledge"]
reason = "levels of the four-phase request and acknowledge handshake"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_port_reset.reset_shift", "u_ahb_slave.u_core_ready_sync.stage1", "u_ahb_slave.u_core_ready_sync.stage2", "u_core_reset.stage1", "u_core_reset.stage2"]
reason = "the outside reset reaches only the core reset synchronizer, the clocked reset of the macro ports and the register port's view of the core reset, a two-flop chain in hclk that the pin clears at once and whose output the slave's registers read directly; that reset crossing can split their decisions at an hclk edge, a fault this release keeps (release 3.1 mends it)"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.held_addr", "u_ahb_slave.held_write", "u_ahb_slave.held_wdata"]
reason = "held request, stable from before the request rises until the acknowledge is seen, read by the core side only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.response_rdata", "u_reg_bridge.response_error"]
reason = "held response, stable from before the acknowledge rises until the request falls, read on the hclk side only after the synchronized acknowledge"

