"""Integer helpers shared by the model."""


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat16(value):
    return -32768 if value < -32768 else 32767 if value > 32767 else value


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_iq(i, q):
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def unpack_iq(word):
    return wrap(word >> 16, 16), wrap(word, 16)
