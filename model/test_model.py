# ======================================================================
# test_model.py
# Unit tests of the reference model
# ======================================================================

import itertools

import numpy as np
import pytest

from . import cases as scenes
from . import generate
from .cases import Case, queue_decisions
from .lane import (LTF_SIGN_I, LTF_SIGN_Q, Lane, LaneConfig, matched_filter,
                   quantize, sat)
from .signals import Ppdu, ltf_symbol
from .top import (LEGAL, Config, Tag, Tracker, channel_of, circle_schedule,
                  is_legal, make_tag)


# ----------------------------------------------------------------------
# L-LTF constants
# ----------------------------------------------------------------------

def sign_bits(values):
    return sum(1 << index for index, value in enumerate(values) if value < 0)


def test_ltf_signs_match_inverse_dft():
    symbol = ltf_symbol()
    assert sign_bits(symbol.real) == LTF_SIGN_I
    assert sign_bits(symbol.imag) == LTF_SIGN_Q


def test_matched_filter_peak_is_64():
    # Every tap adds to exactly one of re and im, so a section sums to 16
    assert matched_filter(LTF_SIGN_I, LTF_SIGN_Q) == 64
    assert matched_filter(LTF_SIGN_Q, LTF_SIGN_I ^ ((1 << 64) - 1)) == 64


def test_matched_filter_is_zero_before_63_samples():
    lane = Lane()
    symbol = ltf_symbol() * 600
    for n in range(63):
        sample = symbol[n % 64]
        iq = ((int(round(sample.real)) & 0xFFF) << 12) | (int(round(sample.imag)) & 0xFFF)
        lane.instant([iq] * 8)
        assert lane.trace[0].msum == 0


# ----------------------------------------------------------------------
# Quantizer
# ----------------------------------------------------------------------

def test_quantizer_saturates_at_six_bits():
    sample, gain = quantize(0, 2047, -2048)
    assert sample == (31, -32)
    assert gain == 4095


def test_quantizer_shift_is_capped_at_six():
    gain = 0
    for _ in range(200):
        sample, gain = quantize(gain, 2047, 2047)
    assert gain < 1 << 17
    assert sample == (31, 31)
    assert quantize(gain, -2048, 64)[0] == (-32, 1)


def test_shift_rounds_toward_minus_infinity():
    assert quantize(1 << 10, -3, 3)[0] == (-1, 0)
    assert sat(-70, 6) == -32 and sat(70, 6) == 31


# ----------------------------------------------------------------------
# Pair schedule and puncturing
# ----------------------------------------------------------------------

def test_circle_schedule_covers_every_pair_once():
    rounds = circle_schedule()
    assert len(rounds) == 15
    pairs = [pair for pairs in rounds for pair in pairs]
    assert len(pairs) == 120
    assert set(pairs) == set(itertools.combinations(range(16), 2))
    for pairs in rounds:
        assert sorted(sub for pair in pairs for sub in pair) == list(range(16))


def test_legal_pattern_counts():
    assert {width: len(patterns) for width, patterns in LEGAL.items()} == \
        {1: 1, 2: 1, 4: 5, 8: 13, 16: 25}


@pytest.mark.parametrize("position, width, punctured, legal", [
    (0, 4, [1], True),
    (0, 4, [1, 2], False),
    (0, 8, [2, 3], True),
    (0, 8, [1, 2], False),
    (0, 16, [0, 1, 2, 3, 10, 11], True),
    (0, 16, [12, 13, 14, 15], True),
    (0, 16, [4], False),
    (0, 16, [4, 5, 8, 9], False),
])
def test_legality(position, width, punctured, legal):
    assert is_legal(position, width, punctured) == legal


def test_channel_block():
    assert channel_of([0, 3]) == (0, 4)
    assert channel_of([5]) == (5, 1)
    assert channel_of([6, 9]) == (0, 16)


# ----------------------------------------------------------------------
# Tracker and tag
# ----------------------------------------------------------------------

def test_tracker_rule_two_switches_at_once():
    tracker = Tracker()
    wide, narrow = 0b1111, 0b0100
    for _ in range(4):
        assert tracker.enter(wide, depth=4, margin=4) == 0
    assert tracker.enter(narrow, depth=4, margin=4) == 2
    # The margin alone holds 0: count 4 against 3 is within the margin of 4
    counts = [sum(entry >> sub & 1 for entry in tracker.entries) for sub in (0, 2)]
    assert counts == [3, 4]


