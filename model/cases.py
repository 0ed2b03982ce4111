# ======================================================================
# cases.py
# Stimulus scenes of the generated test cases
# ======================================================================

from dataclasses import dataclass, field

import numpy as np

from .signals import Ppdu
from .top import (ACTION_BUS_RESET, ACTION_RADIO_RESET, ACTION_READ,
                  ACTION_WRITE, CLOSE_DELAY, ID_VALUE, REG_CTRL, REG_DROPS,
                  REG_ID, REG_LINK_CFG, REG_LTF_CFG, REG_SEARCHES,
                  REG_STATUS, REG_STF_CFG, REG_TAGS, REG_TRACK_CFG,
                  SEARCH_INSTANTS, ScheduleEntry)

# ----------------------------------------------------------------------
# Timing of a scene
# ----------------------------------------------------------------------

WARM_UP        = 210
FIRST_START    = WARM_UP
PPDU_GAP       = 10
TAIL           = 70
PROGRAM_AT     = 16
PATTERN_SPREAD = 0
PATTERN_BURST  = 1
PATTERN_DENSE  = 2


@dataclass
class Case:
    name: str
    kind: str
    instants: int
    ppdus: list
    description: str
    schedule: list = field(default_factory=list)
    pattern: int = PATTERN_SPREAD
    lane: int = 0
    noise_seed: int = 1
    lane_config: dict = field(default_factory=dict)
    notes: list = field(default_factory=list)


def after(ppdu):
    """First start on the same subchannels after a PPDU."""
    return ppdu.end + PPDU_GAP


def subs(first, last):
    return tuple(range(first, last + 1))


def small_cfo(rng):
    return float(rng.uniform(-20e3, 20e3))


# ----------------------------------------------------------------------
# Top cases
# ----------------------------------------------------------------------

def case_basic():
    rng = np.random.default_rng(101)
    wide = Ppdu(FIRST_START, subs(0, 7), cfo_hz=small_cfo(rng), seed=1011,
                label="160 MHz on 0-7")
    upper = Ppdu(FIRST_START + 72, subs(8, 11), cfo_hz=small_cfo(rng),
                 seed=1012, label="80 MHz on 8-11")
    narrow = Ppdu(after(wide), (5,), cfo_hz=small_cfo(rng), seed=1013,
                  label="20 MHz on 5")
    pair = Ppdu(after(wide) + 72, (2, 3), cfo_hz=small_cfo(rng), seed=1014,
                label="40 MHz on 2-3")
    full = Ppdu(after(pair), subs(0, 15), cfo_hz=small_cfo(rng), seed=1015,
                label="320 MHz")
    ppdus = [wide, upper, narrow, pair, full]
    return Case("basic", "top", full.ltf_end + TAIL, ppdus,
                "One PPDU of each bandwidth at 20 dB SNR, one antenna and a "
                "small offset, with L-LTF ends at least 72 instants apart.",
                noise_seed=102)


def case_puncture():
    rng = np.random.default_rng(201)
    wide = Ppdu(FIRST_START, (0, 1, 2, 3, 4, 5, 7), channel=(0, 8),
                cfo_hz=small_cfo(rng), seed=2011,
                label="160 MHz on 0-7, 6 punctured")
    upper = Ppdu(FIRST_START + 72, (8, 10, 11), channel=(8, 4),
                 cfo_hz=small_cfo(rng), seed=2012,
                 label="80 MHz on 8-11, 9 punctured")
    illegal = Ppdu(after(wide), (0, 3), channel=(0, 4), cfo_hz=small_cfo(rng),
                   seed=2013, label="80 MHz on 0-3, 1 and 2 punctured (illegal)")
    aligned = Ppdu(after(upper), (8, 9, 12, 13, 14, 15), channel=(8, 8),
                   cfo_hz=small_cfo(rng), seed=2014,
                   label="160 MHz on 8-15, 10-11 punctured")
    ppdus = [wide, upper, illegal, aligned]
    return Case("puncture", "top", aligned.ltf_end + TAIL, ppdus,
                "EHT puncturing at 80 and 160 MHz and one illegal 80 MHz "
                "shape, whose tag must have legal = 0.", noise_seed=202)


