"""Receiver: NCO, mixer, CIC decimator and compensation FIR."""
from model.arith import rnd, sat16, wrap
from model.tables import CFIR_TAPS, NCO_SINE

CIC_RATE = 25
CIC_BITS = 35
CIC_MASK = (1 << CIC_BITS) - 1
FIR_RATE = 4
SAMPLES_PER_GATE = CIC_RATE * FIR_RATE


def sine10(p):
    q = p >> 8
    i = p & 255
    if q == 0:
        return NCO_SINE[i]
    if q == 1:
        return NCO_SINE[255 - i]
    if q == 2:
        return -NCO_SINE[i]
    return -NCO_SINE[255 - i]


SINE10 = [sine10(p) for p in range(1024)]
COSINE10 = [SINE10[(p + 256) & 1023] for p in range(1024)]


def pulse_gates(samples, nco_freq, gates, cic_out=None, phase_start=0):
    """Gate samples (y_I, y_Q) of one pulse.

    samples[0] is the sync sample, mixed at NCO phase `phase_start`.  Only
    gates whose last sample is present are formed, at most `gates` of them.
    """
    count = min(len(samples) // SAMPLES_PER_GATE, gates)
    nco_freq &= 0xFFFFFFFF
    cos = COSINE10
    sin = SINE10
    phase = phase_start & 0xFFFFFFFF
    # integrators grow without wrapping here and are reduced mod 2^35 in the
    # comb, which gives the same residues as 35-bit wrapping registers
    a1 = a2 = a3 = a4 = 0
    b1 = b2 = b3 = b4 = 0
    comb_i = [0, 0, 0, 0]
    comb_q = [0, 0, 0, 0]
    cic_i = []
    cic_q = []
    end = count * SAMPLES_PER_GATE
    for n in range(end):
        x = samples[n]
        p = phase >> 22
        phase = (phase + nco_freq) & 0xFFFFFFFF
        mi = rnd(x * cos[p], 13)
        mq = rnd(x * -sin[p], 13)
        a4 += a3
        a3 += a2
        a2 += a1
        a1 += mi
        b4 += b3
        b3 += b2
        b2 += b1
        b1 += mq
        if n % CIC_RATE == CIC_RATE - 1:
            cic_i.append(_comb(a4, comb_i))
            cic_q.append(_comb(b4, comb_q))
    if cic_out is not None:
        cic_out.extend(zip(cic_i, cic_q))
    return [(_fir(cic_i, g), _fir(cic_q, g)) for g in range(count)]


def _comb(value, z):
    d = value & CIC_MASK
    for stage in range(4):
        d, z[stage] = (d - z[stage]) & CIC_MASK, d
    return sat16(rnd(wrap(d, CIC_BITS), 19))


def _fir(c, g):
    total = 0
    for k, h in enumerate(CFIR_TAPS):
        j = FIR_RATE * g + 3 - k
        if j >= 0:
            total += h * c[j]
    return sat16(rnd(total, 15))


class Receiver:
    """Sample-stream front end: splits the stream at syncs.

    Calls on_gate(pulse, gate, i, q) for every gate formed; pulse counts the
    syncs seen.  Samples before the first sync are discarded.
    """

    def __init__(self, nco_freq, gates, on_gate):
        self.nco_freq = nco_freq
        self.gates = gates
        self.on_gate = on_gate
        self.pulse = -1
        self.samples = None

    def push(self, data, sync):
        if sync:
            self.flush()
            self.pulse += 1
            self.samples = []
        if self.samples is not None and len(self.samples) < SAMPLES_PER_GATE * self.gates:
            self.samples.append(wrap(data, 14))

    def flush(self):
        if self.samples is None:
            return
        for g, (i, q) in enumerate(pulse_gates(self.samples, self.nco_freq, self.gates)):
            self.on_gate(self.pulse, g, i, q)
        self.samples = None
