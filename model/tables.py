#!/usr/bin/env python3
"""Constant tables of Photinia-RSP, each computed from its formula."""
import math


def round_half_up(value):
    return math.floor(value + 0.5)


# NCO quarter-wave sine
NCO_SINE = [round_half_up(32767 * math.sin(2 * math.pi * (2 * i + 1) / 2048)) for i in range(256)]

# compensation FIR (Q15), from design_cfir.py
CFIR_TAPS = [180, 237, 77, -369, -987, -1451, -1330, -293, 1677, 4185, 6523, 7935,
             7935, 6523, 4185, 1677, -293, -1330, -1451, -987, -369, 77, 237, 180]

PULSES = 16
SLOTS = 40

# grid slot of each pulse
SLOT = [5 * (p // 2) + 2 * (p % 2) for p in range(PULSES)]

# Hamming weights at the pulse slots
WINDOW = [round_half_up(32767 * (0.54 - 0.46 * math.cos(2 * math.pi * (s + 0.5) / SLOTS))) for s in SLOT]


def twiddles(size, scale=1.0):
    cos = [round_half_up(scale * 16384 * math.cos(2 * math.pi * m / size)) for m in range(size)]
    sin = [round_half_up(scale * 16384 * math.sin(2 * math.pi * m / size)) for m in range(size)]
    return cos, sin


W5_COS, W5_SIN = twiddles(5)
W8_COS, W8_SIN = twiddles(8)
W8X_COS, W8X_SIN = twiddles(8, 0.8)

# zero-velocity bin and its replicas
NOTCH_BINS = [0, 8, 16, 24, 32]

# lane SRAM regions (word addresses)
GRID_BASE = 0
TEMP_BASE = 64
SPEC_BASE = 128
MEAS_BASE = 192
INPUT_BASE = (224, 240)

# log2 mantissa table, steps of 1/256
LOG_TABLE = [round_half_up(256 * math.log2(1 + m / 64)) for m in range(64)]

# CORDIC arctangents in 16-bit BAM
ATAN_TABLE = [round_half_up(65536 * math.atan(2.0 ** -i) / (2 * math.pi)) for i in range(16)]

# inverse CORDIC gain after 16 steps, Q15
CORDIC_GAIN = round_half_up(32768 * math.prod(1 / math.sqrt(1 + 2.0 ** (-2 * i)) for i in range(16)))

# 65536 ln 2, turns a 1/256 log2 step difference into 256^2 ln
WIDTH_SCALE = round_half_up(65536 * math.log(2))


def _rows(values, per_line=16):
    return "\n".join("  " + " ".join(str(v) for v in values[i:i + per_line])
                     for i in range(0, len(values), per_line))


def main():
    tables = [
        ("NCO_SINE", NCO_SINE),
        ("CFIR_TAPS", CFIR_TAPS),
        ("SLOT", SLOT),
        ("WINDOW", WINDOW),
        ("W5_COS", W5_COS),
        ("W5_SIN", W5_SIN),
        ("W8_COS", W8_COS),
        ("W8_SIN", W8_SIN),
        ("W8X_COS", W8X_COS),
        ("W8X_SIN", W8X_SIN),
        ("NOTCH_BINS", NOTCH_BINS),
        ("LOG_TABLE", LOG_TABLE),
        ("ATAN_TABLE", ATAN_TABLE),
        ("CORDIC_GAIN", [CORDIC_GAIN]),
        ("WIDTH_SCALE", [WIDTH_SCALE]),
    ]
    for name, values in tables:
        print(f"{name} ({len(values)})")
        print(_rows(values))


if __name__ == "__main__":
    main()
