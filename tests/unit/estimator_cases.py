#!/usr/bin/env python3
"""Extra estimator records from the model, in the format of model/dump.py's est.hex.

The cases reach what the model's own set leaves out: every pair of R1 and R2
angles (so the velocity unfolding and both clamps), R1 and R2 parts at the
CORDIC scaling boundaries, and single nonzero pairs.
"""
import argparse
import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))

from model.dump import estimator_record  # noqa: E402


def clamp16(value):
    return max(-32768, min(32767, value))


def staggered(rng, amplitude, step_even, step_odd, noise):
    # phase steps alternate, so R1 and R2 take independent angles
    v = []
    phase = rng.uniform(0, 2 * math.pi)
    for p in range(16):
        z = amplitude * cmath.exp(1j * phase)
        v.append((clamp16(round(z.real) + rng.randint(-noise, noise)),
                  clamp16(round(z.imag) + rng.randint(-noise, noise))))
        phase += step_even if p % 2 == 0 else step_odd
    return v


def random_samples(rng, scale):
    return [(rng.randint(-scale, scale), rng.randint(-scale, scale)) for _ in range(16)]


def one_pair(first, second, at):
    v = [(0, 0)] * 16
    v[at] = first
    v[at + 1] = second
    return v


def cases(count, seed):
    rng = random.Random(seed)
    out = []
    for n in range(count):
        amplitude = int(2 ** rng.uniform(0, 15))
        noise = rng.choice((0, 1, 30, amplitude // 8, amplitude // 3, amplitude))
        v = staggered(rng, amplitude, rng.uniform(-math.pi, math.pi), rng.uniform(-math.pi, math.pi), noise)
        x = random_samples(rng, rng.choice((0, 1, 300, 32767)))
        out.append((f"staggered tone {n}, amplitude {amplitude}", x, v))

    # R1 or R2 parts at 2^20 and 2^21 - 1 and their negatives
    for a, c in ((1024, 1024), (-1024, 1024), (1024, -1024), (-2048, 1024), (32767, 64), (-32767, 64),
                 (2047, 1025), (-2047, 1025), (-1, 1), (1, 1), (-32768, -32768), (-32768, 32767)):
        for at in (0, 1):
            out.append((f"pair {at}: {a} x {c} real", random_samples(rng, 100), one_pair((a, 0), (c, 0), at)))
            out.append((f"pair {at}: {a} x {c} imaginary", random_samples(rng, 100),
                        one_pair((0, a), (c, 0), at)))
    for at in range(15):
        out.append((f"random pair at {at}", random_samples(rng, 32767),
                    one_pair((rng.randint(-32768, 32767), rng.randint(-32768, 32767)),
                             (rng.randint(-32768, 32767), rng.randint(-32768, 32767)), at)))
    for scale in (1, 2, 7, 100, 4000, 32767):
        for _ in range(4):
            out.append((f"random scale {scale}", random_samples(rng, scale), random_samples(rng, scale)))
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("out", help="output file")
    parser.add_argument("--count", type=int, default=300, help="staggered tones (default 300)")
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()
    lines = []
    records = cases(args.count, args.seed)
    for description, x, v in records:
        lines += estimator_record(description, x, v)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(len(records))


if __name__ == "__main__":
    main()
