from dataclasses import dataclass

from . import signed

HEADER = 0x80
DATA_MASK = 0xFFFFFF

EPHEM, SEARCH, TRACK, SSSREF, AGC, READ, FRAME = range(1, 8)
LENGTHS = {EPHEM: 6, SEARCH: 3, TRACK: 2, SSSREF: 16, AGC: 1, READ: 1, FRAME: 1}
CONFIG_GROUPS = (EPHEM, SEARCH, TRACK, SSSREF, AGC)


@dataclass(frozen=True)
class SampleWord:
    samples: tuple


@dataclass(frozen=True)
class ConfigWrite:
    group: int
    words: tuple


@dataclass(frozen=True)
class ReadRequest:
    address: int


@dataclass(frozen=True)
class FrameMark:
    sequence: int


@dataclass(frozen=True)
class PacketError:
    reason: str


@dataclass
class Packet:
    kind: int
    length: int
    check: int
    payload: list
    expected: int = 1


def unpack_samples(word):
    fields = [signed(word >> shift, 8) for shift in (0, 8, 16, 24)]
    return (fields[0], fields[1]), (fields[2], fields[3])


def header_word(kind, length):
    return (length & 0xFF) << 16 | (kind & 0xFF) << 8 | HEADER


def packet_words(kind, payload, length=None):
    length = len(payload) if length is None else length
    words = [header_word(kind, length)]
    check = words[0] >> 8
    for index, data in enumerate(payload, start=1):
        words.append((data & DATA_MASK) << 8 | index & 0xFF)
        check ^= data & DATA_MASK
    words.append(check << 8 | (length + 1) & 0xFF)
    return words


def sample_word(first, second):
    values = (*first, *second)
    return sum((int(value) & 0xFF) << (8 * index) for index, value in enumerate(values))


class Parser:
    def __init__(self):
        self.packet = None

    def push(self, word):
        if self.packet is None:
            return self._fresh(word)
        if word & 0xFF == self.packet.expected & 0xFF:
            return self._next(word >> 8 & DATA_MASK)

        # a wrong index ends the packet and the word is parsed again
        self.packet = None
        return [PacketError("index")] + self._fresh(word)

    def _fresh(self, word):
        if word & 0xFF != HEADER:
            return [SampleWord(unpack_samples(word))]
        data = word >> 8 & DATA_MASK
        self.packet = Packet(kind=data & 0xFF, length=data >> 8 & 0xFF, check=data, payload=[])
        return []

    def _next(self, data):
        packet = self.packet
        if packet.expected <= packet.length:
            packet.payload.append(data)
            packet.check ^= data
            packet.expected += 1
            return []

        self.packet = None
        if data != packet.check:
            return [PacketError("check")]
        if packet.kind not in LENGTHS:
            return [PacketError("type")]
        if packet.length != LENGTHS[packet.kind]:
            return [PacketError("length")]
        if packet.kind == READ:
            return [ReadRequest(packet.payload[0] & 0x1FF)]
        if packet.kind == FRAME:
            return [FrameMark(packet.payload[0] & 0xF)]
        return [ConfigWrite(packet.kind, tuple(packet.payload))]
