#!/usr/bin/env python3
"""Self-test of the reference model against independent references."""
import math
import os
import random
import sys
import time

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")
sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

import numpy as np  # noqa: E402

from model import estimators, lane, packets, receiver, tables  # noqa: E402
from model.arith import wrap  # noqa: E402
from model.buffer import READ_ORDER, RangeGateBuffer  # noqa: E402
from model.framing import Framer, RxConfig  # noqa: E402
from model.gen_cases import simulate  # noqa: E402
from model.stimulus import Scenario, Target, Pulse, pulse_samples  # noqa: E402


def as_complex(words):
    return np.array([complex(a, b) for a, b in words])


def random_words(rng, count, scale):
    return [(rng.randint(-scale, scale), rng.randint(-scale, scale)) for _ in range(count)]


def test_tables():
    assert tables.NCO_SINE[0] == 101 and tables.NCO_SINE[255] == 32767
    assert tables.WINDOW == [2668, 3769, 7905, 11926, 18877, 23462, 29156, 31620,
                             32721, 31620, 27483, 23462, 16512, 11926, 6233, 3769]
    assert tables.W5_COS == [16384, 5063, -13255, -13255, 5063]
    assert tables.W5_SIN == [0, 15582, 9630, -9630, -15582]
    assert tables.W8X_COS == [13107, 9268, 0, -9268, -13107, -9268, 0, 9268]
    assert tables.ATAN_TABLE == [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0]
    assert sum(tables.CFIR_TAPS) == 32768
    assert tables.CORDIC_GAIN == 19898 and tables.WIDTH_SCALE == 45426


def test_cfir_design():
    import model.design_cfir as design
    assert list(design.design()) == tables.CFIR_TAPS


def test_forward_transform():
    rng = random.Random(1)
    worst = 0
    for _ in range(50):
        # every slot filled, which no gate reaches, so keep clear of saturation
        g = random_words(rng, 40, 4000)
        spec = lane.stage_f2(lane.stage_f1(g))
        reference = np.fft.fft(as_complex(g)) / 8
        error = as_complex(spec) - reference
        worst = max(worst, np.abs(error.real).max(), np.abs(error.imag).max())
    assert worst <= 1.5, f"forward transform off by {worst:.2f} LSB"


def test_inverse_transform():
    # I1 rounds to a quarter of the 5-point sum and I2 scales by 0.8, so the
    # TEMP rounding reaches the grid nearly unchanged
    rng = random.Random(2)
    errors = []
    for _ in range(50):
        spec = random_words(rng, 40, 1000)
        grid = lane.stage_i2(lane.stage_i1(spec))
        error = as_complex(grid) - np.fft.ifft(as_complex(spec)) * 40 * 0.2
        errors += list(error.real) + list(error.imag)
    errors = np.array(errors)
    assert np.sqrt(np.mean(errors ** 2)) <= 1.2, f"inverse transform rms error {errors.std():.2f} LSB"
    assert np.abs(errors).max() <= 5, f"inverse transform off by {np.abs(errors).max():.2f} LSB"


def test_round_trip():
    rng = random.Random(3)
    errors = []
    for _ in range(50):
        u = random_words(rng, 40, 4000)
        back = lane.stage_i2(lane.stage_i1(lane.stage_f2(lane.stage_f1(u))))
        errors += [a - c for (a, b), (c, d) in zip(u, back)] + [b - d for (a, b), (c, d) in zip(u, back)]
    errors = np.array(errors)
    assert np.sqrt(np.mean(errors ** 2)) <= 1.2, f"round trip rms error {errors.std():.2f} LSB"
    assert np.abs(errors).max() <= 5, f"round trip off by {np.abs(errors).max()} LSB"


def test_crc():
    assert packets.crc8(b"123456789") == 0xF4


def test_interface_examples():
    assert packets.read_packet(0x00) == bytes.fromhex("7E 02 01 00 C3")
    assert packets.read_data_packet(0x00, 0x52535001) == bytes.fromhex("7E 81 05 00 52 53 50 01 9A")


