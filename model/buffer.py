"""Range-gate buffer and lane scheduler, at the level of dwell and gate order."""
from model.arith import unpack_iq

SRAM_WORDS = 512
HALF_MASK = 0xFFFFFFFF

# bus order of one gate's pulses: address {g, 0}, then {g, 1}
READ_ORDER = [0, 1, 4, 5, 8, 9, 12, 13, 2, 3, 6, 7, 10, 11, 14, 15]


def location(pulse, gate):
    """(SRAM within the bank, address, bit offset) of one sample."""
    return pulse >> 2, ((gate & 0xFF) << 1) | ((pulse >> 1) & 1), 32 * (pulse & 1)


class RangeGateBuffer:
    def __init__(self):
        self.srams = [[0] * SRAM_WORDS for _ in range(8)]
        self.fill_bank = 0
        self.read = None
        self.number = 0

    def write(self, pulse, gate, word):
        sram, address, offset = location(pulse, gate)
        memory = self.srams[4 * self.fill_bank + sram]
        memory[address] = (memory[address] & ~(HALF_MASK << offset)) | ((word & HALF_MASK) << offset)

    def dwell_done(self, gates, passes, notch, reader_idle=True):
        """Swaps banks when the reader is idle; returns the accepted dwell or None (overrun)."""
        if not reader_idle:
            return None
        dwell = {"bank": self.fill_bank, "gates": gates, "passes": passes, "notch": notch,
                 "number": self.number & 0xFF}
        self.number += 1
        self.fill_bank ^= 1
        self.read = dwell
        return dwell

    def proc_reset(self):
        self.read = None
        self.number = 0

    def clobber(self):
        # BIST leaves March patterns behind
        for memory in self.srams:
            memory[:] = [0] * SRAM_WORDS

    def read_gate(self, dwell, gate):
        """The gate's 16 samples as (pulse, word) in bus order."""
        bank = 4 * dwell["bank"]
        out = []
        for half in (0, 1):
            address = ((gate & 0xFF) << 1) | half
            bus = [self.srams[bank + k][address] for k in range(4)]
            for k in range(4):
                out.append((4 * k + 2 * half, bus[k] & HALF_MASK))
                out.append((4 * k + 2 * half + 1, bus[k] >> 32))
        return out

    def gate_samples(self, dwell, gate):
        x = [None] * 16
        for pulse, word in self.read_gate(dwell, gate):
            x[pulse] = unpack_iq(word)
        return x


def schedule(gate_count, lanes, start=0):
    """Lane of each gate of a dwell; start counts gates since proc_reset."""
    return [(start + g) % lanes for g in range(gate_count)]
