#!/bin/sh
# Memory BIST unit test on Icarus Verilog with the kit's SRAM models, for one, two and three lanes
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
work=$(mktemp -d "${TMPDIR:-/tmp}/mbist.XXXXXX")
trap 'rm -rf "$work"' EXIT

status=0
for lanes in ${LANES_LIST:-1 2 3}; do
    iverilog -g2012 -DFUNCTIONAL -Pmbist_tb.LANES="$lanes" -o "$work/mbist_$lanes.vvp" \
        "$root/tests/unit/mbist_tb.sv" \
        "$root/rtl/mbist.v" \
        "$root/rtl/rgb_sram.v" \
        "$root/rtl/lane_sram.v" \
        "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
        "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
        "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    vvp -n "$work/mbist_$lanes.vvp" | tee "$work/log_$lanes"
    if grep -q '^ERROR' "$work/log_$lanes"; then
        echo "mbist LANES=$lanes: assertion failed"
        status=1
    fi
    grep -q "^mbist LANES=$lanes: [0-9]* passed, 0 failed\$" "$work/log_$lanes" || status=1
done
exit $status
