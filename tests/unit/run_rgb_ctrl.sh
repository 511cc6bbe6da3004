#!/bin/bash
# Range-gate buffer unit test with the SRAM models, at LANES 1, 2 and 3
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${UNIT_WORK:-$root/build/unit/rgb_ctrl}
seed=${SEED:-1}
mkdir -p "$work"

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
status=0
for lanes in 1 2 3; do
    iverilog -g2012 -DFUNCTIONAL -o "$work/rgb_ctrl_$lanes.vvp" -P rgb_ctrl_tb.LANES=$lanes \
        "$root/tests/unit/rgb_ctrl_tb.sv" "$root/rtl/rgb_ctrl.v" "$root/rtl/rgb_sram.v" "$root/rtl/lane_sched.v" \
        "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    vvp -n "$work/rgb_ctrl_$lanes.vvp" +seed=$((seed + lanes)) | tee "$work/rgb_ctrl_$lanes.log"
    # failed immediate assertions print ERROR and carry on
    if ! grep -q "^PASS$" "$work/rgb_ctrl_$lanes.log" || grep -q "^ERROR" "$work/rgb_ctrl_$lanes.log"; then
        status=1
    fi
done
exit $status
