"""Autocorrelations and moments."""
from model.arith import wrap
from model.tables import ATAN_TABLE, CORDIC_GAIN, LOG_TABLE, WIDTH_SCALE


def power_sum(x):
    return sum(i * i + q * q for i, q in x)


def lags(v):
    r0 = power_sum(v)
    r1 = [0, 0]
    r2 = [0, 0]
    for p in range(15):
        a, b = v[p]
        c, d = v[p + 1]
        target = r1 if p % 2 == 0 else r2
        target[0] += a * c + b * d
        target[1] += a * d - b * c
    return r0, tuple(r1), tuple(r2)


def log2_fixed(x):
    if x <= 0:
        return 0
    e = x.bit_length() - 1
    m = ((x << 6) >> e) - 64
    return 256 * e + LOG_TABLE[m]


def cordic(a, b):
    """Returns (angle, magnitude): angle as signed 16-bit BAM."""
    if a == 0 and b == 0:
        return 0, 0
    sh = max(0, max(abs(a), abs(b)).bit_length() - 20)
    x = a >> sh
    y = b >> sh
    z = 0
    if x < 0:
        x = -x
        y = -y
        z = 32768
    for i in range(16):
        if y >= 0:
            x, y = x + (y >> i), y - (x >> i)
            z += ATAN_TABLE[i]
        else:
            x, y = x - (y >> i), y + (x >> i)
            z -= ATAN_TABLE[i]
    return wrap(z, 16), ((x * CORDIC_GAIN) >> 15) << sh


def isqrt(n):
    if n < 0:
        raise ValueError("isqrt of a negative number")
    root = 0
    bit = 1 << ((n.bit_length() + 1) // 2 * 2)
    while bit:
        if n >= root + bit:
            n -= root + bit
            root = (root >> 1) + bit
        else:
            root >>= 1
        bit >>= 2
    return root


def velocity(a1, a2):
    c = wrap(a2 - a1, 16)
    t = 2 * c - a1
    k = 1 if t > 32768 else -1 if t < -32768 else 0
    return max(-32768, min(32767, (a1 + 65536 * k) >> 1))


def moments(pu, r0, r1, r2, detail=None):
    """Returns (power, clutter_ratio, width, velocity) as signed integers."""
    power = log2_fixed(r0)
    clutter = log2_fixed(pu) - power
    a1, mag1 = cordic(*r1)
    a2, _ = cordic(*r2)
    if r0 == 0:
        width = 0
        d = 0
    else:
        # R0 sums 16 windowed terms and R1 only 8 pairs, so a tone reads 261 with no spread
        d = max(0, power - log2_fixed(mag1) - 261)
        width = isqrt((d * WIDTH_SCALE) >> 8)
    vel = velocity(a1, a2)
    if detail is not None:
        detail.update(l_r0=power, l_pu=log2_fixed(pu), r1_angle=a1, r1_mag=mag1, r2_angle=a2,
                      l_r1=log2_fixed(mag1), d=d)
    return power, clutter, width, vel


def gate_moments(x, v, detail=None):
    pu = power_sum(x)
    r0, r1, r2 = lags(v)
    if detail is not None:
        detail.update(pu=pu, r0=r0, r1=r1, r2=r2)
    return moments(pu, r0, r1, r2, detail)