def test_tracker_holds_with_second_network():
    tracker = Tracker()
    for occupied in (0b1111,) * 4 + (0b0100, 0xF00, 0b0100, 0xF00):
        primary = tracker.enter(occupied, depth=4, margin=4)
    assert primary == 2


def test_tag_layout():
    value, occupied, punctured, position, width, legal, primary_in = \
        make_tag(0x12, 0x34, [8, 10, 11], 9)
    assert value == (0x12 << 56 | 0x34 << 48 | 0x0D00 << 32 | 0x0200 << 16
                     | 9 << 12 | 8 << 8 | 2 << 5 | 1 << 4 | 0 << 3 | 1 << 2)
    assert (occupied, punctured, position, width, legal, primary_in) == \
        (0x0D00, 0x0200, 8, 4, 1, 0)


def test_register_round_trip():
    config = Config()
    for address, value in config.registers().items():
        assert config.write(address, value) == config
    assert config.registers()[0x008] == 0x00043006


# ----------------------------------------------------------------------
# Lane on a PPDU
# ----------------------------------------------------------------------

def test_lane_event_at_end_of_ltf():
    from .signals import pack, render
    ppdu = Ppdu(210, (0, 1), seed=5)
    samples = pack(render([ppdu], 620, seed=6))[:, 0, :].tolist()
    lane = Lane(LaneConfig(ltf_thresh=184))
    events = []
    for row in samples:
        events += lane.instant(row)[1]
    assert events == [(0, ppdu.ltf_end & 0xFF), (1, ppdu.ltf_end & 0xFF)]


def test_lane_discards_until_stream_zero():
    lane = Lane()
    words, _ = lane.instant([0x7FF7FF] * 8, first_stream=4)
    assert words == [] and not lane.framed
    words, _ = lane.instant([0] * 8)
    assert [(sub, address) for sub, address, _ in words] == [(0, 0), (1, 0)]
    assert lane.streams[4].gain == 0


def pairing_event(spacing, timer, value=150):
    """Event of a lane whose stored peak lies spacing before a new peak."""
    lane = Lane()
    lane.index = 100
    state = lane.subchannels[0]
    state.peaks = [100, 100, 100, value, 100, 100, 100, 100, 100]
    state.msum = 100
    state.pair_valid = True
    state.pair_index = (lane.index - 4 - spacing) & 0xFF
    state.pair_value = value
    state.arm = timer + 1
    return lane._complete(0, 250)[1]


@pytest.mark.parametrize("spacing, raised", [
    (59, False), (60, True), (64, True), (68, True), (69, False),
])
def test_pair_distance_window(spacing, raised):
    assert (pairing_event(spacing, 150) is not None) == raised


@pytest.mark.parametrize("timer, raised", [
    (0, False), (149, False), (150, True), (199, True), (200, False), (319, False),
])
def test_event_needs_timer_from_150_to_199(timer, raised):
    assert (pairing_event(64, timer) is not None) == raised


def test_four_antenna_ppdu_at_reset_values():
    from .signals import pack, render
    # Release 1.1 misses this PPDU: one long symbol peaks below 128
    ppdu = Ppdu(210, (0,), antennas=4, seed=7014)
    samples = pack(render([ppdu], 620, seed=8014))[:, 0, :].tolist()
    lane = Lane()
    events = []
    for row in samples:
        events += lane.instant(row)[1]
    assert [sub for sub, _ in events] == [0]
    assert ((ppdu.ltf_end - events[0][1]) & 0xFF) <= 4


# ----------------------------------------------------------------------
# Ground-truth check, with a deliberately wrong expectation
# ----------------------------------------------------------------------

@pytest.mark.parametrize("channel, verdict", [
    ((8, 4), "ok"),
    ((8, 8), "WRONG"),
])
def test_check_reports_mismatch(channel, verdict):
    ppdu = Ppdu(210, (8, 9, 10, 11), channel=channel)
    case = Case("unit", "top", 0, [ppdu], "")
    value, occupied, punctured, position, width, legal, primary_in = \
        make_tag(0, ppdu.ltf_end & 0xFF, [8, 9, 10, 11], 8)
    tag = Tag(value, ppdu.ltf_end & 0xFF, occupied, punctured, 8, position,
              width, legal, primary_in, ppdu.ltf_end + 53, ppdu.ltf_end, False)
    rows = generate.check_top(case, [tag])
    assert [row[-1] for row in rows] == [verdict]


# ----------------------------------------------------------------------
# Generated files
# ----------------------------------------------------------------------

