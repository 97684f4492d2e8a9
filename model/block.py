from dataclasses import dataclass, field

from . import CHIPS
from .agc import SHIFT_AFTER_RESET, next_shift
from .buffer import (
    CLOSE_MARGIN,
    HALF_FRAME,
    HALF_SAMPLES,
    SSS_LAST,
    TAIL,
    WINDOW_SAMPLES,
    half_contents,
    window_start,
)
from .parser import (
    AGC,
    CONFIG_GROUPS,
    EPHEM,
    LENGTHS,
    SEARCH,
    SSSREF,
    TRACK,
    ConfigWrite,
    FrameMark,
    PacketError,
    Parser,
    ReadRequest,
    SampleWord,
)
from .report import COUNTER_LIMIT, Registers, peak_report, read_register, readback_words, status_words
from .scheduler import Ephemeris, SearchConfig, forward_wrap
from .search import search_round
from .track import TrackConfig


@dataclass
class HalfFrame:
    number: int
    shift: int
    mark: object
    correction: tuple
    config: dict
    ephemeris: object
    searched: bool
    started: int = 0
    prediction: int = None
    doppler: int = None
    rate: int = None
    start: int = None
    skipped: bool = False
    first_sample: int = 0
    restarts: int = 0
    power: int = 0
    samples: list = field(default_factory=list)
    tail: list = field(default_factory=list)

    @property
    def has_period(self):
        return self.searched and not self.skipped

    @property
    def search(self):
        return SearchConfig.from_words(self.config[SEARCH])

    @property
    def track(self):
        return TrackConfig.from_words(self.config[TRACK])

    @property
    def sss_words(self):
        return [word & 0xFFFF for word in self.config[SSSREF]]

    def contents(self):
        """Requantized half contents and the count of samples written."""
        return half_contents(self.samples, self.tail, self.shift)

    def window_complete(self):
        return self.start is not None and self.contents()[1] >= self.start + WINDOW_SAMPLES


