#!/usr/bin/env python3
"""Designs the 24-tap compensation FIR and prints its Q15 taps.

The taps are typed into doc/spec.rst and rtl/rx_cfir.v; rerun this script to
check them.  Weighted least squares against the inverse of the CIC droop in
the pass band (0 to 0.4 MHz) and zero in the stop band (0.6 to 2 MHz), at the
CIC's output rate of 4 MS/s.
"""
import numpy as np

TAPS = 24
FS_IN = 4.0e6
CIC_RATE = 100.0e6
CIC_R = 25
CIC_N = 4
PASS_EDGE = 0.4e6
STOP_EDGE = 0.6e6


def cic_response(f):
    x = np.pi * f / CIC_RATE
    with np.errstate(invalid="ignore", divide="ignore"):
        h = np.where(x == 0, 1.0, np.sin(CIC_R * x) / (CIC_R * np.sin(x)))
    return np.abs(h) ** CIC_N


def design():
    f = np.linspace(0, FS_IN / 2, 2000)
    want = np.zeros_like(f)
    weight = np.zeros_like(f)
    band = f <= PASS_EDGE
    want[band] = 1.0 / cic_response(f[band])
    weight[band] = 1.0
    stop = f >= STOP_EDGE
    weight[stop] = 10.0
    half = TAPS // 2
    n = np.arange(half) + 0.5
    basis = 2.0 * np.cos(2 * np.pi * np.outer(f / FS_IN, n))
    a = basis * weight[:, None]
    b = want * weight
    coef, *_ = np.linalg.lstsq(a, b, rcond=None)
    taps = np.concatenate([coef[::-1], coef])
    taps = taps / taps.sum()
    q = np.round(taps * 32768).astype(int)
    q[half - 1] += 32768 - q.sum()
    return q


if __name__ == "__main__":
    q = design()
    print(" ".join(str(v) for v in q))
    print("sum", q.sum())