def test_basic_case_is_reproduced(tmp_path):
    case = generate.build_cases(generate.RESET_CONFIG)["basic"]()
    samples, schedule, result, searches = generate.run_top_case(
        case, generate.RESET_CONFIG, generate.PROGRAM)
    generate.write_top(case, tmp_path, samples, schedule, result, searches)
    stored = generate.OUTPUT / "top" / "basic"
    if not stored.exists():
        pytest.fail("tests/cases/top/basic is missing; run the generator")
    for name in ("meta.hex", "tags.hex", "schedule.hex", "west.hex", "searches.hex"):
        assert (tmp_path / name).read_text() == (stored / name).read_text()
    lines = (tmp_path / "tags.hex").read_text().split()
    assert all(len(line) == 26 for line in lines)
    assert len((tmp_path / "west.hex").read_text().split("\n", 1)[0]) == 384


def test_overload_drops_the_third_trigger():
    assert queue_decisions([529, 544, 559])[0] == ["start", "held", "drop"]
    assert queue_decisions([529, 601])[0] == ["start", "start"]


def test_long_overload_plan_drops_600_triggers():
    placed, _ = scenes.drops_long_plan()
    ltf_ends = [ltf_end for ltf_end, _, _ in placed]
    decisions, _ = queue_decisions(ltf_ends)
    assert decisions == [decision for _, _, decision in placed]
    assert decisions.count("drop") >= 600
    assert scenes.timing_margin(ltf_ends) >= 5
    assert min(later - earlier for earlier, later in zip(ltf_ends, ltf_ends[1:])) >= 8


# ----------------------------------------------------------------------
# Margin scenes
# ----------------------------------------------------------------------

def test_perfect_ltf_match_hides_single_sign_faults():
    # Without an offset the long symbol meets the reference exactly, and no
    # flipped or moved sign changes the peak
    lower, faults = scenes.ltf_window_pattern(0.0)
    assert lower == 64
    assert not faults


def test_ltf_window_offsets_share_one_peak():
    peak, offsets, covered = scenes.ltf_window_offsets()
    assert len(set(offsets)) == scenes.LTF_WINDOW_ROUNDS
    assert all(scenes.ltf_window_pattern(hz)[0] == peak for hz in offsets)
    assert covered == len(frozenset().union(*(scenes.ltf_window_pattern(hz)[1]
                                              for hz in offsets)))
    assert covered > 400


@pytest.mark.parametrize("spacings", [(59, 60), (60, 60), (68, 68), (69, 68)])
def test_spaced_long_symbols_keep_their_length(spacings):
    ppdu = scenes.SpacedLtfPpdu(210, (0,), spacings=spacings, weak=(1,), paired=3)
    assert ppdu.waveforms().shape[2] == ppdu.length
    assert ppdu.ltf_end == 210 + 160 + 95 + sum(spacings)


def test_spaced_long_symbols_peak_where_placed():
    # Without noise a full long symbol meets the reference exactly
    ppdu = scenes.SpacedLtfPpdu(0, (0,), gains=np.ones((1, 1, 4)),
                                spacings=(69, 68), weak=(1,))
    wave = ppdu.waveforms()[0, 0]
    signs_i, signs_q = wave.real < 0, wave.imag < 0
    ends = [160 + 95, 160 + 95 + 69, 160 + 95 + 69 + 68]
    peaks = [matched_filter(scenes.sign_words(signs_i, end),
                            scenes.sign_words(signs_q, end)) for end in ends]
    assert peaks[0] == peaks[2] == 64 and peaks[1] < 64


def test_split_ppdu_moves_the_ltf_to_chains_2_and_3():
    ppdu = scenes.SplitPpdu(0, (0,), gains=np.ones((1, 1, 4)), ltf_delay=-12)
    wave = ppdu.waveforms()[0]
    assert wave.shape[1] == ppdu.length == 160 + 160 + 2 * 80 - 12
    assert not wave[:2, 160:].any() and not wave[2:, :148].any()
    assert ppdu.ltf_end == 160 + 160 - 12 - 1


@pytest.mark.parametrize("edge, timer, crossing", scenes.ARM_CROSS_ROUNDS)
def test_arm_cross_rounds_move_across_the_event_window(edge, timer, crossing):
    # Clearing bit 3 at the other subchannel's event lowers the decision by 8
    low, high = scenes.ARM_EVENT
    assert crossing & 8 and timer < crossing < scenes.ARM_TIME
    assert (low <= timer <= high) != (low <= timer - 8 <= high)
    assert (1 - edge, timer, crossing) in scenes.ARM_CROSS_ROUNDS
