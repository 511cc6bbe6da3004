#!/bin/bash
# Receiver unit test against the model: tests/unit/run_rx_chain.sh [output folder]
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=${1:-${UNIT_WORK:-$ROOT/build/rx/unit}}
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$OUT"

# the NCO table in rx_nco.v against model/tables.py
python3 "$ROOT/scripts/gen_rx_tables.py" --check

# model vectors
python3 "$ROOT/model/dump.py" "$OUT/vectors" --only rx

# stimulus and expected results
python3 - "$ROOT" "$OUT" <<'EOF'
import os
import sys

root, out = sys.argv[1], sys.argv[2]
sys.path.insert(0, root)

from model import receiver  # noqa: E402
from model.arith import pack_iq  # noqa: E402
from model.framing import Framer, RxConfig  # noqa: E402
from model.stimulus import Scenario, Target, pulse_samples  # noqa: E402


def words(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


def write(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# single pulses, each restarting PROVISIONAL at pulse 0 with its own registers,
# and with NCO_MODE.RESTART set, so each starts at NCO phase 0 as the vectors do
folder = os.path.join(out, "vectors", "rx")
stimulus, expected, cic = [], [], []
with open(os.path.join(folder, "index.txt")) as handle:
    rows = [line.split() for line in handle if line.strip()]
for row in rows:
    number, nco, gates = int(row[0]), int(row[2], 16), int(row[4])
    stem = os.path.join(folder, f"pulse_{number:02d}")
    stimulus.append(f"G {gates} 60000 90000 32 {nco:08X} 1")
    stimulus += [f"S {word:04X}" for word in words(stem + ".adc")]
    expected += [f"W 0 {g} {word:08X}" for g, word in enumerate(words(stem + ".gates"))]
    cic.append("P")
    cic += [f"{word:08X}" for word in words(stem + ".cic")]
write(os.path.join(out, "pulses.stim"), stimulus)
write(os.path.join(out, "pulses.expect"), expected)
write(os.path.join(out, "pulses.cic"), cic)

# framing run
signal = Scenario(nco=0x40000000, seed=0x2468, noise=300,
                  targets=[Target(0, 2, 5000, 0x0C000000, 0), Target(3, 6, 1500, 0x30000000, 0x40000000)])
registers = RxConfig(gates=5, t1=600, t2=900, tolerance=8, nco=0x40000000)
framer = Framer(registers)
stimulus, expected = [], []
pulse_number = 0
# NCO phase at the next sync, None while the framer hunts
nco_phase = None


def registers_line():
    return (f"G {registers.gates} {registers.t1} {registers.t2} {registers.tolerance} "
            f"{registers.nco & 0xFFFFFFFF:08X} {registers.nco_restart}")


def set_registers(**values):
    for key, value in values.items():
        setattr(registers, key, value)
    stimulus.append(registers_line())


def pulse(interval, **values):
    """One pulse of `interval` samples, the register values set before its sync."""
    global pulse_number, nco_phase
    if values:
        set_registers(**values)
    # the phase restarts at the sync leaving HUNT, and at every sync while
    # the copy of NCO_MODE.RESTART in force before it is 1
    if nco_phase is None or framer.config.nco_restart:
        nco_phase = 0
    index, events = framer.sync(pulse.previous)
    for event in events:
        expected.append(f"D {event[1]}" if event[0] == "done" else "X")
    config = framer.config
    samples = pulse_samples(signal, pulse_number, 3 * pulse_number, interval)
    for g, (i, q) in enumerate(receiver.pulse_gates(samples, config.nco, config.gates, phase_start=nco_phase)):
        expected.append(f"W {index} {g} {pack_iq(i, q):08X}")
    stimulus.extend(f"S {(1 << 14 if n == 0 else 0) | (x & 0x3FFF):04X}" for n, x in enumerate(samples))
    # every sample taken steps the phase, also past the saturated interval count
    nco_phase = (nco_phase + interval * config.nco) & 0xFFFFFFFF
    pulse.previous = interval
    pulse_number += 1


def rx_reset(cycles):
    global nco_phase
    for _ in framer.rx_reset():
        expected.append("X")
    stimulus.append(f"R {cycles}")
    pulse.previous = None
    nco_phase = None


def idle(count):
    # samples without sync, which a hunting framer throws away
    stimulus.extend(f"S {(n * 37) & 0x3FFF:04X}" for n in range(count))


def dwell(t1, t2, jitter=0):
    # 16 intervals, T1 for even pulses and T2 for odd ones, ended by the next sync
    for p in range(16):
        pulse((t2 if p % 2 else t1) + (jitter if p % 3 else -jitter))


def block(**values):
    # an incomplete interval, so the next sync enters PROVISIONAL and takes
    # the new register values
    pulse(123)
    set_registers(**values)


def check_events(mark, wanted):
    found = [line for line in expected[mark:] if line[0] != "W"]
    if found != wanted:
        raise SystemExit(f"scenario error at line {sys._getframe(1).f_lineno}: events {found}, meant {wanted}")


pulse.previous = None
stimulus.append(registers_line())
idle(37)

# HUNT takes the first sync, and a T2 interval then restarts pulse 0
mark = len(expected)
pulse(900)
dwell(600, 900, jitter=8)
pulse(608)
check_events(mark, ["D 5"])

# 608 still matches T1, and 609 misses it at pulse 2, so the started dwell drops
pulse(900)
pulse(609)
pulse(600)
check_events(mark, ["D 5", "X"])
assert framer.state == "PROVISIONAL"

# a register write in flight waits for the next pulse 0
set_registers(nco=0x3A5E2C17, gates=3)
pulse(900)
pulse(600)
pulse(123)
pulse(600)

# 100 G = T1, so every even pulse's next sync comes right after its last
# gate's sample
mark = len(expected)
block(gates=6, t1=600, t2=900, tolerance=0, nco=0x12345678)
dwell(600, 900)
# 100 G = T1 = T2, so the last gate of pulse 15 is still on its way at the
# sync that completes the dwell
block(gates=7, t1=700, t2=700, tolerance=0, nco=0x40000000)
dwell(700, 700)
# T1 equal to T2 with a tolerance: every interval near it serves as either
block(gates=5, t1=700, t2=700, tolerance=3, nco=0x7FFFFFFF)
dwell(701, 698, jitter=1)
block(gates=8, t1=600, t2=900, tolerance=8, nco=0xC0000000)
check_events(mark, ["X", "D 6", "D 7", "D 5"])

# 8 gates do not fit a 600 interval, so pulse 0 keeps restarting
mark = len(expected)
pulse(600)
pulse(600)
pulse(850)

# very short intervals in a started dwell
block(gates=5, nco=0x40000000)
pulse(600)
pulse(900)
pulse(1)
pulse(2)
pulse(600)
pulse(900)
check_events(mark, ["X"])

# rx reset in a started dwell, then a fresh start with GATES 0 acting as 1
mark = len(expected)
pulse(600)
rx_reset(20)
idle(50)
pulse(650, gates=0, nco=0x0F000000)
pulse(150)
pulse(99)
pulse(100)
check_events(mark, ["X"])

# the interval counter saturates at 131071, which matches this T1
mark = len(expected)
block(gates=5, t1=131071, t2=900, tolerance=0)
pulse(140000)
pulse(900)
pulse(600)
assert framer.state == 2

# an NCO step of one table index a sample runs through all 1024 entries
block(gates=11, t1=600, t2=900, tolerance=8, nco=0x00400000)
pulse(1100)

# GATES above 256 act as 256
block(gates=300, t1=600, t2=900, tolerance=8)
pulse(25750)
pulse(600, gates=5)
check_events(mark, ["X"])

# Intervals one sample off and a step that is no whole fraction of a cycle,
# so the phase at each sync differs from 0. NCO_MODE.RESTART takes effect
# from the sync after the pulse 0 that copies it, and so does its release.
mark = len(expected)
block(gates=5, t1=600, t2=900, tolerance=8, nco=0x3A5E2C17, nco_restart=1)
dwell(601, 899)
block(nco_restart=0)
dwell(599, 901)
block(nco_restart=1)
pulse(601)
pulse(899)
rx_reset(3)
idle(20)
pulse(601, nco_restart=0)
pulse(899)
pulse(601)
check_events(mark, ["X", "D 5", "D 5", "X"])

write(os.path.join(out, "framing.stim"), stimulus)
write(os.path.join(out, "framing.expect"), expected)
print(f"framing run: {sum(1 for s in stimulus if s[0] == 'S')} samples, "
      f"{sum(1 for e in expected if e[0] == 'W')} writes, {expected.count('X')} drops, "
      f"{sum(1 for e in expected if e[0] == 'D')} dwells done")
EOF

# build, with the clock gate cell's model taken from the kit
sed -n '/^primitive ihp_latch /,/^endprimitive/p' "$CELLS/sg13g2_udp.v" > "$OUT/cells.v"
sed -n '/^module sg13g2_slgcp_1 /,/^endmodule/p' "$CELLS/sg13g2_stdcell.v" >> "$OUT/cells.v"
iverilog -g2012 -o "$OUT/rx_chain.vvp" -s rx_chain_tb \
    "$ROOT/tests/unit/rx_chain_tb.sv" \
    "$ROOT/rtl/sync_cell.v" "$ROOT/rtl/reset_sync.v" "$ROOT/rtl/test_ctrl.v" "$ROOT/rtl/clock_gate.v" \
    "$ROOT/rtl/async_fifo.v" \
    "$ROOT/rtl/adc_capture.v" "$ROOT/rtl/rx_nco.v" "$ROOT/rtl/rx_mixer.v" "$ROOT/rtl/rx_cic.v" \
    "$ROOT/rtl/rx_cfir.v" "$ROOT/rtl/rx_pulse.v" \
    "$OUT/cells.v"

# runs
status=0
for run in pulses framing; do
    extra=()
    if [ -f "$OUT/$run.cic" ]; then
        extra=(+cic="$OUT/$run.cic")
    fi
    echo "== $run"
    if ! vvp -n "$OUT/rx_chain.vvp" +stimulus="$OUT/$run.stim" +expected="$OUT/$run.expect" "${extra[@]}" \
            > "$OUT/$run.log" 2>&1; then
        status=1
    fi
    grep -v "^VCD\|^WARNING.*timescale" "$OUT/$run.log" | tail -n 25
    if grep -q "^ERROR" "$OUT/$run.log"; then
        echo "$(grep -c "^ERROR" "$OUT/$run.log") assertion failures, see $OUT/$run.log"
        status=1
    fi
    if ! grep -q "rx_chain PASS" "$OUT/$run.log"; then
        status=1
    fi
done
if [ $status -eq 0 ]; then
    echo "run_rx_chain: PASS"
else
    echo "run_rx_chain: FAIL"
fi
exit $status
