# ============================================================================
# signoff/dde_partition_lowpower.toml
# Sign-off configuration of the hardened partition, release 3.1 (power
# recovery)
# ============================================================================

include = "signoff/dde_partition_lowpower.limits.toml"
design = "build/lowpower/src/designs/dde_partition.json"

[vars]
layout = "build/pnr/dde_partition_lowpower/results/ihp-sg13g2/dde_partition/lowpower"
stage = "6_final"

[files]
synth = "build/synth/dde_partition_lowpower/synth.v"
def = "$layout/$stage.def"
gds = "$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dde_partition_spare.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dde_partition_spare.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
# The flow platform's copy of this view has a broken A_DOUT capacitance limit
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# The partition is tested where it stands, so its bench builds the top's RTL
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

# Bench at the partition's own pins, over every window offset that the pins
# allow, including those that the top forms only with more lanes
[[extra_bench]]
top = "dde_partition_tb"
files = ["build/lowpower/src/model/dde_model_pkg.sv", "build/lowpower/src/tb/dde_bench_pkg.sv", "build/lowpower/src/tb/partition/dde_partition_bench_pkg.sv", "build/lowpower/src/tb/partition/dde_partition_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=placed", "+test=offsets", "+test=stalls +seed=1", "+test=stalls +seed=2", "+test=reset"]

# Port budgets, derived for the grade in the specification and unchanged
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.1, 3.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.5, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 20.0

# Scan flops are swapped in after the floorplan and the chains stitched by
# location, so the chain ports are compared in functional mode only
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted in the layout"

[[allow]]
what = "unread_input"
names = ["rd_step[14]", "rd_step[15]", "scan_mode"]
reason = "K(s) is below 2^14, so the two top step bits are always 0; scan_mode selects only the top's reset and scan outputs, and the partition's chains need scan_en alone"

