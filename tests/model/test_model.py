import filecmp
import pathlib
import subprocess
import sys

import numpy as np
import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import OFFSETS, PASSES, pss  # noqa: E402
from model.agc import next_shift, requantize  # noqa: E402
from model.block import Block  # noqa: E402
from model.buffer import half_contents, location, pass_samples, sss_samples, window_start  # noqa: E402
from model.parser import (  # noqa: E402
    AGC,
    EPHEM,
    FRAME,
    READ,
    SEARCH,
    SSSREF,
    TRACK,
    ConfigWrite,
    FrameMark,
    PacketError,
    Parser,
    ReadRequest,
    SampleWord,
    packet_words,
    sample_word,
)
from model.report import READBACK, ReportQueue, peak_report, readback_words, status_words  # noqa: E402
from model.scheduler import Ephemeris, SearchConfig, forward_wrap, seed_word  # noqa: E402
from model.search import (  # noqa: E402
    COSINE,
    SINE,
    lane_sums,
    partition_words,
    peak_word,
    phases,
    rotate,
    search_round,
    top_four,
    unpack_peak,
)
from model.table import SCORE_LIMIT, CandidateTable, Entry  # noqa: E402
from model.track import Correction, Loop, TrackConfig, confirm_candidate, measurement  # noqa: E402


def parse(words):
    parser = Parser()
    return [event for word in words for event in parser.push(word)]


# references


def test_pss_table_matches_rtl_generator():
    table = pss.read_table()
    assert len(table) == 3
    for n_id_2 in range(3):
        assert table[n_id_2] == pss.reference_bits(n_id_2)


def test_m_sequence_start():
    assert pss.m_sequence()[:11] == [0, 1, 1, 0, 1, 1, 1, 1, 0, 0, 1]
    assert pss.pss_sequence(1)[0] == 1 - 2 * pss.m_sequence()[43]


def test_trig_tables():
    assert list(COSINE[:17]) == [31, 31, 30, 30, 29, 27, 26, 24, 22, 20, 17, 15, 12, 9, 6, 3, 0]
    assert SINE[16] == 31 and SINE[48] == -31 and SINE[32] == 0 and COSINE[32] == -31


# rotator


def test_rotator_quarter_cycle():
    samples = np.array([[7, 0]] * 4)
    rotated_i, rotated_q = rotate(samples, 1 << 22, 0)
    assert list(zip(rotated_i, rotated_q)) == [(14, 0), (0, -14), (-14, 0), (0, 14)]


def test_rotator_rate_and_pass_start():
    assert list(phases(5, 0, 4096, 0)) == [0, 0, 1, 3, 6]
    assert list(phases(4, 0, 4096, 1)) == [0, 24, 49, 75]


def test_rotator_negative_doppler_wraps():
    assert list(phases(3, -1, 0, 0)) == [0, (1 << 24) - 1, (1 << 24) - 2]
    assert list(phases(3, -(1 << 23), 0, 0)) == [0, 1 << 23, 0]


def test_rotator_negative_rate():
    # F(0) = -24 * 4096, F(1) = -25 * 4096
    assert list(phases(3, 0, -4096, 1)) == [0, (1 << 24) - 24, (1 << 24) - 49]


def test_rotator_rounding():
    rotated_i, rotated_q = rotate(np.array([[-1, 1]]), 0, 0)
    assert (rotated_i[0], rotated_q[0]) == ((-31 + 8) >> 4, (31 + 8) >> 4) == (-2, 2)


# lanes and peaks


def test_lane_on_its_own_reference():
    references = pss.reference_signs()
    lane = 5
    samples = np.zeros((OFFSETS + 127, 2), dtype=np.int64)
    samples[lane : lane + 128, 0] = 7 * references[1, 0]
    samples[lane : lane + 128, 1] = 7 * references[1, 1]
    sums = lane_sums(*rotate(samples, 0, 0))

    # rotated chips are +-14, so each segment is re = 14 * 64, im = 0
    assert sums[1, lane] == 4 * ((14 * 64) ** 2 >> 6) == 50176


