from dataclasses import dataclass, replace

from . import signed
from .search import unpack_peak

ENTRIES = 256
SCORE_LIMIT = (1 << 24) - 1
RECENT_HALF_FRAMES = 4
STALE_HALF_FRAMES = 12


@dataclass(frozen=True)
class Entry:
    valid: bool = False
    pss: int = 0
    offset_bit: int = 0
    doppler_index: int = 0
    rate_index: int = 0
    score: int = 0
    confirmed: bool = False
    half_frame: int = 0
    stale: bool = False

    @property
    def key(self):
        return self.pss, self.offset_bit, self.doppler_index, self.rate_index

    @property
    def word(self):
        return (
            int(self.valid)
            | self.pss << 1
            | self.offset_bit << 3
            | (self.doppler_index & 0x7F) << 4
            | (self.rate_index & 0x7F) << 11
            | self.score << 18
            | int(self.confirmed) << 42
            | int(self.stale) << 43
            | (self.half_frame & 0xF) << 44
        )

    @classmethod
    def from_word(cls, word):
        return cls(
            valid=bool(word & 1),
            pss=word >> 1 & 3,
            offset_bit=word >> 3 & 1,
            doppler_index=signed(word >> 4, 7),
            rate_index=signed(word >> 11, 7),
            score=word >> 18 & SCORE_LIMIT,
            confirmed=bool(word >> 42 & 1),
            half_frame=word >> 44 & 0xF,
            stale=bool(word >> 43 & 1),
        )


def scaled_energy(total, shift):
    return (total << (2 * shift)) >> 6


class CandidateTable:
    def __init__(self):
        self.entries = [Entry() for _ in range(ENTRIES)]

    def update(self, peak, doppler_index, rate_index, shift, half_frame, threshold):
        """Apply one served peak word; returns False when it is not above the threshold.

        With the scaled energy G, a valid entry with the peak's key takes score - (score >> 3) + G. An
        invalid entry, a stale one with another key, or one with another key and a score below 8 x G,
        takes the peak's key with the score 8 x G, the level that a steady run of G reaches. Both scores
        saturate at 2^24 - 1. An entry that is not stale, with another key and a score of 8 x G or more,
        is left unchanged."""
        total, offset, pss, _, _ = unpack_peak(peak)
        if total <= threshold:
            return False
        index = offset >> 1
        entry = self.entries[index]
        energy = scaled_energy(total, shift)
        key = (pss, offset & 1, doppler_index, rate_index)

        if entry.valid and entry.key == key:
            score = min(entry.score - (entry.score >> 3) + energy, SCORE_LIMIT)
            self.entries[index] = replace(entry, score=score, half_frame=half_frame & 0xF, stale=False)
        elif not entry.valid or entry.stale or 8 * energy > entry.score:
            score = min(8 * energy, SCORE_LIMIT)
            self.entries[index] = Entry(True, pss, offset & 1, doppler_index, rate_index, score, False, half_frame & 0xF)
        return True

    def apply_round(self, result, shift, half_frame, threshold):
        """Serve the 16 peak words of a round in order."""
        for position, peak in enumerate(result.served):
            self.update(peak, *result.hypotheses[position % len(result.hypotheses)], shift, half_frame, threshold)

    def sweep(self, half_frame):
        """Half-frame start with the new half-frame count: mark every valid entry that no peak has
        updated for 12 half-frames or more as stale."""
        for index, entry in enumerate(self.entries):
            if entry.valid and (half_frame - entry.half_frame) % 16 >= STALE_HALF_FRAMES:
                self.entries[index] = replace(entry, stale=True)

    def scan(self, half_frame):
        """Index of the best recent valid entry that is not stale, the lowest on a tie, or None."""
        best = None
        for index, entry in enumerate(self.entries):
            if not entry.valid or entry.stale or (half_frame - entry.half_frame) % 16 >= RECENT_HALF_FRAMES:
                continue
            if best is None or entry.score > self.entries[best].score:
                best = index
        return best

    def confirm(self, index, key):
        """Flag write with the key of the entry the scan took; an entry replaced since keeps its flag clear."""
        entry = self.entries[index]
        if entry.valid and entry.key == key:
            self.entries[index] = replace(entry, confirmed=True)

    def read(self, index):
        return self.entries[index].word
