"""Clutter-filter lane, stage by stage."""
from model.arith import rnd, sat16
from model.tables import (NOTCH_BINS, SLOT, SLOTS, W5_COS, W5_SIN, W8_COS, W8_SIN, W8X_COS,
                          W8X_SIN, WINDOW)

# Good-Thomas index maps
GRID_INDEX = [[(8 * n1 + 5 * n2) % SLOTS for n2 in range(8)] for n1 in range(5)]
SPEC_INDEX = [[(16 * k1 + 25 * k2) % SLOTS for k2 in range(8)] for k1 in range(5)]


def window(x):
    return [(rnd(i * w, 16), rnd(q * w, 16)) for (i, q), w in zip(x, WINDOW)]


def grid_input(u, grid):
    g = list(grid) if grid is not None else [(0, 0)] * SLOTS
    for p, s in enumerate(SLOT):
        g[s] = u[p]
    return g


def _sum(terms, cos, sin, sign, shift):
    # sign -1 takes the forward twiddle (C, -S), +1 the inverse (C, +S)
    re = 0
    im = 0
    for (a, b), m in terms:
        c = cos[m]
        d = sign * sin[m]
        re += a * c - b * d
        im += a * d + b * c
    return sat16(rnd(re, shift)), sat16(rnd(im, shift))


def stage_f1(g):
    temp = [None] * SLOTS
    for n2 in range(8):
        for k1 in range(5):
            terms = [(g[GRID_INDEX[n1][n2]], (n1 * k1) % 5) for n1 in range(5)]
            temp[8 * k1 + n2] = _sum(terms, W5_COS, W5_SIN, -1, 15)
    return temp


def stage_f2(temp):
    spec = [None] * SLOTS
    for k1 in range(5):
        for k2 in range(8):
            terms = [(temp[8 * k1 + n2], (n2 * k2) % 8) for n2 in range(8)]
            spec[SPEC_INDEX[k1][k2]] = _sum(terms, W8_COS, W8_SIN, -1, 16)
    return spec


def stage_i1(spec):
    temp = [None] * SLOTS
    for k2 in range(8):
        for n1 in range(5):
            terms = [(spec[SPEC_INDEX[k1][k2]], (n1 * k1) % 5) for k1 in range(5)]
            temp[8 * n1 + k2] = _sum(terms, W5_COS, W5_SIN, 1, 16)
    return temp


def stage_i2(temp):
    grid = [None] * SLOTS
    for n1 in range(5):
        for n2 in range(8):
            terms = [(temp[8 * n1 + k2], (n2 * k2) % 8) for k2 in range(8)]
            grid[GRID_INDEX[n1][n2]] = _sum(terms, W8X_COS, W8X_SIN, 1, 14)
    return grid


def notch(spec, width):
    out = list(spec)
    for k0 in NOTCH_BINS:
        if width:
            left = spec[(k0 - 2) % SLOTS]
            right = spec[(k0 + 2) % SLOTS]
            for j in (1, 2, 3):
                out[(k0 - 2 + j) % SLOTS] = tuple(lo + (((hi - lo) * j) >> 2) for lo, hi in zip(left, right))
        else:
            left = spec[(k0 - 1) % SLOTS]
            right = spec[(k0 + 1) % SLOTS]
            out[k0] = tuple((lo + hi) >> 1 for lo, hi in zip(left, right))
    return out


def clamp_passes(passes):
    passes &= 7
    return 1 if passes == 0 else min(passes, 4)


def run_gate(x, passes, notch_width, trace=None):
    """Filters one gate's 16 samples and returns v(p) in pulse order.

    With a trace dict, every stage output is recorded for the unit vectors.
    """
    passes = clamp_passes(passes)
    u = window(x)
    if trace is not None:
        trace["u"] = u
        trace["passes"] = []
    grid = None
    for _ in range(passes):
        g = grid_input(u, grid)
        temp_f = stage_f1(g)
        spec = stage_f2(temp_f)
        spec_n = notch(spec, notch_width & 1)
        temp_i = stage_i1(spec_n)
        grid = stage_i2(temp_i)
        if trace is not None:
            trace["passes"].append({"g": g, "f1": temp_f, "f2": spec, "notch": spec_n,
                                    "i1": temp_i, "i2": grid})
    v = [grid[s] for s in SLOT]
    if trace is not None:
        trace["v"] = v
    return v
