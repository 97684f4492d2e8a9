"""Reference model of the pss_search partition at the level of peak words."""

import math
import pathlib

CHIPS = 128
SEGMENT = 32
WINDOW = 512
SUM_MASK = (1 << 18) - 1


def configure(offsets):
    global OFFSETS, PASS_CYCLES, PASSES
    OFFSETS = offsets
    PASS_CYCLES = CHIPS + OFFSETS - 1
    PASSES = (WINDOW + OFFSETS - 1) // OFFSETS


configure(24)

ROOT = pathlib.Path(__file__).resolve().parents[3]


def load_reference():
    rows = (ROOT / "tests" / "cases" / "pss_ref.txt").read_text().split()
    return [([int(ch) for ch in row[:CHIPS]], [int(ch) for ch in row[CHIPS:]]) for row in rows]


REFERENCE = load_reference()
COSINE = [math.floor(31 * math.cos(2 * math.pi * m / 64) + 0.5) for m in range(64)]
SINE = [math.floor(31 * math.sin(2 * math.pi * m / 64) + 0.5) for m in range(64)]


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unpack(sample):
    return signed(sample, 4), signed(sample >> 4, 4)


def phases(doppler, rate, pass_index, count=None):
    """Rotator phase of every sample of a pass."""
    doppler = signed(doppler, 24)
    rate = signed(rate, 16)
    frequency = ((doppler << 12) + rate * pass_index * OFFSETS) % (1 << 36)
    phase = 0
    result = []
    for _ in range(PASS_CYCLES if count is None else count):
        result.append(phase)
        phase = (phase + (frequency >> 12)) % (1 << 24)
        frequency = (frequency + rate) % (1 << 36)
    return result


def rotate(samples, doppler, rate, pass_index):
    rotated = []
    for sample, phase in zip(samples, phases(doppler, rate, pass_index, len(samples))):
        i, q = unpack(sample)
        cosine = COSINE[phase >> 18]
        sine = SINE[phase >> 18]
        rotated.append(((i * cosine + q * sine + 8) >> 4, (q * cosine - i * sine + 8) >> 4))
    return rotated


def pass_sums(rotated):
    """Final non-coherent sum of every (PSS, lane) of one pass."""
    sums = [[0] * OFFSETS for _ in range(3)]
    for pss, (bits_i, bits_q) in enumerate(REFERENCE):
        for lane in range(OFFSETS):
            total = 0
            re = im = 0
            for chip in range(CHIPS):
                r_i, r_q = rotated[chip + lane]
                s_i = -r_i if bits_i[chip] else r_i
                s_q = -r_q if bits_q[chip] else r_q
                c_i = -r_q if bits_i[chip] else r_q
                c_q = -r_i if bits_q[chip] else r_i
                re += s_i + s_q
                im += c_i - c_q
                if chip % SEGMENT == SEGMENT - 1:
                    energy = (re * re + im * im) >> 6
                    total = energy if chip < SEGMENT else (total + energy) & SUM_MASK
                    re = im = 0
            sums[pss][lane] = total
    return sums


def top_four(sums):
    """sums[pss][offset] over the window; returns up to four (sum, offset, pss)."""
    found = []
    for pss, row in enumerate(sums):
        size = len(row)
        for offset, value in enumerate(row):
            if value == 0:
                continue
            if offset >= 1 and not value > row[offset - 1]:
                continue
            if offset + 1 < size and not value >= row[offset + 1]:
                continue
            found.append((value, offset, pss))
    found.sort(key=lambda entry: (-entry[0], entry[1], entry[2]))
    return found[:4]


def round_words(passes, doppler, rate, tag):
    """passes: list of sample lists of PASS_CYCLES samples each."""
    sums = [[] for _ in range(3)]
    for index, samples in enumerate(passes):
        per_pass = pass_sums(rotate(samples, doppler, rate, index))
        for pss in range(3):
            sums[pss].extend(per_pass[pss])
    window = [row[:WINDOW] for row in sums]
    entries = top_four(window)
    words = []
    for rank in range(4):
        if rank < len(entries):
            value, offset, pss = entries[rank]
            words.append(value | offset << 18 | pss << 27 | rank << 29 | tag << 31)
        else:
            words.append(0)
    return words


def expected_rounds(cycles):
    """Peak words of every completed round of a stimulus.

    cycles holds (rst_n, bc_valid, bc_first, bc_last, bc_data, seed_valid, seed_data, peak_ready).
    """
    rounds = []
    pending = True
    fresh = False
    next_seed = 0
    active_seed = 0
    round_count = 0
    current = None
    for rst_n, valid, first, last, data, seed_valid, seed_data, _ in cycles:
        if not rst_n:
            pending, fresh, next_seed, active_seed, round_count, current = True, False, 0, 0, 0, None
            continue
        if valid and first:
            if pending:
                if fresh:
                    active_seed = next_seed
                    fresh = False
                current = {"passes": [], "seed": active_seed, "tag": round_count % 2}
                round_count += 1
            current["passes"].append([])
            current["last"] = bool(last)
            pending = bool(last)
        if valid:
            current["passes"][-1].append(data)
            if current["last"] and len(current["passes"][-1]) == PASS_CYCLES:
                rounds.append(current)
        if seed_valid:
            next_seed = seed_data
            fresh = True
    words = []
    for entry in rounds:
        doppler = entry["seed"] & 0xFFFFFF
        rate = entry["seed"] >> 24
        words.append(round_words(entry["passes"], doppler, rate, entry["tag"]))
    return words