def test_lane_sum_wraps_at_18_bits():
    references = pss.reference_signs()
    rotated = np.zeros((2, OFFSETS + 127), dtype=np.int64)
    rotated[:, :128] = 40 * references[0]

    # four segments of (40 * 64)^2 >> 6 = 102400 reach 409600, past 2^18
    assert lane_sums(*rotated)[0, 0] == 409600 - (1 << 18)


def test_local_maximum_at_window_edges():
    sums = np.zeros((3, 512), dtype=np.int64)
    sums[0, 0] = sums[0, 1] = 5
    sums[1, 510], sums[1, 511] = 3, 9
    sums[2, 300], sums[2, 301] = 4, 4
    assert top_four(sums) == [(9, 511, 1), (5, 0, 0), (4, 300, 2)]


def test_top_four_tie_rules():
    sums = np.zeros((3, 512), dtype=np.int64)
    for pss_index, offset in ((2, 10), (0, 10), (1, 20), (0, 30), (1, 40)):
        sums[pss_index, offset] = 100
    sums[2, 50] = 101
    assert top_four(sums) == [(101, 50, 2), (100, 10, 0), (100, 10, 2), (100, 20, 1)]


def test_peak_words_and_missing_ranks():
    sums = np.zeros((3, 512), dtype=np.int64)
    sums[1, 300] = 0x2ABCD
    words = partition_words(sums, tag=1)
    assert words == [0x2ABCD | 300 << 18 | 1 << 27 | 0 << 29 | 1 << 31, 0, 0, 0]
    assert unpack_peak(peak_word(7, 511, 2, 3, 0)) == (7, 511, 2, 3, 0)


def test_planted_pss_found_at_its_offset():
    search = SearchConfig(doppler_spacing=4095, doppler_span=1, rate_span=0, rate_spacing=0, peak_threshold=0)
    start = 9000
    doppler = 100000
    chips = pss.subcarrier_chips(pss.pss_sequence(2))
    for offset in (0, 137, 511):
        contents = np.zeros((10240, 2), dtype=np.int64)
        wave = chips / np.abs(chips).max() * 7 * np.exp(2j * np.pi * doppler / (1 << 24) * np.arange(128))
        contents[start + offset : start + offset + 128] = np.stack([np.round(wave.real), np.round(wave.imag)], axis=1)

        # hypothesis i = 0 of the grid is partition 1 of round 0
        result = search_round(contents, start, 0, search, doppler, 0)
        assert result.hypotheses[1] == (0, 0)
        total, found, pss_index, rank, _ = unpack_peak(result.words[1][0])
        assert (found, pss_index, rank) == (offset, 2, 0) and total > 0


# scheduler


def test_grid_walk_wraps_and_restarts():
    search = SearchConfig(doppler_spacing=10, doppler_span=1, rate_span=1, rate_spacing=3, peak_threshold=0)
    assert search.round_hypotheses(0) == [(-1, -1), (0, -1), (1, -1), (-1, 0)]
    assert search.round_hypotheses(2) == [(1, 1), (-1, -1), (0, -1), (1, -1)]
    assert search.seed(5, -2, -1, 1) == (5 - 160, 1)


def test_seed_wraps_at_field_widths():
    search = SearchConfig(doppler_spacing=4095, doppler_span=63, rate_span=1, rate_spacing=0xFFFF, peak_threshold=0)
    doppler, rate = search.seed((1 << 23) - 1, 0x7FFF, 1, 1)
    assert doppler == (1 << 23) - 1 + 65520 - (1 << 24)
    assert rate == 0x7FFF - 1
    assert seed_word(-1, -1) == (1 << 40) - 1


