#!/usr/bin/env python3
"""Writes unit-level test vectors from the model.

Every file holds one value per line in hex, with // comment lines that
$readmemh skips. Complex words are {I[15:0], Q[15:0]} in 8 hex digits.

lane/gate_NN.hex  one gate through the clutter-filter lane, 1010 values:
    passes, notch width, x(p) for p = 0..15, u(p) (MEAS order), then four
    pass blocks of 240 values each: the forward transform's input g(n) for
    n = 0..39, F1 (TEMP 0..39), F2 (SPEC 0..39), notch (SPEC 0..39), I1
    (TEMP 0..39), I2 (GRID 0..39), all by region offset.  Blocks of passes
    that do not run are zero.  Last the 16 results v(p).
lane/lane.hex     all gates' records back to back; lane/index.txt lists them.

est/gate_NN.hex   one gate through the estimators, 48 values:
    x(p) (16), v(p) (16), then 40-bit two's complement in 10 hex digits: PU,
    R0, R1 real, R1 imaginary, R2 real, R2 imaginary; then L(PU), L(R0),
    CORDIC magnitude of R1 (40 bits), L(|R1|), angle of R1, angle of R2
    (16-bit BAM), and the moments POWER, CLUTTER_RATIO, WIDTH, VELOCITY
    (16 bits each, 4 hex digits).
est/est.hex       all records back to back; est/index.txt lists them.

rx/pulse_NN.adc   ADC samples of one pulse: {sync, data[13:0]} in 4 hex
    digits, the sync sample first and 100 G samples in all.
rx/pulse_NN.cic   CIC outputs c(m), {I, Q}, m = 0..4G-1.
rx/pulse_NN.gates gate samples {y_I(g), y_Q(g)}, g = 0..G-1.
rx/index.txt      NCO_FREQ and G of each pulse.
"""
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import estimators, lane, receiver, stimulus, vectors  # noqa: E402
from model.arith import pack_iq  # noqa: E402

DEFAULT_OUT = "/var/cache/photinia/scratch/vectors"


def hex40(value):
    return f"{value & (1 << 40) - 1:010X}"


def hex16(value):
    return f"{value & 0xFFFF:04X}"


def words(values):
    return [f"{pack_iq(i, q):08X}" for i, q in values]


def lane_record(description, x, passes, notch):
    trace = {}
    v = lane.run_gate(x, passes, notch, trace)
    lines = [f"// {description}", "// passes", f"{passes:08X}", "// notch width", f"{notch:08X}",
             "// x(p)"] + words(x) + ["// u(p)"] + words(trace["u"])
    for number in range(4):
        if number < len(trace["passes"]):
            stages = trace["passes"][number]
            for name, label in (("g", "grid input g(n)"), ("f1", "F1, TEMP"), ("f2", "F2, SPEC"),
                                ("notch", "notch, SPEC"), ("i1", "I1, TEMP"), ("i2", "I2, GRID")):
                lines.append(f"// pass {number + 1} {label}")
                lines += words(stages[name])
        else:
            lines.append(f"// pass {number + 1} not run")
            lines += ["00000000"] * 240
    lines += ["// v(p)"] + words(v)
    return lines, v


def estimator_record(description, x, v):
    detail = {}
    power, clutter, width, velocity = estimators.gate_moments(x, v, detail)
    lines = [f"// {description}", "// x(p)"] + words(x) + ["// v(p)"] + words(v)
    lines += ["// PU, R0, R1 re, R1 im, R2 re, R2 im"]
    lines += [hex40(detail["pu"]), hex40(detail["r0"]), hex40(detail["r1"][0]), hex40(detail["r1"][1]),
              hex40(detail["r2"][0]), hex40(detail["r2"][1])]
    lines += ["// L(PU), L(R0), |R1|, L(|R1|), angle R1, angle R2"]
    lines += [hex16(detail["l_pu"]), hex16(detail["l_r0"]), hex40(detail["r1_mag"]), hex16(detail["l_r1"]),
              hex16(detail["r1_angle"]), hex16(detail["r2_angle"])]
    lines += ["// POWER, CLUTTER_RATIO, WIDTH, VELOCITY"]
    lines += [hex16(power), hex16(clutter), hex16(width), hex16(velocity)]
    return lines


def write(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def dump_lane(out):
    folder = os.path.join(out, "lane")
    os.makedirs(folder, exist_ok=True)
    everything = []
    index = []
    results = []
    for number, (description, x, passes, notch) in enumerate(vectors.lane_gates()):
        lines, v = lane_record(description, x, passes, notch)
        write(os.path.join(folder, f"gate_{number:02d}.hex"), lines)
        everything += lines
        index.append(f"{number:2d} passes {passes} notch {notch}  {description}")
        results.append((description, x, v))
    write(os.path.join(folder, "lane.hex"), everything)
    write(os.path.join(folder, "index.txt"), index)
    return results


def dump_estimators(out, lane_results):
    folder = os.path.join(out, "est")
    os.makedirs(folder, exist_ok=True)
    cases = [(f"lane gate {n}: {d}", x, v) for n, (d, x, v) in enumerate(lane_results)]
    cases += vectors.estimator_inputs()
    everything = []
    index = []
    for number, (description, x, v) in enumerate(cases):
        lines = estimator_record(description, x, v)
        write(os.path.join(folder, f"gate_{number:02d}.hex"), lines)
        everything += lines
        index.append(f"{number:2d}  {description}")
    write(os.path.join(folder, "est.hex"), everything)
    write(os.path.join(folder, "index.txt"), index)


def dump_receiver(out):
    folder = os.path.join(out, "rx")
    os.makedirs(folder, exist_ok=True)
    index = []
    for number, (description, samples, nco, gates) in enumerate(stimulus.receiver_pulses()):
        cic = []
        y = receiver.pulse_gates(samples, nco, gates, cic_out=cic)
        adc = [f"{(1 << 14 if n == 0 else 0) | (s & 0x3FFF):04X}" for n, s in enumerate(samples[:100 * gates])]
        write(os.path.join(folder, f"pulse_{number:02d}.adc"), adc)
        write(os.path.join(folder, f"pulse_{number:02d}.cic"), words(cic))
        write(os.path.join(folder, f"pulse_{number:02d}.gates"), words(y))
        index.append(f"{number:2d} nco {nco:08X} gates {gates}  {description}")
    write(os.path.join(folder, "index.txt"), index)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("out", nargs="?", default=DEFAULT_OUT, help=f"output folder (default {DEFAULT_OUT})")
    parser.add_argument("--only", choices=["lane", "est", "rx"], action="append",
                        help="write only these parts (repeatable)")
    args = parser.parse_args()
    parts = args.only or ["lane", "est", "rx"]
    lane_results = dump_lane(args.out) if ("lane" in parts or "est" in parts) else []
    if "est" in parts:
        dump_estimators(args.out, lane_results)
    if "rx" in parts:
        dump_receiver(args.out)
    print(f"vectors written to {args.out}")


if __name__ == "__main__":
    main()
