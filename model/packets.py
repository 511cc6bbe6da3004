"""Host link packets: framing, escaping and CRC-8."""
START = 0x7E
ESCAPE = 0x7D

WRITE = 0x01
READ = 0x02
READ_DATA = 0x81
MOMENT = 0x82

LENGTHS = {WRITE: 5, READ: 1, READ_DATA: 5, MOMENT: 10}


def crc8(data):
    crc = 0
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = ((crc << 1) ^ 0x07) & 0xFF if crc & 0x80 else (crc << 1) & 0xFF
    return crc


def encode(kind, payload):
    body = bytes([kind, len(payload)]) + bytes(payload)
    body += bytes([crc8(body)])
    out = bytearray([START])
    for byte in body:
        if byte in (START, ESCAPE):
            out += bytes([ESCAPE, byte ^ 0x20])
        else:
            out.append(byte)
    return bytes(out)


def write_packet(address, data):
    return encode(WRITE, bytes([address]) + data.to_bytes(4, "big"))


def read_packet(address):
    return encode(READ, bytes([address]))


def read_data_packet(address, data):
    return encode(READ_DATA, bytes([address]) + data.to_bytes(4, "big"))


def moment_payload(dwell, gate, power, clutter, width, velocity):
    fields = bytes([dwell & 0xFF, gate & 0xFF])
    for value in (power, clutter, width, velocity):
        fields += (value & 0xFFFF).to_bytes(2, "big")
    return fields


def moment_packet(dwell, gate, power, clutter, width, velocity):
    return encode(MOMENT, moment_payload(dwell, gate, power, clutter, width, velocity))


class Decoder:
    """Splits a byte stream into packets with the chip's receive rules.

    feed() returns a list of (kind, payload) for good packets and
    ("error", reason) for dropped ones.  Bytes outside packets are ignored.
    """

    def __init__(self, kinds=LENGTHS):
        self.kinds = kinds
        self.body = None
        self.escaped = False

    def feed(self, data):
        out = []
        for byte in data:
            if byte == START:
                if self.body is not None:
                    out.append(("error", "truncated"))
                self.body = bytearray()
                self.escaped = False
                continue
            if self.body is None:
                continue
            if self.escaped:
                self.escaped = False
                if byte not in (0x5E, 0x5D):
                    out.append(("error", "bad escape"))
                    self.body = None
                    continue
                byte ^= 0x20
            elif byte == ESCAPE:
                self.escaped = True
                continue
            self.body.append(byte)
            result = self._check()
            if result is not None:
                out.append(result)
        return out

    def _check(self):
        body = self.body
        if len(body) == 1 and body[0] not in self.kinds:
            self.body = None
            return ("error", "type")
        if len(body) == 2 and body[1] != self.kinds[body[0]]:
            self.body = None
            return ("error", "length")
        if len(body) == 3 + self.kinds[body[0]]:
            self.body = None
            if crc8(body[:-1]) != body[-1]:
                return ("error", "check")
            return (body[0], bytes(body[2:-1]))
        return None


def decode(data, kinds=LENGTHS):
    return Decoder(kinds).feed(data)
