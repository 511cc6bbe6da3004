#!/bin/bash
# Clutter-filter lane unit test on Verilator against the model's lane vectors
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${UNIT_WORK:-$root/build/unit/cf_lane}
seed=${SEED:-1}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$work"

python3 "$root/model/dump.py" "$work/vectors" --only lane > /dev/null
gates=$(wc -l < "$work/vectors/lane/index.txt")

verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
    --top-module cf_lane_tb -Mdir "$work/obj" -o cf_lane_tb \
    "$root/tests/unit/cf_lane_tb.sv" \
    "$root/rtl/cf_lane.v" "$root/rtl/cf_seq.v" "$root/rtl/cf_cmac.v" "$root/rtl/cf_notch.v" \
    "$root/rtl/lane_sram.v" "$root/rtl/clock_gate.v" \
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" > "$work/verilator.log" 2>&1 \
    || { cat "$work/verilator.log"; exit 1; }

"$work/obj/cf_lane_tb" +vectors="$work/vectors/lane/lane.hex" +gates="$gates" +seed="$seed" \
    | tee "$work/cf_lane.log"
grep -q "^PASS cf_lane$" "$work/cf_lane.log"
