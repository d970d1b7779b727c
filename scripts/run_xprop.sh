#!/usr/bin/env bash
# ============================================================================
# scripts/run_xprop.sh
# Four-state reset check of the top-level control outputs
# ============================================================================
set -euo pipefail

out="$1"
rtl="$(realpath "$2")"
root="$(pwd)"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
mkdir -p "$out"

{
  echo "$rtl/dde_pkg.sv"
  ls "$rtl"/*.sv | grep -v '/dde_pkg.sv$'
  echo "$root/tb/models/sg13g2_slgcp_1.sv"
  for model in RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_2P_256x32_c2_bm_bist.v \
               RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v; do
    echo "$sram/$model"
  done
  echo "$root/checks/xprop/dde_xprop_tb.sv"
} > "$out/files.f"

cd "$out"
${SIM_RUN:?simulator command not set} +define+FUNCTIONAL -f files.f --top dde_xprop_tb --seed 1 > run.log 2>&1 || true
tail -n 3 run.log

# Exit 0 on a pass, 1 on unknown outputs, 2 when the run did not finish
if grep -q '^XPROP PASS$' run.log; then
  exit 0
elif grep -q '^XPROP FAIL' run.log; then
  exit 1
fi
exit 2
