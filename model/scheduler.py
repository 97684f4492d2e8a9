from dataclasses import dataclass

from . import PARTITIONS, signed
from .buffer import HALF_FRAME, TAIL

DELAY_FRACTION = 10
DELAY_MODULUS = HALF_FRAME << DELAY_FRACTION
DOPPLER_BITS = 24
RATE_BITS = 16
SPACING_SCALE = 16


@dataclass(frozen=True)
class Ephemeris:
    delay: int
    delay_step: int
    delay_accel: int
    doppler: int
    doppler_step: int
    rate: int

    @classmethod
    def from_words(cls, words):
        return cls(
            delay=words[0] & 0xFFFFFF,
            delay_step=signed(words[1], 24),
            delay_accel=signed(words[2], 24),
            doppler=signed(words[3], 24),
            doppler_step=signed(words[4], 24),
            rate=signed(words[5], 16),
        )

    def advance(self):
        return Ephemeris(
            delay=(self.delay + self.delay_step) % DELAY_MODULUS,
            delay_step=signed(self.delay_step + self.delay_accel, 24),
            delay_accel=self.delay_accel,
            doppler=signed(self.doppler + self.doppler_step, DOPPLER_BITS),
            doppler_step=self.doppler_step,
            rate=self.rate,
        )

    def predictions(self, timing=0, frequency=0):
        """P, Dp and Rp with the correction (Ct, Cf) in force."""
        prediction = ((self.delay >> DELAY_FRACTION) - (timing >> 6)) % HALF_FRAME
        return prediction, signed(self.doppler - frequency, DOPPLER_BITS), self.rate


@dataclass(frozen=True)
class SearchConfig:
    doppler_spacing: int
    doppler_span: int
    rate_span: int
    rate_spacing: int
    peak_threshold: int

    @classmethod
    def from_words(cls, words):
        return cls(
            doppler_spacing=words[0] & 0xFFF,
            doppler_span=words[0] >> 12 & 0x3F,
            rate_span=words[0] >> 18 & 0x3F,
            rate_spacing=words[1] & 0xFFFF,
            peak_threshold=words[2] & 0x3FFFF,
        )

    @property
    def grid_size(self):
        return (2 * self.doppler_span + 1) * (2 * self.rate_span + 1)

    def hypothesis(self, index):
        """(i, j) of hypothesis index in the walk, i fastest, wrapping at the grid's end."""
        index %= self.grid_size
        width = 2 * self.doppler_span + 1
        return index % width - self.doppler_span, index // width - self.rate_span

    def round_hypotheses(self, round_index):
        return [self.hypothesis(PARTITIONS * round_index + partition) for partition in range(PARTITIONS)]

    def seed(self, doppler, rate, doppler_index, rate_index):
        return (
            signed(doppler + doppler_index * self.doppler_spacing * SPACING_SCALE, DOPPLER_BITS),
            signed(rate + rate_index * self.rate_spacing, RATE_BITS),
        )


def seed_word(doppler, rate):
    return (doppler & 0xFFFFFF) | (rate & 0xFFFF) << DOPPLER_BITS


def forward_wrap(previous_start, start):
    """Window of the next half-frame starts less than 640 samples after the previous one."""
    return HALF_FRAME + start - previous_start < TAIL