class Block:
    """Stream-level model from reset: parser, registers, frame marks, slips, AGC,
    scheduler predictions and windows. Corrections the block has sent are not
    known to the stream, so the caller gives the last two as {sequence: (Ct, Cf)}."""

    def __init__(self, corrections=None, registers=None):
        self.parser = Parser()
        self.corrections = dict(corrections or {})
        self.registers = registers or Registers()
        self.shadow = self.registers.shadow
        for group in CONFIG_GROUPS:
            self.shadow.setdefault(group, (0,) * LENGTHS[group])
        self.valid = set()
        self.ephemeris_written = False
        self.ephemeris = None
        self.half_frames = []
        self.packet_errors = 0
        self.slips = 0
        self.mismatch = False
        self.clock = 0
        self.events = []
        self.readbacks = []
        self.status_reports = []

    @classmethod
    def run(cls, words, **options):
        block = cls(**options)
        for word in words:
            block.push(word)
        return block

    @property
    def current(self):
        return self.half_frames[-1] if self.half_frames else None

    def push(self, word):
        for event in self.parser.push(word):
            self.events.append(event)
            if isinstance(event, SampleWord):
                for sample in event.samples:
                    self._sample(sample)
            elif isinstance(event, ConfigWrite):
                self.shadow[event.group] = event.words
                self.valid.add(event.group)
                self.ephemeris_written |= event.group == EPHEM
            elif isinstance(event, FrameMark):
                self._mark(event.sequence)
            elif isinstance(event, ReadRequest):
                self._read(event.address)
            elif isinstance(event, PacketError):
                self.packet_errors = min(self.packet_errors + 1, COUNTER_LIMIT)

    def live_status(self, locked=False):
        current = self.current
        return status_words(
            current.number if current else 0,
            current.shift if current else SHIFT_AFTER_RESET,
            self.valid,
            locked=locked,
            mismatch=self.mismatch,
            packet_errors=self.packet_errors,
        )

    def _read(self, address):
        self.registers.status = self.live_status(self.registers.corrections > 0)
        self.registers.slips = self.slips
        data, unknown = read_register(address, self.registers)
        self.readbacks.append(readback_words(address, data, unknown))

    def _sample(self, sample):
        current = self.current
        if current is None:
            return
        if len(current.samples) == HALF_FRAME:
            self.slips = min(self.slips + 1, COUNTER_LIMIT)
            current = self._start(None)
        if len(current.samples) < TAIL and len(self.half_frames) > 1:
            self.half_frames[-2].tail.append(sample)
        current.samples.append(sample)
        current.power += sample[0] * sample[0] + sample[1] * sample[1]
        self.clock += 1

    def _mark(self, sequence):
        current = self.current
        if current is None or len(current.samples) == HALF_FRAME:
            self._start(sequence)
            return

        # slip: the same half-frame restarts in the same half
        self.slips = min(self.slips + 1, COUNTER_LIMIT)
        current.samples = []
        current.power = 0
        current.restarts += 1
        current.first_sample = self.clock
        if len(self.half_frames) > 1:
            self.half_frames[-2].tail = []

    def _in_force(self, sequence, previous):
        if sequence is None:
            return previous.correction if previous else (0, 0)
        if sequence == 0:
            return 0, 0
        if sequence in self.corrections:
            return self.corrections[sequence]
        self.mismatch = True
        return 0, 0

    def _start(self, sequence):
        previous = self.current
        shift = next_shift(previous.power, self.shadow[AGC][0] & 0xFFFFFF) if previous else SHIFT_AFTER_RESET

        if EPHEM in self.valid:
            if self.ephemeris_written or self.ephemeris is None:
                self.ephemeris = Ephemeris.from_words(self.shadow[EPHEM])
            else:
                self.ephemeris = self.ephemeris.advance()
        self.ephemeris_written = False

        record = HalfFrame(
            number=(previous.number + 1) & 0xFFFF if previous else 0,
            shift=shift,
            mark=sequence,
            correction=self._in_force(sequence, previous),
            config=dict(self.shadow),
            ephemeris=self.ephemeris,
            searched=all(group in self.valid for group in CONFIG_GROUPS),
            started=self.clock,
            first_sample=self.clock,
        )
        if record.searched:
            record.prediction, record.doppler, record.rate = self.ephemeris.predictions(*record.correction)
            record.start = window_start(record.prediction)
            record.skipped = bool(previous and previous.has_period and forward_wrap(previous.start, record.start))
        self.half_frames.append(record)

        self.status_reports.append(self.live_status(self.registers.corrections > 0))
        self.mismatch = False
        return record

    def sample_time(self, number, index):
        """Sample count since the first mark at which sample index of half-frame number's half
        is written, or None while it is not written."""
        if index < HALF_FRAME:
            record = self.half_frames[number]
            return record.first_sample + index if index < len(record.samples) else None
        if number + 1 < len(self.half_frames):
            following = self.half_frames[number + 1]
            if index - HALF_FRAME < len(following.samples):
                return following.first_sample + index - HALF_FRAME
        return None

    def period(self, number):
        """(open, close) of half-frame number's replay period in samples, ignoring the
        wait for the previous period's last round; None where it is past the stream."""
        record = self.half_frames[number]
        if not record.has_period:
            return None
        opening = self.sample_time(number, record.start + WINDOW_SAMPLES - 1)
        earlier = [index for index in range(number) if self.half_frames[index].has_period]
        if earlier and opening is not None:
            previous_close = self.period(earlier[-1])[1]
            opening = None if previous_close is None else max(opening, previous_close)

        closes = []
        following = number + 1
        if following < len(self.half_frames) and self.half_frames[following].skipped:
            following += 1
        if following < len(self.half_frames):
            closes.append(self.sample_time(following, self.half_frames[following].start + WINDOW_SAMPLES - 1))

        # 64 samples of fill short of the window
        if record.start >= CLOSE_MARGIN and number + 2 < len(self.half_frames):
            closes.append(self.sample_time(number + 2, record.start - CLOSE_MARGIN))
        if record.start < CLOSE_MARGIN and number + 1 < len(self.half_frames):
            closes.append(self.sample_time(number + 1, HALF_FRAME - CLOSE_MARGIN + record.start))
        closes = [time for time in closes if time is not None]
        return opening, min(closes) if closes else None

    def sss_written(self, number, offset, distance):
        """Sample time at which the last confirmation sample of the entry at offset is written,
        or None when it is not written yet or lies past 19,839."""
        last = self.half_frames[number].start + offset + distance + CHIPS - 1
        if last > SSS_LAST:
            return None
        if last < HALF_SAMPLES:
            return self.sample_time(number, last)
        if number + 1 < len(self.half_frames):
            return self.sample_time(number + 1, last - HALF_FRAME)
        return None

    def in_force(self, time):
        """Half-frame whose working set is in force at a sample time since the first mark."""
        found = None
        for record in self.half_frames:
            if record.started > time:
                break
            found = record
        return found

    def period_working_sets(self, number):
        """Half-frames whose working sets are in force at some time of number's replay period;
        the peak threshold, TRACK, SSSREF and AGC target come from these."""
        opening, closing = self.period(number)
        if opening is None:
            return []
        last = self.in_force(closing) if closing is not None else self.current
        first = self.in_force(opening)
        return self.half_frames[first.number : last.number + 1]


def round_report(record, round_index, round_count=0, contents=None):
    """Round result and peak report payload of a round of record's replay period."""
    contents = record.contents()[0] if contents is None else contents
    result = search_round(contents, record.start, round_index, record.search, record.doppler, record.rate, round_count)
    payload = peak_report(round_count, record.number, result.hypotheses[0], record.start, result.served)
    return result, payload
