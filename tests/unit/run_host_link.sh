#!/bin/sh
# Host link unit test on Icarus Verilog; extra arguments go to vvp (+quick skips the saturation run)
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$(mktemp -d "${TMPDIR:-/tmp}/host_link.XXXXXX")
trap 'rm -rf "$work"' EXIT

iverilog -g2012 -o "$work/host_link.vvp" \
    "$root/tests/unit/host_link_tb.sv" \
    "$root/rtl/test_ctrl.v" \
    "$root/rtl/host_rx.v" \
    "$root/rtl/host_tx.v" \
    "$root/rtl/cfg_regs.v" \
    "$root/rtl/async_fifo.v" \
    "$root/rtl/sync_cell.v" \
    "$root/rtl/reset_sync.v"

vvp -n "$work/host_link.vvp" "$@" | tee "$work/log"

# assertion failures print ERROR without stopping the run
if grep -q '^ERROR' "$work/log"; then
    echo "host_link: assertion failed"
    exit 1
fi
grep -q '^host_link: [0-9]* passed, 0 failed$' "$work/log"
