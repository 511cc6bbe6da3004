"""Pulse and dwell framing of rx_pulse."""
from dataclasses import dataclass

HUNT = "HUNT"
PROVISIONAL = "PROVISIONAL"
INTERVAL_MAX = 131071


@dataclass
class RxConfig:
    """The register values rx_pulse copies at a sync entering PROVISIONAL."""
    gates: int = 256
    t1: int = 60000
    t2: int = 90000
    tolerance: int = 32
    nco: int = 0x40000000
    nco_restart: int = 0

    def taken(self):
        gates = self.gates & 0x1FF
        return RxConfig(gates=1 if gates == 0 else min(gates, 256), t1=self.t1 & 0x1FFFF,
                        t2=self.t2 & 0x1FFFF, tolerance=self.tolerance & 0x3FF, nco=self.nco & 0xFFFFFFFF,
                        nco_restart=self.nco_restart & 1)


class Framer:
    """HUNT, PROVISIONAL and PULSE 1..15 as in the framing table.

    sync() returns the pulse index the new pulse is written at (None when the
    framer hunts) and a list of events: ("done", gates), ("dropped",).
    """

    def __init__(self, registers):
        self.registers = registers
        self.config = registers.taken()
        self.state = HUNT

    def started(self):
        return isinstance(self.state, int)

    def rx_reset(self):
        events = [("dropped",)] if self.started() else []
        self.state = HUNT
        return events

    def _matches(self, interval, count):
        return abs(interval - count) <= self.config.tolerance

    def sync(self, interval):
        interval = min(interval, INTERVAL_MAX) if interval is not None else None
        events = []
        if self.state == HUNT:
            next_state = PROVISIONAL
        else:
            complete = interval >= 100 * self.config.gates
            # both tests stand alone, so with T1_COUNT equal to T2_COUNT an
            # interval of that length serves as either
            is_t1 = complete and self._matches(interval, self.config.t1)
            is_t2 = complete and self._matches(interval, self.config.t2)
            if self.state == PROVISIONAL:
                next_state = 1 if is_t1 else PROVISIONAL
            elif self.state == 15:
                if is_t2:
                    events.append(("done", self.config.gates))
                else:
                    events.append(("dropped",))
                next_state = PROVISIONAL
            elif (is_t2 if self.state % 2 else is_t1):
                next_state = self.state + 1
            else:
                events.append(("dropped",))
                next_state = PROVISIONAL
        if next_state == PROVISIONAL:
            self.config = self.registers.taken()
        self.state = next_state
        return (0 if next_state == PROVISIONAL else next_state), events