def case_puncture_320():
    rng = np.random.default_rng(211)
    everything = set(range(16))
    upper80 = Ppdu(FIRST_START, subs(0, 11), channel=(0, 16),
                   cfo_hz=small_cfo(rng), seed=2111,
                   label="320 MHz, 12-15 punctured")
    hole = Ppdu(FIRST_START + 72, (12, 14, 15), channel=(12, 4),
                cfo_hz=small_cfo(rng), seed=2112,
                label="80 MHz on 12-15, 13 punctured")
    end_and_40 = Ppdu(after(hole), sorted(everything - {0, 1, 2, 3, 10, 11}),
                      channel=(0, 16), cfo_hz=small_cfo(rng), seed=2113,
                      label="320 MHz, 0-3 and 10-11 punctured")
    one40 = Ppdu(after(end_and_40), sorted(everything - {4, 5}),
                 channel=(0, 16), cfo_hz=small_cfo(rng), seed=2114,
                 label="320 MHz, 4-5 punctured")
    ppdus = [upper80, hole, end_and_40, one40]
    return Case("puncture_320", "top", one40.ltf_end + TAIL, ppdus,
                "EHT puncturing at 320 MHz: an aligned 80 MHz, 80 MHz at an "
                "end plus one 40 MHz, and one 40 MHz, with an 80 MHz PPDU in "
                "the punctured 80 MHz.", noise_seed=212)


def dominant_gains(rng, strong, weak=0.15):
    """Gains [antenna, subchannel, chain] with one dominant antenna per subchannel."""
    shape = (2, len(strong), 4)
    gains = (rng.standard_normal(shape) + 1j * rng.standard_normal(shape)) / np.sqrt(2)
    for index, antenna in enumerate(strong):
        gains[1 - antenna, index] *= weak
    return gains


def case_cfo_csd():
    rng = np.random.default_rng(301)
    plus = Ppdu(FIRST_START, subs(0, 3), cfo_hz=276e3, seed=3011,
                label="80 MHz on 0-3 at +276 kHz")
    minus = Ppdu(FIRST_START + 72, (4, 5), cfo_hz=-276e3, seed=3012,
                 label="40 MHz on 4-5 at -276 kHz")
    two = Ppdu(FIRST_START + 144, (6, 7), antennas=2,
               gains=dominant_gains(rng, (0, 1)), cfo_hz=small_cfo(rng),
               seed=3013, label="40 MHz on 6-7, two antennas, peaks 4 apart")
    four = Ppdu(FIRST_START + 216, subs(8, 11), antennas=4,
                cfo_hz=small_cfo(rng), seed=3014,
                label="80 MHz on 8-11, four antennas")
    ppdus = [plus, minus, two, four]
    return Case("cfo_csd", "top", four.ltf_end + TAIL, ppdus,
                "Offsets of +276 and -276 kHz (40 ppm at 6.9 GHz) and the "
                "legacy cyclic shifts of two and four antennas.",
                noise_seed=302)


def case_overlap():
    rng = np.random.default_rng(401)
    wide = Ppdu(FIRST_START, subs(0, 7), cfo_hz=small_cfo(rng), seed=4011,
                label="160 MHz on 0-7")
    held = Ppdu(FIRST_START + 40, subs(12, 15), cfo_hz=small_cfo(rng),
                seed=4012, label="80 MHz on 12-15, L-LTF end 40 later")
    first = Ppdu(after(wide), subs(0, 3), cfo_hz=80e3, seed=4013,
                 label="80 MHz on 0-3, network 1")
    second = Ppdu(after(wide) + 2, subs(8, 11), cfo_hz=-80e3, seed=4014,
                  label="80 MHz on 8-11, network 2, L-LTF end 2 later")
    lone = Ppdu(max(after(held), second.start + 98), (14,),
                cfo_hz=small_cfo(rng), seed=4015, label="20 MHz on 14")
    ppdus = [wide, held, first, second, lone]
    return Case("overlap", "top", lone.ltf_end + TAIL, ppdus,
                "A trigger held behind a running search, two networks found "
                "by one search, and a lone 20 MHz PPDU.", noise_seed=402)


