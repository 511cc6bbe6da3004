#!/bin/bash
# photinia-compact memory BIST with the kit's SRAM models, for one and two lanes
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${UNIT_WORK:-$root/build/unit/mbist_compact}
mkdir -p "$work"

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
status=0
for lanes in ${LANES_LIST:-1 2}; do
    iverilog -g2012 -DFUNCTIONAL -P mbist_compact_tb.LANES=$lanes -o "$work/mbist_compact_$lanes.vvp" \
        "$root/tests/unit/mbist_compact_tb.sv" \
        "$root/rtl/compact/mbist_compact.v" \
        "$root/rtl/compact/rgb_sram_compact.v" \
        "$root/rtl/lane_sram.v" \
        "$sram/RM_IHPSG13_1P_2048x64_c2_bm_bist.v" \
        "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
        "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    vvp -n "$work/mbist_compact_$lanes.vvp" | tee "$work/mbist_compact_$lanes.log"
    # failed immediate assertions print ERROR and carry on
    if ! grep -q "^PASS$" "$work/mbist_compact_$lanes.log" || grep -q "^ERROR" "$work/mbist_compact_$lanes.log"; then
        status=1
    fi
done
exit $status
