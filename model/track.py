from dataclasses import dataclass

import numpy as np

from . import CHIPS, WINDOW, signed
from .buffer import sss_samples
from .pss import signs
from .search import SUM_BITS, rotate, segment_energies

TIMING_BITS = 20
FREQUENCY_BITS = 24
SEQUENCE_BITS = 4
SSB_PERIODS = (1, 2, 4, 4)


@dataclass(frozen=True)
class TrackConfig:
    sss_threshold: int
    ssb_period: int
    gain_phase: int
    sss_distance: int
    gain_rate: int

    @classmethod
    def from_words(cls, words):
        return cls(
            sss_threshold=words[0] & 0x3FFFF,
            ssb_period=SSB_PERIODS[words[0] >> 18 & 3],
            gain_phase=words[0] >> 20 & 0xF,
            sss_distance=words[1] & 0x3FFF,
            gain_rate=words[1] >> 14 & 0xF,
        )

    def ssb_half_frame(self, number):
        """A replay period confirms only when its half-frame count is a multiple of the SSB period."""
        return number % self.ssb_period == 0


def sss_bits(words):
    """Reference bits 0 to 255 from the sixteen SSSREF words."""
    return [words[bit // 16] >> (bit % 16) & 1 for bit in range(2 * CHIPS)]


def sss_sum(samples, words, doppler, rate):
    bits = sss_bits(words)
    rotated_i, rotated_q = rotate(samples, doppler, rate, 0)
    energies = segment_energies(rotated_i, rotated_q, signs(bits[:CHIPS]), signs(bits[CHIPS:]))
    return int(np.sum(energies)) % (1 << SUM_BITS)


def measurement(offset, doppler_index, doppler_spacing):
    """Timing error Mt (2^-6 sample) and frequency error Mf (2^-24 cycle a sample)."""
    timing = signed((offset - WINDOW // 2) * 64, TIMING_BITS)
    frequency = signed(doppler_index * doppler_spacing * 16, FREQUENCY_BITS)
    return timing, frequency


@dataclass(frozen=True)
class Correction:
    timing: int
    frequency: int
    sequence: int

    @property
    def word(self):
        return (self.timing & 0xFFFFF) | (self.frequency & 0xFFFFFF) << 20 | self.sequence << 44

    @classmethod
    def from_word(cls, word):
        return cls(signed(word, TIMING_BITS), signed(word >> 20, FREQUENCY_BITS), word >> 44 & 0xF)


class Loop:
    def __init__(self):
        self.locked = False
        self.timing = 0
        self.frequency = 0
        self.timing_rate = 0
        self.frequency_rate = 0
        self.sequence = 0
        self.count = 0

    def confirm(self, timing, frequency, gain_phase, gain_rate):
        """Take one measurement and return the correction to send."""
        if not self.locked:
            self.timing = signed(timing, TIMING_BITS)
            self.frequency = signed(frequency, FREQUENCY_BITS)
            self.timing_rate = 0
            self.frequency_rate = 0
            self.locked = True
        else:
            self.timing, self.timing_rate = self._step(
                timing, self.timing, self.timing_rate, gain_phase, gain_rate, TIMING_BITS
            )
            self.frequency, self.frequency_rate = self._step(
                frequency, self.frequency, self.frequency_rate, gain_phase, gain_rate, FREQUENCY_BITS
            )
        self.sequence = self.sequence % 15 + 1
        self.count = min(self.count + 1, 0xFFFF)
        return Correction(self.timing, self.frequency, self.sequence)

    @staticmethod
    def _step(measured, value, rate, gain_phase, gain_rate, width):
        predicted = signed(value + rate, width)
        error = signed(measured - predicted, width)
        return signed(predicted + (error >> gain_phase), width), signed(rate + (error >> gain_rate), width)


def confirm_candidate(
    table, index, contents, other, start, doppler, rate, search, track, sss_words, loop, candidate=None
):
    """Confirmation pass of table entry index in a replay period with window start, Dp and Rp;
    search is the period's grid, track and sss_words those of the working set in force, and
    candidate the entry as the scan took it, by default the entry as it is now.
    Returns (SSS sum, correction or None), with no sum for a request that is dropped."""
    entry = table.entries[index] if candidate is None else candidate
    offset = 2 * index + entry.offset_bit
    seed = search.seed(doppler, rate, entry.doppler_index, entry.rate_index)
    samples = sss_samples(contents, other, start, offset, track.sss_distance)
    if samples is None:
        return None, None
    total = sss_sum(samples, sss_words, *seed)
    if total < track.sss_threshold:
        return total, None
    table.confirm(index, entry.key)
    timing, frequency = measurement(offset, entry.doppler_index, search.doppler_spacing)
    return total, loop.confirm(timing, frequency, track.gain_phase, track.gain_rate)
