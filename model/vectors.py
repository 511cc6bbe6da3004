"""Deterministic gate sets for the unit vectors and the self-test."""
import math
import random

from model.tables import SLOT


def tone(amplitude, bins, phase=0.0, start=0):
    # bins: Doppler frequency in DFT bins of the 40-slot grid
    omega = 2 * math.pi * bins / 40
    return [(int(round(amplitude * math.cos(omega * (s + start) + phase))),
             int(round(amplitude * math.sin(omega * (s + start) + phase)))) for s in SLOT]


def add(*signals):
    return [(max(-32768, min(32767, sum(s[p][0] for s in signals))),
             max(-32768, min(32767, sum(s[p][1] for s in signals)))) for p in range(16)]


def noise(rng, amplitude):
    return [(rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude)) for _ in range(16)]


def lane_gates():
    """Returns (description, x, passes, notch) tuples."""
    rng = random.Random(0x5EED)
    gates = [
        ("zero", [(0, 0)] * 16, 4, 1),
        ("clutter 1000", [(1000, 0)] * 16, 4, 1),
        ("clutter full scale", [(32767, -32768)] * 16, 4, 1),
        ("clutter full scale, notch 0", [(-32768, 32767)] * 16, 4, 0),
        ("impulse at pulse 5", [(30000, 0) if p == 5 else (0, 0) for p in range(16)], 4, 1),
        ("impulse at pulse 0, one pass", [(0, -30000) if p == 0 else (0, 0) for p in range(16)], 1, 1),
    ]
    for bins in (-19.5, -12, -6, 3.5, 4, 12, 13, 19):
        gates.append((f"tone {bins} bins", tone(12000, bins, 0.7), 4, 1))
    for bins in (5, -14):
        gates.append((f"clutter plus tone {bins} bins",
                      add([(20000, 5000)] * 16, tone(3000, bins, 1.1), noise(rng, 100)), 4, 1))
    for passes in (1, 2, 3, 4):
        for notch in (0, 1):
            gates.append((f"random full scale, {passes} passes, notch {notch}",
                          noise(rng, 32767), passes, notch))
    gates.append(("alternating extremes", [(32767, -32768) if p % 2 else (-32768, 32767) for p in range(16)], 4, 1))
    gates.append(("small random", noise(rng, 3), 4, 1))
    return gates


def estimator_inputs():
    """Returns (description, x, v) tuples beyond the lane gates' own results."""
    rng = random.Random(0xE57)
    cases = [
        ("all zero", [(0, 0)] * 16, [(0, 0)] * 16),
        ("v zero, x nonzero", [(5000, -7000)] * 16, [(0, 0)] * 16),
        ("full scale v", [(32767, 32767)] * 16, [(-32768, -32768)] * 16),
        ("single sample", [(1, 0)] * 16, [(1, 0)] + [(0, 0)] * 15),
    ]
    for bins in (-20, -19.9, -15, -10.5, -10, -5, -0.3, 0, 0.3, 5, 9.9, 10, 10.1, 15, 19.9):
        v = add(tone(10000, bins, 0.3), noise(rng, 300))
        cases.append((f"tone {bins} bins with noise", add(v, noise(rng, 2000)), v))
    for scale in (1, 30, 1000, 32767):
        cases.append((f"random scale {scale}", noise(rng, scale), noise(rng, scale)))
    return cases