def test_ephemeris_forward_differences_and_predictions():
    words = [9599 << 10, 2 << 10, (-1) & 0xFFFFFF, 1000, (-10) & 0xFFFFFF, 0xFFFF]
    ephemeris = Ephemeris.from_words(words)
    assert ephemeris.rate == -1
    advanced = ephemeris.advance()
    assert advanced.delay == 1 << 10 and advanced.delay_step == (2 << 10) - 1 and advanced.doppler == 990
    assert advanced.predictions() == (1, 990, -1)

    # Ct is in 2^-6 sample and floors: -65 is two samples late
    assert advanced.predictions(-65, 1000) == (3, -10, -1)
    assert window_start(100) == 9444 and window_start(256) == 0


def test_forward_wrap_rule():
    assert forward_wrap(8961, 0)
    assert not forward_wrap(8960, 0)
    assert not forward_wrap(0, 9599)


# buffer


def test_buffer_layout():
    assert location(0) == (0, 0, 0)
    assert location(2047) == (0, 255, 7)
    assert location(10239) == (4, 255, 7)


def test_pass_samples_zero_past_window():
    contents = np.ones((10240, 2), dtype=np.int64)
    samples = pass_samples(contents, 9599, PASSES - 1)
    valid = 640 - (PASSES - 1) * OFFSETS
    assert samples[:valid].sum() == 2 * valid and samples[valid:].sum() == 0


def test_tail_uses_previous_shift():
    own = np.full((9600, 2), 12)
    following = np.full((640, 2), 12)
    contents, written = half_contents(own, following, 2)
    assert written == 10240 and contents[9600, 0] == 3 and contents[10239, 1] == 3
    assert half_contents(own, following, 1)[0][9700, 0] == 6


def test_sss_read_from_other_half():
    contents = np.zeros((10240, 2), dtype=np.int64)
    other = np.zeros((10240, 2), dtype=np.int64)
    contents[10239] = (1, 1)
    other[640:] = (2, 2)
    samples = sss_samples(contents, other, 9599, 511, 129)
    assert tuple(samples[0]) == (1, 1) and tuple(samples[1]) == (2, 2)


def test_sss_request_past_the_other_half_is_dropped():
    contents = np.zeros((10240, 2), dtype=np.int64)
    other = np.ones((10240, 2), dtype=np.int64)
    assert sss_samples(contents, other, 9599, 511, 9602)[-1].sum() == 2
    assert sss_samples(contents, other, 9599, 511, 9603) is None


# candidate table


def test_table_new_key_starts_at_eight_gains_and_same_key_accumulates():
    table = CandidateTable()
    peak = peak_word(1000, 7, 1, 0, 0)
    assert table.update(peak, 2, -1, 2, 5, threshold=0)
    assert table.entries[3] == Entry(True, 1, 1, 2, -1, 8 * 250, False, 5)

    # a steady run of the same gain keeps the score at eight gains
    table.update(peak, 2, -1, 2, 6, threshold=0)
    assert table.entries[3] == Entry(True, 1, 1, 2, -1, 2000 - 250 + 250, False, 6)

    table.update(peak_word(1400, 7, 1, 0, 0), 2, -1, 2, 7, threshold=0)
    assert table.entries[3] == Entry(True, 1, 1, 2, -1, 2000 - 250 + 350, False, 7)

    assert not table.update(peak_word(900, 7, 1, 0, 0), 2, -1, 2, 8, threshold=900)
    assert table.entries[3] == Entry(True, 1, 1, 2, -1, 2100, False, 7)


def test_table_same_key_keeps_confirmed_and_saturates():
    table = CandidateTable()
    table.entries[3] = Entry(True, 0, 0, 0, 0, SCORE_LIMIT - 10, True, 8, stale=True)
    table.update(peak_word(200000, 6, 0, 0, 0), 0, 0, 5, 9, threshold=0)
    assert table.entries[3] == Entry(True, 0, 0, 0, 0, SCORE_LIMIT, True, 9)