def case_tracker():
    ppdus = []
    start = FIRST_START
    for repeat in range(4):
        ppdus.append(Ppdu(start, subs(0, 3), cfo_hz=30e3, seed=5010 + repeat,
                          label=f"80 MHz on 0-3 ({repeat + 1})"))
        start = after(ppdus[-1])
    narrow1 = Ppdu(start, (2,), cfo_hz=30e3, seed=5015, label="20 MHz on 2 (1)")
    other1 = Ppdu(narrow1.start + 72, subs(8, 11), cfo_hz=-60e3, seed=5016,
                  label="80 MHz on 8-11, network 2 (1)")
    narrow2 = Ppdu(after(narrow1), (2,), cfo_hz=30e3, seed=5017,
                   label="20 MHz on 2 (2)")
    other2 = Ppdu(after(other1), subs(8, 11), cfo_hz=-60e3, seed=5018,
                  label="80 MHz on 8-11, network 2 (2)")
    ppdus += [narrow1, other1, narrow2, other2]
    schedule = [ScheduleEntry(24, ACTION_WRITE, REG_TRACK_CFG, 4 | 4 << 8)]
    return Case("tracker", "top", other2.ltf_end + TAIL, ppdus,
                "Tracker at depth 4 and margin 4: four 80 MHz PPDUs on 0-3, "
                "then 20 MHz PPDUs on 2, which take the primary by rule 2, "
                "interleaved with a second network on 8-11.",
                schedule=schedule, noise_seed=502)


# ----------------------------------------------------------------------
# Workload planning
# ----------------------------------------------------------------------

def queue_decisions(ltf_ends):
    """Start, hold or drop for triggers closing at ltf_end + 9."""
    decisions, ends = [], []
    running_end, held = None, None
    for ltf_end in ltf_ends:
        close = ltf_end + CLOSE_DELAY
        while running_end is not None and running_end <= close:
            if held is not None:
                running_end, held = running_end + SEARCH_INSTANTS, None
                ends.append(running_end)
            else:
                running_end = None
        if running_end is None:
            running_end = close + SEARCH_INSTANTS
            ends.append(running_end)
            decisions.append("start")
        elif held is None:
            held = close
            decisions.append("held")
        else:
            decisions.append("drop")
    while held is not None:
        running_end, held = running_end + SEARCH_INSTANTS, None
        ends.append(running_end)
    return decisions, ends


def timing_margin(ltf_ends):
    closes = [end + CLOSE_DELAY for end in ltf_ends]
    _, ends = queue_decisions(ltf_ends)
    return min((abs(close - end) for close in closes for end in ends),
               default=999)


def aliased(spacing):
    return any(abs(spacing - multiple) < 7 for multiple in (64, 128))


def case_workload(instants=1500, overload_at=9):
    rng = np.random.default_rng(601)
    free = [0] * 16
    ppdus, ltf_ends = [], []
    widths = (1, 1, 2, 2, 2, 4, 4, 8)
    last = FIRST_START + 319 - 24
    index = 0
    while True:
        overload = overload_at <= index < overload_at + 3
        if overload:
            spacings = ([10, 12, 14, 16, 18, 20] if index > overload_at
                        else [76, 80, 84, 90, 96])
        else:
            spacings = list(rng.permutation([22, 26, 30, 34, 38, 48, 52, 76, 80, 90]))
        placed = None
        for spacing in spacings:
            ltf_end = last + int(spacing)
            if any(aliased(ltf_end - other) or abs(ltf_end - other) < 8
                   for other in ltf_ends if ltf_end - other < 140):
                continue
            trial = ltf_ends + [ltf_end]
            decisions, _ = queue_decisions(trial)
            drops = decisions.count("drop")
            expected_drops = 1 if index >= overload_at + 2 else 0
            if drops != expected_drops or timing_margin(trial) < 5:
                continue
            if overload and index == overload_at and decisions[-1] != "start":
                continue
            start = ltf_end - 319
            for width in rng.permutation(widths):
                width = int(width)
                positions = [position for position in range(0, 16, width)
                             if all(free[sub] <= start
                                    for sub in range(position, position + width))]
                if positions:
                    position = int(rng.choice(positions))
                    placed = (ltf_end, start, position, width)
                    break
            if placed:
                break
        if placed is None:
            last += 4
            if last + TAIL > instants:
                break
            continue
        ltf_end, start, position, width = placed
        if ltf_end + TAIL > instants:
            break
        occupied = subs(position, position + width - 1)
        expect = "dropped" if overload and index == overload_at + 2 else "tag"
        ppdus.append(Ppdu(start, occupied, cfo_hz=float(rng.uniform(-50e3, 50e3)),
                          seed=6000 + index, expect=expect,
                          label=f"{20 * width} MHz on "
                          + (f"{position}-{position + width - 1}" if width > 1
                             else f"{position}")
                          + (", overload" if overload else "")))
        for sub in occupied:
            free[sub] = start + ppdus[-1].length + PPDU_GAP
        ltf_ends.append(ltf_end)
        last = ltf_end
        index += 1

    decisions, ends = queue_decisions(ltf_ends)
    end = max(max(ltf_ends) + TAIL, max(ends) + 16)
    schedule = [ScheduleEntry(end - 6, ACTION_READ, REG_DROPS, None),
                ScheduleEntry(end - 5, ACTION_READ, REG_TAGS, None),
                ScheduleEntry(end - 4, ACTION_READ, REG_SEARCHES, None),
                ScheduleEntry(end - 3, ACTION_READ, REG_STATUS, None)]
    case = Case("workload", "top", end, ppdus,
                "Back-to-back PPDUs of mixed widths, some of whose triggers "
                "wait in the hold slot, and one overload of three triggers in "
                "one search whose third trigger is dropped.",
                schedule=schedule, noise_seed=602)
    case.notes.append("decisions " + " ".join(decisions))
    return case