def test_packet_round_trip():
    rng = random.Random(4)
    stream = b""
    sent = []
    for _ in range(200):
        fields = [rng.choice([0x7E, 0x7D, rng.randint(0, 255)]) for _ in range(2)]
        fields += [rng.choice([0x7E7D, 0x7D7E, rng.randint(0, 65535)]) for _ in range(4)]
        stream += packets.moment_packet(*fields) + bytes([rng.randint(0, 0x7C)])
        sent.append((packets.MOMENT, packets.moment_payload(*fields)))
    assert packets.decode(stream) == sent
    broken = bytearray(packets.write_packet(3, 0x7E7E7D7D))
    broken[-1] ^= 1
    assert packets.decode(bytes(broken)) == [("error", "check")]
    assert packets.decode(bytes.fromhex("7E 02 7E 02 01 00 C3")) == [("error", "truncated"), (2, b"\x00")]


def test_notch():
    rng = random.Random(11)
    for width in (0, 1):
        spec = random_words(rng, 40, 30000)
        out = np.array([complex(*w) for w in lane.notch(spec, width)])
        values = as_complex(spec)
        want = values.copy()
        for k0 in range(0, 40, 8):
            reach = 1 + width
            left = values[(k0 - reach) % 40]
            right = values[(k0 + reach) % 40]
            for j in range(1, 2 * reach):
                ramp = left + (right - left) * j / (2 * reach)
                want[(k0 - reach + j) % 40] = complex(math.floor(ramp.real), math.floor(ramp.imag))
        assert np.array_equal(out, want), f"notch width {width} differs in bins {np.nonzero(out != want)[0]}"


def windowed_power(x):
    return estimators.power_sum(lane.window(x))


def test_clutter_suppression():
    for clutter in [(20000, 7000), (-32768, 32767), (1234, -30000), (500, 0)]:
        x = [clutter] * 16
        r0 = estimators.lags(lane.run_gate(x, 4, 1))[0]
        before = windowed_power(x)
        assert r0 * 1000 <= before, f"clutter {clutter} suppressed only {10 * math.log10(before / r0):.1f} dB"


def test_weather_velocity():
    # clutter plus weather through the stimulus, receiver, framing, lane and estimators
    for bins in (-19.5, -13, -12, -5, -4, 4, 5, 12, 13, 19.5):
        delta = round(bins / 40 * 2 ** 32) & 0xFFFFFFFF
        pulses = [Pulse(1500, 3, 0)] + [Pulse(1000 if p % 2 == 0 else 1500, 2 if p % 2 == 0 else 3, 0)
                                        for p in range(16)]
        scenario = Scenario(gates=8, t1=1000, t2=1500, tolerance=4, seed=5, noise=20,
                            targets=[Target(0, 8, 6000, 0, 0x12345678), Target(0, 8, 1500, delta, 0)],
                            pulses=pulses)
        dwells = simulate(scenario)[0]
        assert len(dwells) == 1
        payload = bytes.fromhex(dwells[0]["lines"][6])
        velocity = wrap(int.from_bytes(payload[8:10], "big"), 16)
        want = bins / 40 * 65536
        assert abs(velocity - want) <= 0.02 * 65536, f"{bins} bins: velocity {velocity}, want {want:.0f}"


