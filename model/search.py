import math
from dataclasses import dataclass

import numpy as np
from numpy.lib.stride_tricks import sliding_window_view

from . import CHIPS, OFFSETS, PASSES, RANKS, SEGMENT, WINDOW
from .buffer import round_samples
from .pss import reference_signs
from .scheduler import seed_word

FREQUENCY_BITS = 36
PHASE_BITS = 24
ANGLE_BITS = 6
SUM_BITS = 18
ENERGY_SHIFT = 6

ANGLES = 1 << ANGLE_BITS
COSINE = np.array([math.floor(31 * math.cos(2 * math.pi * m / ANGLES) + 0.5) for m in range(ANGLES)])
SINE = np.array([math.floor(31 * math.sin(2 * math.pi * m / ANGLES) + 0.5) for m in range(ANGLES)])


def phases(count, doppler, rate, pass_index):
    start = (doppler * (1 << 12) + rate * pass_index * OFFSETS) % (1 << FREQUENCY_BITS)
    frequency = (start + rate * np.arange(count, dtype=np.int64)) % (1 << FREQUENCY_BITS)
    steps = frequency >> (FREQUENCY_BITS - PHASE_BITS)
    return np.concatenate([[0], np.cumsum(steps[:-1])]) % (1 << PHASE_BITS)


def rotate(samples, doppler, rate, pass_index=0):
    samples = np.asarray(samples, dtype=np.int64)
    angle = phases(len(samples), doppler, rate, pass_index) >> (PHASE_BITS - ANGLE_BITS)
    cosine, sine = COSINE[angle], SINE[angle]
    i, q = samples[:, 0], samples[:, 1]
    return (i * cosine + q * sine + 8) >> 4, (q * cosine - i * sine + 8) >> 4


def segment_energies(windows_i, windows_q, signs_i, signs_q):
    """Energies of the four 32-chip segments of windows (..., 128) against one reference."""
    real = windows_i * signs_i + windows_q * signs_q
    imaginary = windows_q * signs_i - windows_i * signs_q
    shape = real.shape[:-1] + (CHIPS // SEGMENT, SEGMENT)
    real = real.reshape(shape).sum(axis=-1)
    imaginary = imaginary.reshape(shape).sum(axis=-1)
    return (real * real + imaginary * imaginary) >> ENERGY_SHIFT


def lane_sums(rotated_i, rotated_q, references=None):
    """Sums (3, OFFSETS) of the lanes of one pass."""
    references = reference_signs() if references is None else references
    windows_i = sliding_window_view(rotated_i, CHIPS)[:OFFSETS]
    windows_q = sliding_window_view(rotated_q, CHIPS)[:OFFSETS]
    sums = np.zeros((len(references), OFFSETS), dtype=np.int64)
    for index, (signs_i, signs_q) in enumerate(references):
        sums[index] = segment_energies(windows_i, windows_q, signs_i, signs_q).sum(axis=-1)
    return sums % (1 << SUM_BITS)


def round_sums(contents, start, doppler, rate, references=None):
    """Sums (3, 512) of one hypothesis over the window at start."""
    references = reference_signs() if references is None else references
    sums = np.zeros((len(references), PASSES * OFFSETS), dtype=np.int64)
    for pass_index, samples in enumerate(round_samples(contents, start)):
        rotated = rotate(samples, doppler, rate, pass_index)
        sums[:, pass_index * OFFSETS : (pass_index + 1) * OFFSETS] = lane_sums(*rotated, references)
    return sums[:, :WINDOW]


def local_maxima(sums):
    peaks = []
    for pss, row in enumerate(np.asarray(sums)):
        for offset, value in enumerate(row):
            if value <= 0:
                continue
            if offset >= 1 and value <= row[offset - 1]:
                continue
            if offset <= WINDOW - 2 and value < row[offset + 1]:
                continue
            peaks.append((int(value), offset, pss))
    return peaks


def top_four(sums):
    """Largest local maxima as (sum, offset, pss): sum first, then lowest offset, then lowest PSS."""
    return sorted(local_maxima(sums), key=lambda peak: (-peak[0], peak[1], peak[2]))[:RANKS]


def peak_word(total, offset, pss, rank, tag):
    return total | offset << 18 | pss << 27 | rank << 29 | (tag & 1) << 31


def unpack_peak(word):
    return word & 0x3FFFF, word >> 18 & 0x1FF, word >> 27 & 3, word >> 29 & 3, word >> 31


def partition_words(sums, tag=0):
    words = [peak_word(*peak, rank, tag) for rank, peak in enumerate(top_four(sums))]
    return words + [0] * (RANKS - len(words))


def served_order(words_by_partition):
    return [words[rank] for rank in range(RANKS) for words in words_by_partition]


@dataclass
class RoundResult:
    hypotheses: list
    seeds: list
    words: list
    served: list

    @property
    def seed_words(self):
        return [seed_word(*seed) for seed in self.seeds]


def search_round(contents, start, round_index, search, doppler, rate, round_count=0, references=None):
    """One round: round_index counts rounds within the replay period, round_count since reset."""
    hypotheses = search.round_hypotheses(round_index)
    seeds = [search.seed(doppler, rate, i, j) for i, j in hypotheses]
    words = [partition_words(round_sums(contents, start, *seed, references), round_count) for seed in seeds]
    return RoundResult(hypotheses, seeds, words, served_order(words))