# ----------------------------------------------------------------------
# Reset cases
# ----------------------------------------------------------------------

def case_reset_radio():
    rng = np.random.default_rng(701)
    first = Ppdu(FIRST_START, subs(0, 3), cfo_hz=small_cfo(rng), seed=7011,
                 label="80 MHz on 0-3, before the reset")
    reset1 = 600
    second = Ppdu(reset1 + 1 + WARM_UP, subs(0, 7), cfo_hz=small_cfo(rng),
                  seed=7012, label="160 MHz on 0-7 after the mid-instant reset")
    cut = Ppdu(second.start + 220, subs(8, 15), cfo_hz=small_cfo(rng),
               seed=7013, expect="none",
               label="160 MHz on 8-15, reset during its L-LTF")
    reset2 = cut.start + 250
    third = Ppdu(reset2 + WARM_UP, subs(8, 11), cfo_hz=small_cfo(rng),
                 seed=7014, label="80 MHz on 8-11 after the short reset")
    schedule = [ScheduleEntry(reset1, ACTION_RADIO_RESET, 4, 20),
                ScheduleEntry(reset2, ACTION_RADIO_RESET, 0, 8)]
    ppdus = [first, second, cut, third]
    return Case("reset_radio", "top", third.ltf_end + TAIL, ppdus,
                "Radio resets in traffic: one released at stream 4, so "
                "framing restarts at the next instant, and one of minimum "
                "length during an L-LTF.", schedule=schedule, noise_seed=702)


def case_reset_bus(reset_config):
    rng = np.random.default_rng(801)
    suppressed = Ppdu(FIRST_START, subs(0, 3), cfo_hz=small_cfo(rng),
                      seed=8011, expect="none",
                      label="80 MHz on 0-3, ltf_thresh at 1023")
    bus_reset = suppressed.ltf_end + 30
    after1 = Ppdu(bus_reset + 60 - 319, subs(8, 11),
                  antennas=4, cfo_hz=small_cfo(rng), seed=8013,
                  label="80 MHz on 8-11, four antennas, reset values")
    after2 = Ppdu(after1.start + 80, (4, 5), antennas=4,
                  cfo_hz=small_cfo(rng), seed=8015,
                  label="40 MHz on 4-5, four antennas, reset values")
    registers = reset_config.registers()
    schedule = [ScheduleEntry(30, ACTION_WRITE, REG_LTF_CFG, 0x3FF),
                ScheduleEntry(bus_reset, ACTION_BUS_RESET, 0, 8)]
    for offset, address in enumerate((REG_ID, REG_CTRL, REG_STF_CFG,
                                      REG_LTF_CFG, REG_LINK_CFG,
                                      REG_TRACK_CFG)):
        value = ID_VALUE if address == REG_ID else registers[address]
        schedule.append(ScheduleEntry(bus_reset + 2 + offset, ACTION_READ,
                                      address, value))
    ppdus = [suppressed, after1, after2]
    return Case("reset_bus", "top", after2.ltf_end + TAIL, ppdus,
                "A register port reset in traffic after ltf_thresh was set to "
                "1023, read checks of the reset values, and PPDUs detected "
                "with the reset values.", schedule=schedule, noise_seed=802)


# ----------------------------------------------------------------------
# Lane cases
# ----------------------------------------------------------------------

def lane_scene(name, lane, ppdus, description, **options):
    end = max(ppdu.ltf_end for ppdu in ppdus) + TAIL
    return Case(name, "lane", options.pop("instants", end), ppdus,
                description, lane=lane, **options)