def test_table_other_key_replaces_only_above_the_score():
    table = CandidateTable()
    table.entries[3] = Entry(True, 1, 1, 2, -1, 4000, True, 5)
    kept = table.entries[3]

    # a weaker key leaves the entry unchanged: 8 x 100 < 4000
    table.update(peak_word(400, 6, 1, 0, 0), 2, -1, 2, 6, threshold=0)
    assert table.entries[3] == kept

    # 8 x G equal to the score leaves it unchanged: 8 x 500 == 4000
    table.update(peak_word(2000, 6, 0, 0, 0), 0, 0, 2, 7, threshold=0)
    assert table.entries[3] == kept

    # 8 x G just above the score replaces it: 8 x 501 > 4000
    table.update(peak_word(2004, 6, 0, 0, 0), 0, 0, 2, 8, threshold=0)
    assert table.entries[3] == Entry(True, 0, 0, 0, 0, 4008, False, 8)


def test_table_replacement_saturates_eight_gains():
    table = CandidateTable()
    table.entries[3] = Entry(True, 1, 1, 2, -1, 5000, False, 5)

    # G = 16 x 131071 = 2^21 - 16 gives 8 x G = 2^24 - 128, below the limit
    table.update(peak_word(131071, 6, 0, 0, 0), 0, 0, 5, 6, threshold=0)
    assert table.entries[3] == Entry(True, 0, 0, 0, 0, (1 << 24) - 128, False, 6)

    # G = 2^21 gives 8 x G = 2^24, which saturates
    table.entries[3] = Entry(True, 1, 1, 2, -1, 5000, False, 5)
    table.update(peak_word(131072, 6, 0, 0, 0), 0, 0, 5, 7, threshold=0)
    assert table.entries[3] == Entry(True, 0, 0, 0, 0, SCORE_LIMIT, False, 7)

    # an invalid entry saturates the same way
    table.entries[4] = Entry(False)
    table.update(peak_word(131072, 8, 0, 0, 0), 0, 0, 5, 7, threshold=0)
    assert table.entries[4] == Entry(True, 0, 0, 0, 0, SCORE_LIMIT, False, 7)


def test_table_invalid_entry_takes_any_peak_above_threshold():
    table = CandidateTable()
    table.entries[3] = Entry(False, 1, 1, 2, -1, 4000, True, 5, stale=True)
    table.update(peak_word(4, 6, 2, 0, 0), -3, 1, 2, 9, threshold=0)
    assert table.entries[3] == Entry(True, 2, 0, -3, 1, 8, False, 9)

    # an invalid entry with the peak's key is replaced too, not accumulated
    table.entries[5] = Entry(False, 2, 0, -3, 1, 4000, True, 5)
    table.update(peak_word(4, 10, 2, 0, 0), -3, 1, 2, 9, threshold=0)
    assert table.entries[5] == Entry(True, 2, 0, -3, 1, 8, False, 9)


def test_scaled_energy_uses_searched_shift():
    table = CandidateTable()
    table.update(peak_word(100, 0, 0, 0, 0), 0, 0, 5, 0, threshold=0)
    assert table.entries[0].score == 8 * ((100 << 10) >> 6)


def test_table_scan_recency_and_ties():
    table = CandidateTable()
    table.entries[9] = Entry(True, score=50, half_frame=14)
    table.entries[4] = Entry(True, score=50, half_frame=12)
    table.entries[2] = Entry(True, score=80, half_frame=11)
    table.entries[1] = Entry(False, score=99, half_frame=1)
    assert table.scan(1) == 9
    assert table.scan(15) == 4
    assert table.scan(14) == 2


def test_table_entry_word():
    entry = Entry(True, 2, 1, -3, 5, 0xABCDEF, True, 0xC)
    assert entry.word == 1 | 2 << 1 | 1 << 3 | 0x7D << 4 | 5 << 11 | 0xABCDEF << 18 | 1 << 42 | 0xC << 44
    assert Entry.from_word(entry.word) == entry

    stale = Entry(True, 1, 0, 0, 0, 7, False, 3, stale=True)
    assert stale.word == 1 | 1 << 1 | 7 << 18 | 1 << 43 | 3 << 44
    assert Entry.from_word(stale.word) == stale


