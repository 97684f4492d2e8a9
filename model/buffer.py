import numpy as np

from . import CHIPS, OFFSETS, PASS_SAMPLES, PASSES, WINDOW, signed
from .agc import requantize

HALF_FRAME = 9600
TAIL = WINDOW + CHIPS
HALF_SAMPLES = HALF_FRAME + TAIL
SRAM_SAMPLES = 2048
SAMPLES_PER_WORD = 8
WINDOW_SAMPLES = WINDOW + CHIPS
CLOSE_MARGIN = 64
SSS_LAST = 2 * HALF_FRAME + TAIL - 1


def location(index):
    """SRAM, address and byte of sample index of a half."""
    return index // SRAM_SAMPLES, index % SRAM_SAMPLES // SAMPLES_PER_WORD, index % SAMPLES_PER_WORD


def pack_sample(sample):
    return (sample[0] & 0xF) | (sample[1] & 0xF) << 4


def unpack_sample(byte):
    return signed(byte, 4), signed(byte >> 4, 4)


def half_contents(samples, following, shift):
    """Requantized samples 0 to 10,239 of a half: 9,600 of its own half-frame
    and the first 640 of the next, all with this half-frame's shift. Samples
    not yet written are zero; the second value is the count written."""
    contents = np.zeros((HALF_SAMPLES, 2), dtype=np.int64)
    own = np.asarray(samples, dtype=np.int64).reshape(-1, 2)[:HALF_FRAME]
    tail = np.asarray(following, dtype=np.int64).reshape(-1, 2)[:TAIL]
    contents[: len(own)] = requantize(own, shift)
    if len(own) == HALF_FRAME:
        contents[HALF_FRAME : HALF_FRAME + len(tail)] = requantize(tail, shift)
        return contents, HALF_FRAME + len(tail)
    return contents, len(own)


def window_start(prediction):
    return (prediction - WINDOW // 2) % HALF_FRAME


def pass_samples(contents, start, pass_index):
    first = start + pass_index * OFFSETS
    last = min(first + PASS_SAMPLES, start + WINDOW_SAMPLES)
    samples = np.zeros((PASS_SAMPLES, 2), dtype=np.int64)
    if last > first:
        samples[: last - first] = contents[first:last]
    return samples


def round_samples(contents, start):
    return np.stack([pass_samples(contents, start, index) for index in range(PASSES)])


def sss_samples(contents, other, start, offset, distance):
    """128 samples from start + offset + distance; past 10,239 they come from
    the other half at the index less 9,600. None when the last lies past 19,839."""
    if start + offset + distance + CHIPS - 1 > SSS_LAST:
        return None
    samples = np.zeros((CHIPS, 2), dtype=np.int64)
    for chip in range(CHIPS):
        index = start + offset + distance + chip
        if index < HALF_SAMPLES:
            samples[chip] = contents[index]
        else:
            samples[chip] = other[index - HALF_FRAME]
    return samples
