from dataclasses import dataclass, field

from .parser import AGC, CONFIG_GROUPS, EPHEM, SEARCH, SSSREF, TRACK

STATUS, PEAKS, READBACK = 1, 2, 3
LENGTHS = {STATUS: 2, PEAKS: 18, READBACK: 3}
QUEUE_WORDS = 32
COUNTER_LIMIT = 0xFFFF

CONFIG_ADDRESSES = {EPHEM: (0x000, 6), SEARCH: (0x008, 3), TRACK: (0x00C, 2), SSSREF: (0x010, 16), AGC: (0x020, 1)}
CONFIG_MASKS = {EPHEM: 0xFFFFFF, SEARCH: 0xFFFFFF, TRACK: 0xFFFFFF, SSSREF: 0xFFFF, AGC: 0xFFFFFF}
STATUS_FIRST, STATUS_SECOND, COUNTS, CORRECTION_LOW, CORRECTION_HIGH = 0x040, 0x041, 0x042, 0x043, 0x044
TABLE_BASE = 0x100
TABLE_ENTRIES = 256


def header(kind, sequence):
    return kind | LENGTHS[kind] << 8 | (sequence & 0xFFFF) << 16


def valid_bits(valid):
    return sum(1 << position for position, group in enumerate(CONFIG_GROUPS) if group in valid)


def status_words(half_frame, shift, valid, locked=False, readback_lost=False, mismatch=False, packet_errors=0, drops=0):
    first = (
        (half_frame & 0xFFFF)
        | shift << 16
        | valid_bits(valid) << 19
        | int(locked) << 24
        | int(readback_lost) << 25
        | int(mismatch) << 26
    )
    return [first, min(packet_errors, COUNTER_LIMIT) | min(drops, COUNTER_LIMIT) << 16]


def peak_report(round_count, half_frame, hypothesis, start, served):
    """Payload of a peak report; hypothesis is (i, j) of partition 0."""
    doppler_index, rate_index = hypothesis
    first = (round_count & 0xFFFF) | (half_frame & 0xFFFF) << 16
    second = (doppler_index & 0x7F) | (rate_index & 0x7F) << 7 | (start & 0x3FFF) << 14
    return [first, second] + list(served)


def readback_words(address, data, unknown=False):
    return [address & 0x1FF | int(unknown) << 9, data & 0xFFFFFFFF, data >> 32 & 0xFFFF]


@dataclass
class Registers:
    """Everything a READ can see; fields the stream alone cannot give are filled by the caller."""

    shadow: dict = field(default_factory=dict)
    status: list = field(default_factory=lambda: [0, 0])
    slips: int = 0
    corrections: int = 0
    last_correction: int = 0
    table: list = field(default_factory=lambda: [0] * TABLE_ENTRIES)


def read_register(address, registers):
    """(data, unknown) of a READ."""
    for group, (base, count) in CONFIG_ADDRESSES.items():
        if base <= address < base + count:
            words = registers.shadow.get(group)
            return (words[address - base] & CONFIG_MASKS[group] if words else 0), False
    if address in (STATUS_FIRST, STATUS_SECOND):
        return registers.status[address - STATUS_FIRST], False
    if address == COUNTS:
        return min(registers.slips, COUNTER_LIMIT) | min(registers.corrections, COUNTER_LIMIT) << 16, False
    if address == CORRECTION_LOW:
        return registers.last_correction & 0xFFFFFFFF, False
    if address == CORRECTION_HIGH:
        return registers.last_correction >> 32 & 0xFFFF, False
    if TABLE_BASE <= address < TABLE_BASE + TABLE_ENTRIES:
        return registers.table[address - TABLE_BASE], False
    return 0, True


class ReportQueue:
    """Whole-report admission to the 32-word queue."""

    def __init__(self):
        self.words = []
        self.sequence = 0
        self.drops = 0
        self.readback_lost = False

    def offer(self, kind, payload):
        if len(self.words) + 1 + len(payload) > QUEUE_WORDS:
            self.drops = min(self.drops + 1, COUNTER_LIMIT)
            self.readback_lost |= kind == READBACK
            return False
        self.words += [header(kind, self.sequence)] + list(payload)
        self.sequence = (self.sequence + 1) & 0xFFFF
        return True

    def offer_status(self, payload):
        """A status report carries the readback lost flag and the drop count, and clears the
        flag even when it is dropped itself."""
        first = payload[0] & ~(1 << 25) | int(self.readback_lost) << 25
        second = payload[1] & 0xFFFF | min(self.drops, COUNTER_LIMIT) << 16
        self.readback_lost = False
        return self.offer(STATUS, [first, second])

    def take(self):
        return self.words.pop(0)