def test_entry_untouched_for_sixteen_half_frames_is_not_recent():
    table = CandidateTable()
    table.update(peak_word(1000, 10, 0, 0, 0), 1, 1, 2, 3, threshold=0)
    table.update(peak_word(500, 12, 0, 0, 0), 0, 0, 2, 3, threshold=0)
    for count in range(4, 15):
        table.sweep(count)
    assert not table.entries[5].stale and table.scan(4) == 5

    table.sweep(15)
    assert table.entries[5].stale and table.read(5) >> 43 & 1
    assert table.entries[6].stale

    # the 4-bit field reads as current again at half-frame 19
    for count in range(16, 20):
        table.sweep(count)
    assert table.scan(19) is None


def test_sweep_spares_invalid_and_recent_entries():
    table = CandidateTable()
    table.entries[1] = Entry(False, score=9, half_frame=0)
    table.entries[2] = Entry(True, score=9, half_frame=1)
    table.entries[3] = Entry(True, score=9, half_frame=0)
    table.sweep(12)
    assert [table.entries[index].stale for index in (1, 2, 3)] == [False, False, True]


def test_same_key_update_clears_stale():
    table = CandidateTable()
    table.update(peak_word(1000, 10, 0, 0, 0), 1, 1, 2, 3, threshold=0)
    table.sweep(15)
    assert table.entries[5].stale

    # the same key, however weak, keeps the entry and its score
    table.update(peak_word(100, 10, 0, 0, 0), 1, 1, 2, 16, threshold=0)
    assert table.entries[5] == Entry(True, 0, 0, 1, 1, 2000 - 250 + 25, False, 0)
    assert table.scan(16) == 5


def test_stale_entry_goes_to_any_other_key():
    table = CandidateTable()
    table.update(peak_word(8000, 10, 2, 0, 0), 0, 0, 2, 2, threshold=0)
    held = table.entries[5]
    assert held.score == 8 * 2000

    # a weaker key of another PSS index at the same offset: kept out while the entry is not stale
    for count in range(3, 14):
        table.sweep(count)
        table.update(peak_word(400, 10, 0, 0, 0), 0, 0, 2, count, threshold=0)
        assert table.entries[5] == held
        assert table.scan(count) == (5 if count - 2 < 4 else None)

    # the sweep of half-frame 14 marks it stale, and the weaker key's next peak takes it
    table.sweep(14)
    assert table.entries[5] == Entry(True, 2, 0, 0, 0, 8 * 2000, False, 2, stale=True)
    table.update(peak_word(400, 10, 0, 0, 0), 0, 0, 2, 14, threshold=0)
    assert table.entries[5] == Entry(True, 0, 0, 0, 0, 8 * 100, False, 14)
    assert table.scan(14) == 5

    # a confirmed stale entry at the score limit goes the same way, and loses its flag
    table.entries[6] = Entry(True, 1, 1, 2, -1, SCORE_LIMIT, True, 3, stale=True)
    table.update(peak_word(4, 12, 1, 0, 0), 2, -1, 2, 16, threshold=0)
    assert table.entries[6] == Entry(True, 1, 0, 2, -1, 8, False, 0)


def test_replacement_clears_stale_and_confirmed():
    table = CandidateTable()
    table.entries[5] = Entry(True, 1, 0, 1, 1, 100, True, 3, stale=True)
    table.update(peak_word(1000, 10, 2, 0, 0), 0, 0, 2, 16, threshold=0)
    assert table.entries[5] == Entry(True, 2, 0, 0, 0, 8 * 250, False, 0)
    assert table.read(5) >> 42 & 3 == 0


def test_confirm_on_unchanged_key_sets_confirmed():
    table = CandidateTable()
    table.update(peak_word(1000, 10, 1, 0, 0), -2, 3, 2, 7, threshold=0)
    index = table.scan(7)
    candidate = table.entries[index]
    table.update(peak_word(1000, 10, 1, 0, 0), -2, 3, 2, 8, threshold=0)
    table.confirm(index, candidate.key)
    assert table.entries[index].confirmed and table.read(index) >> 42 & 1


