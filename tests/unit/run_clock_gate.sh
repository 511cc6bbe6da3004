#!/bin/bash
# Clock gate unit test with the kit's gate cell model
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${UNIT_RTL:-$root/rtl}
work=${UNIT_WORK:-$root/build/unit/clock_gate}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$work"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
    --top-module clock_gate_tb -Mdir "$work/obj" -o clock_gate_tb \
    "$root/tests/unit/clock_gate_tb.sv" "$rtl/clock_gate.v" \
    "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" > "$work/verilator.log" 2>&1 \
    || { cat "$work/verilator.log"; exit 1; }

"$work/obj/clock_gate_tb" | tee "$work/clock_gate.log"
grep -q "^PASS clock_gate$" "$work/clock_gate.log"
