import numpy as np

SHIFT_AFTER_RESET = 2
LARGEST_SHIFT = 5
LEVEL = 7


def requantize(values, shift):
    values = np.asarray(values, dtype=np.int64)
    if shift:
        values = (values + (1 << (shift - 1))) >> shift
    return np.clip(values, -LEVEL, LEVEL)


def power(samples):
    samples = np.asarray(samples, dtype=np.int64).reshape(-1, 2)
    return int(np.sum(samples * samples))


def next_shift(energy, target):
    for shift in range(LARGEST_SHIFT + 1):
        if energy <= target << (2 * shift):
            return shift
    return LARGEST_SHIFT
