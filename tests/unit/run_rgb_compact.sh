#!/bin/bash
# photinia-compact range-gate buffer: access rule at one SRAM wrapper, then
# rgb_ctrl_compact with the SRAM models at LANES 1 and 2
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${UNIT_WORK:-$root/build/unit/rgb_compact}
seed=${SEED:-1}
mkdir -p "$work"

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=("$sram/RM_IHPSG13_1P_2048x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
status=0

# one wrapper driven at its ports
iverilog -g2012 -DFUNCTIONAL -s rgb_sram_compact_tb -o "$work/rgb_sram_compact.vvp" \
    "$root/tests/unit/rgb_compact_tb.sv" "$root/rtl/compact/rgb_sram_compact.v" "${models[@]}"

vvp -n "$work/rgb_sram_compact.vvp" +case=legal | tee "$work/rgb_sram_compact_legal.log"
if ! grep -q "^PASS$" "$work/rgb_sram_compact_legal.log" || grep -q "^ERROR" "$work/rgb_sram_compact_legal.log"; then
    status=1
fi

# Each broken access must make the wrapper's assertion print ERROR, and
# nothing may fire before it.
for case in func_read_write func_double_read func_address bist_double_read bist_address; do
    log="$work/rgb_sram_compact_$case.log"
    vvp -n "$work/rgb_sram_compact.vvp" +case=$case | tee "$log"
    if ! grep -q "^PASS$" "$log"; then
        status=1
    fi
    if ! sed -n "/^violation $case\$/,\$p" "$log" | grep -q "^ERROR: .*rgb_sram_compact\.v:"; then
        echo "rgb_sram_compact $case: the access rule assertion did not fire"
        status=1
    fi
    if sed -n "0,/^violation $case\$/p" "$log" | grep -q "^ERROR"; then
        echo "rgb_sram_compact $case: ERROR before the broken access"
        status=1
    fi
done

# buffer control in normal operation, then BIST
for lanes in 1 2; do
    iverilog -g2012 -DFUNCTIONAL -s rgb_compact_tb -P rgb_compact_tb.LANES=$lanes -o "$work/rgb_compact_$lanes.vvp" \
        "$root/tests/unit/rgb_compact_tb.sv" "$root/rtl/compact/rgb_ctrl_compact.v" \
        "$root/rtl/compact/rgb_sram_compact.v" "$root/rtl/compact/mbist_compact.v" \
        "$root/rtl/lane_sched.v" "$root/rtl/lane_sram.v" "${models[@]}" \
        "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    vvp -n "$work/rgb_compact_$lanes.vvp" +seed=$((seed + lanes)) | tee "$work/rgb_compact_$lanes.log"
    # failed immediate assertions print ERROR and carry on
    if ! grep -q "^PASS$" "$work/rgb_compact_$lanes.log" || grep -q "^ERROR" "$work/rgb_compact_$lanes.log"; then
        status=1
    fi
done
exit $status