def test_cordic():
    # the rounded arctangent table alone accounts for up to 3.5 LSB, and
    # vectors below 2^16 lose resolution because they are never scaled up
    rng = random.Random(6)
    errors = []
    for _ in range(3000):
        radius = rng.uniform(2 ** 16, 2 ** 39)
        theta = rng.uniform(-math.pi, math.pi)
        a = int(radius * math.cos(theta))
        b = int(radius * math.sin(theta))
        angle, magnitude = estimators.cordic(a, b)
        want = math.atan2(b, a) / (2 * math.pi) * 65536
        error = (angle - want + 32768) % 65536 - 32768
        errors.append(abs(error))
        assert abs(error) <= 4, f"angle of ({a}, {b}) is {angle}, want {want:.1f}"
        assert abs(magnitude - math.hypot(a, b)) <= 2e-4 * math.hypot(a, b) + 2 ** max(0, a.bit_length() - 19, b.bit_length() - 19)
    assert sum(errors) / len(errors) <= 1.0, f"mean angle error {sum(errors) / len(errors):.2f} LSB"
    assert sum(e <= 2 for e in errors) >= 0.9 * len(errors)


def test_log():
    rng = random.Random(7)
    assert estimators.log2_fixed(0) == 0
    for _ in range(5000):
        x = rng.randint(1, (1 << rng.randint(1, 40)) - 1)
        exact = 256 * math.log2(x)
        value = estimators.log2_fixed(x)
        assert -0.5 <= exact - value <= 256 * math.log2(1 + 1 / 64) + 0.5, f"L({x}) = {value}, log2 gives {exact:.2f}"


def test_isqrt():
    rng = random.Random(8)
    for _ in range(2000):
        n = rng.randint(0, 1 << rng.randint(0, 50))
        assert estimators.isqrt(n) == math.isqrt(n)


def test_velocity_unfolding():
    for want in range(-32000, 32001, 1000):
        a1 = wrap(2 * want, 16)
        a2 = wrap(3 * want, 16)
        assert abs(estimators.velocity(a1, a2) - want) <= 1


def literal_cic(samples, nco_freq):
    # the spec's 35-bit registers, updated one by one
    mask = (1 << 35) - 1
    out = []
    for part in (0, 1):
        i1 = i2 = i3 = i4 = 0
        z = [0, 0, 0, 0]
        values = []
        for n, x in enumerate(samples):
            p = ((n * nco_freq) & 0xFFFFFFFF) >> 22
            mixed = (x * receiver.COSINE10[p] + 4096) >> 13 if part == 0 else (x * -receiver.SINE10[p] + 4096) >> 13
            i4, i3, i2, i1 = (i4 + i3) & mask, (i3 + i2) & mask, (i2 + i1) & mask, (i1 + mixed) & mask
            if n % 25 == 24:
                d1 = (i4 - z[0]) & mask
                d2 = (d1 - z[1]) & mask
                d3 = (d2 - z[2]) & mask
                d4 = (d3 - z[3]) & mask
                z = [i4, d1, d2, d3]
                values.append(max(-32768, min(32767, (wrap(d4, 35) + (1 << 18)) >> 19)))
        out.append(values)
    return list(zip(*out))


def test_receiver_cic():
    rng = random.Random(9)
    samples = [rng.randint(-8192, 8191) for _ in range(1200)]
    for nco in (0x40000000, 0x3A5E2C17, 0):
        cic = []
        gates = receiver.pulse_gates(samples, nco, 12, cic_out=cic)
        assert cic == literal_cic(samples, nco)
        direct = []
        for g in range(12):
            total = [sum(h * cic[4 * g + 3 - k][part] for k, h in enumerate(tables.CFIR_TAPS) if 4 * g + 3 - k >= 0)
                     for part in (0, 1)]
            direct.append(tuple(max(-32768, min(32767, (t + 16384) >> 15)) for t in total))
        assert gates == direct


def test_receiver_tone():
    scenario = Scenario(gates=8, nco=0x40000000, noise=0, targets=[Target(0, 8, 4000, 0, 0x2000_0000)])
    y = receiver.pulse_gates(pulse_samples(scenario, 0, 0, 800), scenario.nco, 8)
    for i, q in y[6:]:
        assert abs(math.atan2(q, i) - math.pi / 4) < 0.01
        assert abs(math.hypot(i, q) - 4000 / 2 * 32767 / 8192 * 25 ** 4 / 2 ** 19) < 0.01 * 6000


