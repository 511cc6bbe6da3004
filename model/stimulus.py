"""Scenario files and the shared ADC stimulus."""
from dataclasses import dataclass, field

from model.receiver import COSINE10

MASK32 = 0xFFFFFFFF
GOLDEN = 0x9E3779B9


@dataclass
class Target:
    low: int
    high: int
    amplitude: int
    delta: int
    phase: int


@dataclass
class Pulse:
    interval: int
    slots: int
    flags: int


@dataclass
class Scenario:
    gates: int = 256
    t1: int = 60000
    t2: int = 90000
    tolerance: int = 32
    nco: int = 0x40000000
    passes: int = 4
    notch: int = 1
    seed: int = 1
    noise: int = 0
    nco_restart: int = 0
    tx_restart: int = 0
    targets: list = field(default_factory=list)
    pulses: list = field(default_factory=list)


class ScenarioError(ValueError):
    pass


SCALARS = ("gates", "t1", "t2", "tolerance", "nco", "passes", "notch", "seed", "noise", "nco_restart",
           "tx_restart")


def parse_scenario(text, name="scenario"):
    scenario = Scenario()
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.split("#", 1)[0].split()
        if not line:
            continue
        where = f"{name}:{number}"
        try:
            values = [int(v, 0) for v in line[1:]]
        except ValueError:
            raise ScenarioError(f"{where}: bad number in '{raw.strip()}'") from None
        key = line[0]
        if key in SCALARS:
            if len(values) != 1:
                raise ScenarioError(f"{where}: {key} takes one value")
            setattr(scenario, key, values[0])
        elif key == "target":
            if len(values) != 5:
                raise ScenarioError(f"{where}: target takes GLO GHI AMP DELTA PHASE")
            scenario.targets.append(Target(*values))
        elif key == "pulse":
            if len(values) != 3:
                raise ScenarioError(f"{where}: pulse takes INTERVAL SLOTS FLAGS")
            scenario.pulses.append(Pulse(*values))
        else:
            raise ScenarioError(f"{where}: unknown directive '{key}'")
    check_scenario(scenario, name)
    return scenario


def check_scenario(s, name):
    def need(condition, message):
        if not condition:
            raise ScenarioError(f"{name}: {message}")

    need(1 <= s.gates <= 256, f"gates {s.gates} outside 1..256")
    for key in ("t1", "t2", "tolerance", "nco", "passes", "notch", "seed"):
        need(0 <= getattr(s, key) <= MASK32, f"{key} is not a 32-bit value")
    need(s.seed != 0, "seed must be nonzero")
    need(0 <= s.noise <= 1024, f"noise {s.noise} outside 0..1024")
    need(s.nco_restart in (0, 1) and s.tx_restart in (0, 1), "nco_restart and tx_restart are 0 or 1")
    need(len(s.targets) <= 4, "more than 4 targets")
    for t in s.targets:
        need(0 <= t.low <= t.high <= 256, f"target gates {t.low}..{t.high} out of order or range")
        need(0 <= t.amplitude <= 8191, f"target amplitude {t.amplitude} outside 0..8191")
        need(0 <= t.delta <= MASK32 and 0 <= t.phase <= MASK32, "target phase words must be 32-bit")
    need(s.pulses, "no pulse lines")
    for p in s.pulses:
        need(1 <= p.interval <= MASK32, f"pulse interval {p.interval} must be 1 or more")
        need(0 <= p.slots <= 255, f"pulse slots {p.slots} outside 0..255")
        need(0 <= p.flags <= 15, f"pulse flags {p.flags} outside 0..15")


def pulse_samples(scenario, k, doppler_time, count, carrier_start=0):
    """The first `count` ADC samples of pulse k (n = 0 is the sync sample).

    The transmitter's IF runs on without a break, so its phase at the sync
    sample is `carrier_start`, the phase it has reached since the stream began.
    """
    nco = scenario.nco & MASK32
    state = (scenario.seed ^ (k * GOLDEN)) & MASK32 or 1
    amplitude = scenario.noise
    targets = [(100 * t.low, 100 * t.high, t.amplitude, (t.phase + t.delta * doppler_time) & MASK32)
               for t in scenario.targets if t.amplitude]
    cos = COSINE10
    out = []
    carrier = carrier_start & MASK32
    for n in range(count):
        state ^= (state << 13) & MASK32
        state ^= state >> 17
        state ^= (state << 5) & MASK32
        top = state >> 24
        total = (((top - 256) if top & 0x80 else top) * amplitude) >> 7
        for low, high, amp, offset in targets:
            if low <= n < high:
                total += (amp * cos[((carrier + offset) & MASK32) >> 22]) >> 15
        out.append(-8192 if total < -8192 else 8191 if total > 8191 else total)
        carrier = (carrier + nco) & MASK32
    return out


def receiver_pulses():
    """A few single pulses for the receiver's unit vectors."""
    cases = []
    plain = Scenario(gates=8, nco=0x40000000, seed=0x1234, noise=40,
                     targets=[Target(0, 3, 6000, 0x08000000, 0x10000000), Target(5, 8, 2000, 0, 0)])
    cases.append(("fs/4 NCO, two targets, noise", pulse_samples(plain, 0, 0, 800), plain.nco, 8))
    odd = Scenario(gates=6, nco=0x3A5E2C17, seed=0xBEEF, noise=200,
                   targets=[Target(1, 5, 8191, 0, 0x40000000)])
    cases.append(("odd NCO, full-scale target", pulse_samples(odd, 3, 7, 600), odd.nco, 6))
    dc = Scenario(gates=4, nco=0, seed=7, noise=1024)
    cases.append(("NCO 0, noise only", pulse_samples(dc, 1, 0, 400), 0, 4))
    square = [8191 if (n // 350) % 2 else -8192 for n in range(1200)]
    cases.append(("NCO 0, square wave at full scale", square, 0, 12))
    wide = Scenario(gates=256, nco=0x40000000, seed=99, noise=8,
                    targets=[Target(0, 256, 4000, 0, 0x20000000)])
    cases.append(("256 gates", pulse_samples(wide, 0, 0, 25600), wide.nco, 256))
    return cases