def test_replacement_between_scan_and_confirm_leaves_flag_clear():
    table = CandidateTable()
    table.update(peak_word(1000, 10, 1, 0, 0), -2, 3, 2, 7, threshold=0)
    index = table.scan(7)
    candidate = table.entries[index]
    table.update(peak_word(5000, 10, 1, 0, 0), 4, 3, 2, 8, threshold=0)
    replaced = table.entries[index]
    table.confirm(index, candidate.key)
    assert table.entries[index] == replaced and not table.read(index) >> 42 & 1

    # an invalid entry takes no flag either
    table.entries[index] = Entry(False, *candidate.key)
    table.confirm(index, candidate.key)
    assert not table.entries[index].confirmed


def test_confirmation_pass_sends_correction_for_a_replaced_entry():
    search = SearchConfig(doppler_spacing=100, doppler_span=3, rate_span=0, rate_spacing=0, peak_threshold=0)
    track = TrackConfig.from_words([0, 274])
    contents = np.zeros((10240, 2), dtype=np.int64)
    table = CandidateTable()
    table.update(peak_word(1000, 301, 1, 0, 0), 2, 0, 2, 7, threshold=0)
    index = table.scan(7)
    candidate = table.entries[index]
    table.update(peak_word(5000, 300, 0, 0, 0), -1, 0, 2, 8, threshold=0)

    loop = Loop()
    total, correction = confirm_candidate(
        table, index, contents, contents, 1000, 0, 0, search, track, [0] * 16, loop, candidate
    )
    assert total == 0 and correction == Correction(*measurement(301, 2, 100), 1)
    assert not table.entries[index].confirmed

    # without the scanned entry the pass takes the entry as it is now
    _, correction = confirm_candidate(table, index, contents, contents, 1000, 0, 0, search, track, [0] * 16, loop)
    assert table.entries[index].confirmed and correction.sequence == 2


# loop


def test_loop_first_load_then_update():
    loop = Loop()
    timing, frequency = measurement(300, 2, 4095)
    assert (timing, frequency) == (2816, 131040)
    assert loop.confirm(timing, frequency, 1, 3) == Correction(2816, 131040, 1)

    second = loop.confirm(3000, 131040, 1, 3)
    assert second == Correction(2816 + 92, 131040, 2)
    assert loop.timing_rate == 23 and loop.frequency_rate == 0

    # negative errors shift arithmetically
    third = loop.confirm(2908 + 23 - 5, 131040, 1, 3)
    assert third.timing == 2908 + 23 - 3 and loop.timing_rate == 23 - 1


def test_ssb_period_half_frames():
    for code, confirming in ((0, [0, 1, 2, 3, 4, 5]), (1, [0, 2, 4]), (2, [0, 4]), (3, [0, 4])):
        track = TrackConfig.from_words([code << 18, 0])
        assert [number for number in range(6) if track.ssb_half_frame(number)] == confirming


def test_sequence_wraps_to_one():
    loop = Loop()
    sequences = [loop.confirm(0, 0, 0, 0).sequence for _ in range(16)]
    assert sequences[-2:] == [15, 1]


def test_correction_word():
    word = Correction(-4864, -1, 1).word
    assert word == 0xFED00 | 0xFFFFFF << 20 | 1 << 44
    assert Correction.from_word(word) == Correction(-4864, -1, 1)


# parser


def test_parser_good_packets():
    words = packet_words(AGC, [0x123456]) + packet_words(READ, [0x1FF]) + packet_words(FRAME, [0x15])
    words.append(sample_word((-127, 127), (1, -1)))
    assert parse(words) == [
        ConfigWrite(AGC, (0x123456,)),
        ReadRequest(0x1FF),
        FrameMark(5),
        SampleWord(((-127, 127), (1, -1))),
    ]