def test_receiver_stream():
    rng = random.Random(10)
    pulses = [[rng.randint(-8192, 8191) for _ in range(length)] for length in (450, 800, 120, 799)]
    seen = []
    front = receiver.Receiver(0x40000000, 8, lambda pulse, gate, i, q: seen.append((pulse, gate, i, q)))
    for _ in range(30):
        front.push(rng.randint(-8192, 8191), 0)
    for samples in pulses:
        for n, x in enumerate(samples):
            front.push(x & 0x3FFF, n == 0)
    front.flush()
    want = [(k, g, i, q) for k, samples in enumerate(pulses)
            for g, (i, q) in enumerate(receiver.pulse_gates(samples, 0x40000000, 8))]
    assert seen == want
    assert [len([s for s in seen if s[0] == k]) for k in range(4)] == [4, 8, 1, 7]


def clutter_phases(nco_restart, tx_restart, intervals, nco=0x3A5E2C17):
    """Phase of a fixed target in gate 3 over successive pulses."""
    scenario = Scenario(gates=4, nco=nco, noise=0, targets=[Target(0, 4, 4000, 0, 0x1000_0000)])
    phases = []
    time_samples = 0
    nco_phase = 0
    for k, interval in enumerate(intervals):
        if nco_restart:
            nco_phase = 0
        carrier = 0 if tx_restart else nco * time_samples
        samples = pulse_samples(scenario, k, 0, 400, carrier_start=carrier)
        i, q = receiver.pulse_gates(samples, nco, 4, phase_start=nco_phase)[3]
        phases.append(math.atan2(q, i))
        nco_phase = (nco_phase + interval * nco) & 0xFFFFFFFF
        time_samples += interval
    spread = max(abs(math.remainder(a - phases[0], 2 * math.pi)) for a in phases)
    return math.degrees(spread)


def test_nco_phase_continuity():
    # intervals one sample off a nominal 500 / 750, which hold a fractional
    # number of NCO cycles; fixed clutter must keep its phase when the NCO
    # and the transmitter's IF agree on whether they run on or restart
    intervals = [499, 751] * 4
    assert clutter_phases(0, 0, intervals) < 1.0
    assert clutter_phases(1, 1, intervals) < 1.0
    assert clutter_phases(1, 0, intervals) > 30.0
    assert clutter_phases(0, 1, intervals) > 30.0


def test_framer():
    registers = RxConfig(gates=4, t1=1000, t2=1500, tolerance=2)
    framer = Framer(registers)
    assert framer.sync(None) == (0, [])
    assert framer.sync(1500) == (0, [])
    assert framer.sync(1001) == (1, [])
    for p in range(2, 16):
        assert framer.sync(1500 if p % 2 == 0 else 1000) == (p, [])
    assert framer.sync(1502) == (0, [("done", 4)])
    assert framer.sync(999) == (1, [])
    assert framer.sync(1503) == (0, [("dropped",)])
    assert framer.sync(1000) == (1, [])
    assert framer.rx_reset() == [("dropped",)]
    assert framer.sync(1500) == (0, [])
    registers.gates = 12
    assert framer.sync(1000) == (1, [])
    assert framer.sync(1200) == (0, [("dropped",)])
    assert framer.sync(1000) == (0, [])


def test_buffer_order():
    memory = RangeGateBuffer()
    for p in range(16):
        memory.write(p, 9, 0x1000 * p + 9)
    dwell = memory.dwell_done(10, 4, 1)
    assert [p for p, _ in memory.read_gate(dwell, 9)] == READ_ORDER
    assert all(word == 0x1000 * p + 9 for p, word in memory.read_gate(dwell, 9))


def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
    passed = failed = 0
    start = time.time()
    for name, function in tests:
        try:
            function()
        except AssertionError as error:
            failed += 1
            print(f"FAIL {name}: {error}")
        else:
            passed += 1
            print(f"ok   {name}")
    print(f"({time.time() - start:.1f} s)")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
