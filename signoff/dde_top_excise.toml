# ============================================================================
# signoff/dde_top_excise.toml
# Sign-off configuration of ECO 1, subband excision, on the routed top
# ============================================================================

include = "signoff/dde_top.limits.toml"
patience = 3
design = "build/eco/src/designs/dde_top.json"

[vars]
release = "build/pnr/dde_top/results/ihp-sg13g2/dde_top/eco"
layout = "build/pnr/dde_top/results/ihp-sg13g2/dde_top/excise"
partition = "build/pnr/dde_partition/results/ihp-sg13g2/dde_partition/base"

# The reference of the equivalence proof is the patched RTL's netlist
[files]
synth = "build/synth/dde_top_excise/synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# Release 1.0's final top layout is the start. The ECO adds cells and routes
# only the nets that it changes.
[frozen]
start = "$release/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_reg_bridge.excise_enable*"]
reason = "the EXCISE.ENABLE register is the one new flip-flop, on a leaf net of the register bridge's clock"

# The required rate holds with a mask as well
[[goal]]
figure = "masked_results_per_kcycle_per_lane"
value = "bench_masked_results_per_kcycle / bench_lanes"
min = 123.75

# The ECO's own targets, derived in its run record from the synthesized
# difference and the excise bit's buffers: 512 copy gates, 13 cells of
# register decode and the new flip-flop, 72 tree buffers at a fanout of 8
# and up to 40 repeaters on the branches that cross the die
[[goal]]
figure = "cells_added"
max = 640

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Two nets for each gate, the tree's and the decode's, and a fifth more for
# nets that the global router moves aside round the new ones
[[goal]]
figure = "nets_rerouted"
max = 1400

[[mode]]
name = "func"
sdc = ["constraints/dde_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dde_top.shift.sdc"]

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