def test_parser_check_type_and_length_errors():
    bad_check = packet_words(AGC, [1])
    bad_check[-1] ^= 1 << 31
    assert parse(bad_check) == [PacketError("check")]
    assert parse(packet_words(0x08, [1])) == [PacketError("type")]
    assert parse(packet_words(SEARCH, [1, 2])) == [PacketError("length")]


def test_parser_index_error_reparses_word():
    truncated = packet_words(EPHEM, [1, 2, 3, 4, 5, 6])[:3]
    sample = sample_word((5, 6), (7, 8))
    assert parse(truncated + [sample]) == [PacketError("index"), SampleWord(((5, 6), (7, 8)))]

    # a header in mid-packet starts the next packet
    assert parse(truncated + packet_words(AGC, [9])) == [PacketError("index"), ConfigWrite(AGC, (9,))]


def test_parser_check_ignores_nothing_in_header():
    words = packet_words(AGC, [7])
    words[0] |= 0xAB << 24
    assert parse(words) == [PacketError("check")]
    words[-1] ^= 0xAB << 24
    assert parse(words) == [ConfigWrite(AGC, (7,))]


# AGC


def test_agc_shift_choice():
    assert next_shift(1000, 1000) == 0
    assert next_shift(1001, 1000) == 1
    assert next_shift(16000, 1000) == 2
    assert next_shift(16001, 1000) == 3
    assert next_shift(1000 * 1024, 1000) == 5
    assert next_shift(1000 * 1024 + 1, 1000) == 5
    assert next_shift(1, 0) == 5


def test_requantization():
    assert list(requantize([-127, 127, 5], 0)) == [-7, 7, 5]
    assert list(requantize([5, -5, 3, -3], 1)) == [3, -2, 2, -1]
    assert list(requantize([6, -6, -7, 100], 2)) == [2, -1, -2, 7]


# stream model