def case_lane_basic():
    rng = np.random.default_rng(901)
    pair = Ppdu(FIRST_START, (4, 5), cfo_hz=small_cfo(rng), seed=9011,
                label="40 MHz on 4-5")
    upper = Ppdu(after(pair), (5,), cfo_hz=small_cfo(rng), seed=9012,
                 label="20 MHz on 5")
    lower = Ppdu(after(pair) + 72, (4,), cfo_hz=small_cfo(rng), seed=9013,
                 label="20 MHz on 4")
    return lane_scene("lane_basic", 2, [pair, upper, lower],
                      "Lane 2 with a 40 MHz PPDU and one 20 MHz PPDU on each "
                      "of its subchannels.", noise_seed=902)


def case_lane_burst():
    rng = np.random.default_rng(911)
    pair = Ppdu(FIRST_START, (0, 1), cfo_hz=small_cfo(rng), seed=9111,
                label="40 MHz on 0-1")
    share = Ppdu(after(pair), subs(0, 3), cfo_hz=small_cfo(rng), seed=9112,
                 label="80 MHz on 0-3 (lane share)")
    return lane_scene("lane_burst", 0, [pair, share],
                      "Lane 0 in the burst pattern with a 40 MHz PPDU and "
                      "its share of an 80 MHz PPDU.", pattern=PATTERN_BURST,
                      noise_seed=912)


def case_lane_dense():
    rng = np.random.default_rng(921)
    pair = Ppdu(FIRST_START, (14, 15), cfo_hz=small_cfo(rng), seed=9211,
                label="40 MHz on 14-15")
    upper = Ppdu(after(pair), (15,), cfo_hz=small_cfo(rng), seed=9212,
                 label="20 MHz on 15")
    return lane_scene("lane_dense", 7, [pair, upper],
                      "Lane 7 with a sample in every cycle.",
                      pattern=PATTERN_DENSE, noise_seed=922)


def case_lane_cfo():
    plus = Ppdu(FIRST_START, (2, 3), cfo_hz=276e3, seed=9311,
                label="40 MHz on 2-3 at +276 kHz")
    minus = Ppdu(after(plus), (3,), cfo_hz=-276e3, seed=9312,
                 label="20 MHz on 3 at -276 kHz")
    return lane_scene("lane_cfo", 1, [plus, minus],
                      "Lane 1 with offsets of +276 and -276 kHz.",
                      noise_seed=932)


def case_lane_reset():
    rng = np.random.default_rng(941)
    first = Ppdu(FIRST_START, (6, 7), cfo_hz=small_cfo(rng), seed=9411,
                 label="40 MHz on 6-7, before the reset")
    reset = 600
    second = Ppdu(reset + 1 + WARM_UP, (6, 7), cfo_hz=small_cfo(rng),
                  seed=9412, label="40 MHz on 6-7, after the reset")
    schedule = [ScheduleEntry(reset, ACTION_RADIO_RESET, 3, 8)]
    return lane_scene("lane_reset", 3, [first, second],
                      "Lane 3 reset in traffic, released at stream 3, so "
                      "framing restarts at the next instant.",
                      schedule=schedule, noise_seed=942)


def case_lane_stf_only():
    rng = np.random.default_rng(951)
    stf = Ppdu(FIRST_START, (8, 9), stf_only=True, cfo_hz=small_cfo(rng),
               seed=9511, expect="none", label="L-STF alone on 8-9")
    later = Ppdu(FIRST_START + 500, (8, 9), cfo_hz=small_cfo(rng), seed=9512,
                 label="40 MHz on 8-9")
    return lane_scene("lane_stf_only", 4, [stf, later],
                      "Lane 4 with an L-STF that no L-LTF follows, then a "
                      "full PPDU.", noise_seed=952)


def case_lane_gi_peak(threshold, seed):
    ppdu = Ppdu(FIRST_START, (10, 11), snr_db=40, cfo_hz=5e3, seed=seed,
                label="40 MHz on 10-11 at 40 dB SNR")
    return lane_scene("lane_gi_peak", 5, [ppdu],
                      "Lane 5 at 40 dB SNR with ltf_thresh below the "
                      "half-height peak of the L-LTF guard interval. The "
                      "sidelobe five samples before each long-symbol peak "
                      "replaces the stored peak, so no event is raised.",
                      lane_config={"ltf_thresh": threshold}, noise_seed=962)
