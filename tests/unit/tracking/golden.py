"""Reference behaviour of the tracking units, written from doc/interface.rst."""

import math

SCORE_MAX = (1 << 24) - 1
CONFIRMED = 1 << 42
STALE = 1 << 43


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def wrap(value, width):
    return value & ((1 << width) - 1)


# candidate table

def make_entry(valid, pss, offset_bit, doppler_index, rate_index, score, confirmed, half_frame, stale=0):
    return (valid | pss << 1 | offset_bit << 3 | wrap(doppler_index, 7) << 4 | wrap(rate_index, 7) << 11
            | score << 18 | confirmed << 42 | stale << 43 | (half_frame & 0xF) << 44)


def entry_key(entry):
    return (entry >> 1) & 0x1FFFF


def entry_score(entry):
    return (entry >> 18) & SCORE_MAX


def scaled_energy(peak_sum, shift):
    return (peak_sum << (2 * shift)) >> 6


def update_entry(entry, peak_word, doppler_index, rate_index, shift, half_frame):
    """New entry after a peak whose sum is above the threshold. With the gain G, the same key takes
    score - (score >> 3) + G; an invalid entry, a stale entry with another key, or another key with
    8 x G above the score, is replaced with the score 8 x G; both saturate. Another key with 8 x G at
    or below the score of an entry that is not stale leaves it unchanged."""
    peak_sum = peak_word & 0x3FFFF
    offset = (peak_word >> 18) & 0x1FF
    pss = (peak_word >> 27) & 0x3
    gain = scaled_energy(peak_sum, shift)
    new = make_entry(1, pss, offset & 1, doppler_index, rate_index, min(8 * gain, SCORE_MAX), 0, half_frame)
    valid = entry & 1
    score = entry_score(entry)
    if valid and entry_key(entry) == entry_key(new):
        merged = min(score - (score >> 3) + gain, SCORE_MAX)
        entry = entry & ~(SCORE_MAX << 18) & ~STALE & ~(0xF << 44)
        return entry | merged << 18 | (half_frame & 0xF) << 44
    if not valid or entry & STALE or 8 * gain > score:
        return new
    return entry


def sweep_entry(entry, half_frame):
    """Entry after the sweep of the half-frame start with count half_frame."""
    if entry & 1 and ((half_frame - (entry >> 44)) & 0xF) >= 12:
        return entry | STALE
    return entry


def confirm_entry(entry, key):
    """Entry after a flag write for the candidate with this key."""
    if entry & 1 and entry_key(entry) == key:
        return entry | CONFIRMED
    return entry


def best_candidate(table, half_frame):
    best = None
    for address, entry in enumerate(table):
        fresh = not entry & STALE and ((half_frame - (entry >> 44)) & 0xF) < 4
        if entry & 1 and fresh and (best is None or entry_score(entry) > entry_score(table[best])):
            best = address
    return best


def served_order(port_words):
    """Round robin from port 0, each port giving its words in order."""
    order = []
    queues = [list(words) for words in port_words]
    port = 0
    while any(queues):
        if not queues[port]:
            break
        order.append((port, queues[port].pop(0)))
        port = (port + 1) % 4
    return order


# loop

class Loop:
    def __init__(self):
        self.loaded = False
        self.timing = 0
        self.timing_rate = 0
        self.frequency = 0
        self.frequency_rate = 0
        self.sequence = 0
        self.sent = []

    def confirm(self, offset, doppler_index, doppler_spacing, gain_phase, gain_rate):
        measured_timing = signed((offset - 256) * 64, 20)
        measured_frequency = signed(doppler_index * doppler_spacing * 16, 24)
        if not self.loaded:
            self.loaded = True
            self.timing = measured_timing
            self.frequency = measured_frequency
            self.timing_rate = 0
            self.frequency_rate = 0
        else:
            timing_predicted = signed(self.timing + self.timing_rate, 20)
            frequency_predicted = signed(self.frequency + self.frequency_rate, 24)
            timing_error = signed(measured_timing - timing_predicted, 20)
            frequency_error = signed(measured_frequency - frequency_predicted, 24)
            self.timing = signed(timing_predicted + (timing_error >> gain_phase), 20)
            self.timing_rate = signed(self.timing_rate + (timing_error >> gain_rate), 20)
            self.frequency = signed(frequency_predicted + (frequency_error >> gain_phase), 24)
            self.frequency_rate = signed(self.frequency_rate + (frequency_error >> gain_rate), 24)
        self.sequence = 1 if self.sequence == 15 else self.sequence + 1
        word = wrap(self.timing, 20) | wrap(self.frequency, 24) << 20 | self.sequence << 44
        self.sent.append(word)
        return word


def seed(predicted_doppler, predicted_rate, doppler_index, rate_index, doppler_spacing, rate_spacing):
    return (wrap(predicted_doppler + doppler_index * doppler_spacing * 16, 24),
            wrap(predicted_rate + rate_index * rate_spacing, 16))


def in_force(sent, sequence):
    """(timing, frequency, mismatch) put in force by a mark naming sequence."""
    if sequence == 0:
        return 0, 0, 0
    for word in sent[-2:]:
        if word >> 44 == sequence:
            return word & 0xFFFFF, (word >> 20) & 0xFFFFFF, 0
    return 0, 0, 1


# SSS correlation

def trig(angle):
    cosine = math.floor(31 * math.cos(2 * math.pi * angle / 64) + 0.5)
    sine = math.floor(31 * math.sin(2 * math.pi * angle / 64) + 0.5)
    return cosine, sine


def rotate(samples, doppler, rate):
    """Derotated (I, Q) of a pass with pass index 0."""
    frequency = wrap(signed(doppler, 24) << 12, 36)
    rate = signed(rate, 16)
    phase = 0
    out = []
    for data in samples:
        sample_i = signed(data & 0xF, 4)
        sample_q = signed(data >> 4, 4)
        cosine, sine = trig(phase >> 18)
        out.append(((sample_i * cosine + sample_q * sine + 8) >> 4, (sample_q * cosine - sample_i * sine + 8) >> 4))
        phase = wrap(phase + (frequency >> 12), 24)
        frequency = wrap(frequency + rate, 36)
    return out


def sss_sum(samples, doppler, rate, reference):
    total = 0
    real = imaginary = 0
    for chip, (rotated_i, rotated_q) in enumerate(rotate(samples, doppler, rate)):
        sign_i = -1 if reference >> chip & 1 else 1
        sign_q = -1 if reference >> (chip + 128) & 1 else 1
        real += rotated_i * sign_i + rotated_q * sign_q
        imaginary += rotated_q * sign_i - rotated_i * sign_q
        if chip % 32 == 31:
            total = wrap(total + ((real * real + imaginary * imaginary) >> 6), 18)
            real = imaginary = 0
    return total