def frame_words(count, value=(1, 1)):
    return [sample_word(value, value)] * (count // 2)


def test_block_waits_for_first_mark_and_counts_slips():
    words = frame_words(100) + packet_words(FRAME, [0]) + frame_words(4000) + packet_words(FRAME, [0])
    words += frame_words(9600) + frame_words(2)
    block = Block.run(words)
    assert [record.number for record in block.half_frames] == [0, 1]
    assert block.half_frames[0].restarts == 1 and len(block.half_frames[0].samples) == 9600
    assert block.slips == 2 and block.half_frames[1].mark is None
    assert len(block.half_frames[0].tail) == 2


def test_block_config_copy_and_ephemeris_replacement():
    config = (
        packet_words(EPHEM, [(1000 << 10), 10 << 10, 0, 0, 0, 0])
        + packet_words(SEARCH, [0, 0, 0])
        + packet_words(0x03, [0, 0])
        + packet_words(0x04, [0] * 16)
    )
    words = config + packet_words(FRAME, [0]) + packet_words(AGC, [1]) + frame_words(9600)
    words += packet_words(FRAME, [0]) + frame_words(9600)
    words += packet_words(EPHEM, [(2000 << 10), 0, 0, 0, 0, 0]) + packet_words(FRAME, [3]) + frame_words(2)
    block = Block.run(words)
    first, second, third = block.half_frames
    assert not first.searched and second.searched
    assert second.prediction == 1010 and third.prediction == 2000
    assert block.mismatch is False and block.status_reports[2][0] >> 26 & 1


def configured(start, step):
    """All five groups, with window start `start` in the first half-frame and `step` samples a half-frame."""
    delay = (start + 256) % 9600 << 10
    return (
        packet_words(EPHEM, [delay, step << 10 & 0xFFFFFF, 0, 0, 0, 0])
        + packet_words(SEARCH, [0, 0, 0])
        + packet_words(TRACK, [0, 0])
        + packet_words(SSSREF, [0] * 16)
        + packet_words(AGC, [1])
    )


def marked(lengths):
    return [word for length in lengths for word in packet_words(FRAME, [0]) + frame_words(length)]


def test_period_closes_at_next_window():
    block = Block.run(configured(1000, 0) + marked([9600, 9600, 100]))
    assert block.period(0) == (1639, 9600 + 1639)
    assert block.period(1) == (9600 + 1639, None)


def test_period_closes_64_samples_short_of_the_window():
    # ws >= 64: half-frame 2 writes its sample ws - 64 before the window of half-frame 1 is complete
    block = Block.run(configured(100, -200) + marked([9600, 9600, 640]))
    assert [record.start for record in block.half_frames] == [100, 9500, 9300]
    assert block.period(0) == (739, 2 * 9600 + 36)

    # ws < 64: half-frame 1 writes its sample 9,536 + ws, 64 samples before half-frame 2 starts
    block = Block.run(configured(10, -110) + marked([9600, 9600, 640]))
    assert [record.start for record in block.half_frames] == [10, 9500, 9390]
    assert block.period(0) == (649, 9600 + 9546)
    assert block.period(1) == (2 * 9600 + 539, None)

    # the close is not reached while half-frame 1 is short of its sample 9,536 + ws
    block = Block.run(configured(10, -110) + marked([9600, 9545]))
    assert block.period(0) == (649, None)


def test_working_set_in_force_during_a_period():
    words = configured(1000, 0) + marked([9600])
    words += packet_words(TRACK, [1 << 18, 0]) + marked([9600, 100])
    block = Block.run(words)
    first, second, _ = block.half_frames
    assert first.track.ssb_period == 1 and second.track.ssb_period == 2
    assert block.in_force(9599) is first and block.in_force(9600) is second
    assert block.period_working_sets(0) == [first, second]


def test_unwritten_groups_read_as_zero():
    block = Block.run(packet_words(EPHEM, [5, 0, 0, 0, 0, 0]) + marked([100]))
    record = block.half_frames[0]
    assert not record.searched and record.config[TRACK] == (0, 0) and record.config[SSSREF] == (0,) * 16


def test_status_clears_readback_lost_even_when_dropped():
    queue = ReportQueue()
    for _ in range(10):
        queue.offer(READBACK, [0, 0, 0])
    assert queue.drops == 2 and queue.readback_lost
    assert not queue.offer_status([0, 0]) and not queue.readback_lost
    queue.words.clear()
    assert queue.offer_status([0, 0]) and queue.words[1:] == [0, 3 << 16]
    queue.offer(READBACK, [0] * 30)
    queue.offer_status([0, 0])
    assert not queue.readback_lost


def test_block_readback_after_write():
    words = packet_words(AGC, [0xABCDEF]) + packet_words(READ, [0x020]) + packet_words(READ, [0x021])
    block = Block.run(words)
    assert block.readbacks == [readback_words(0x020, 0xABCDEF), readback_words(0x021, 0, True)]


def test_report_packing():
    assert status_words(3, 2, {EPHEM, AGC}, locked=True, packet_errors=70000) == [
        3 | 2 << 16 | 0b10001 << 19 | 1 << 24,
        0xFFFF,
    ]
    payload = peak_report(0x12345, 7, (-1, 2), 9599, list(range(16)))
    assert payload[0] == 0x2345 | 7 << 16 and payload[1] == 0x7F | 2 << 7 | 9599 << 14
    assert readback_words(0x100, 0xABCD_1234_5678) == [0x100, 0x12345678, 0xABCD]


# committed cases


def test_cases_are_current(tmp_path):
    subprocess.run([sys.executable, str(ROOT / "scripts" / "gen_cases.py"), str(tmp_path)], check=True, capture_output=True)
    generated = sorted(path.name for path in tmp_path.iterdir())
    assert generated, "generator wrote nothing"
    match, mismatch, errors = filecmp.cmpfiles(tmp_path, ROOT / "tests" / "cases", generated, shallow=False)
    assert not mismatch and not errors, f"stale cases: {mismatch + errors}"


if __name__ == "__main__":
    sys.exit(pytest.main([__file__, "-q"]))
