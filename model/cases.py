# ======================================================================
# cases.py
# Stimulus scenes of the generated test cases
# ======================================================================

from dataclasses import dataclass, field, replace
from functools import lru_cache

import numpy as np

from .lane import ARM_EVENT, ARM_TIME, Lane, LaneConfig
from .signals import CHAINS, STF_LENGTH, SYMBOL_LENGTH, Ppdu, pack, render
from .top import (ACTION_BUS_RESET, ACTION_RADIO_RESET, ACTION_READ,
                  ACTION_WRITE, CLOSE_DELAY, ID_VALUE, REG_CTRL, REG_DROPS,
                  REG_ID, REG_LINK_CFG, REG_LTF_CFG, REG_SEARCHES,
                  REG_STATUS, REG_STF_CFG, REG_TAGS, REG_TRACK_CFG,
                  SEARCH_INSTANTS, Config, ScheduleEntry, Top, cfo_agrees, channel_of,
                  pair_score, reduce_sum, word_fields)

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
    noise_rms: float = 12.0
    settings: dict = field(default_factory=dict)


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
# Long overload
# ----------------------------------------------------------------------

DROPS_LONG_WANTED = 600


class QueuePlan:
    """queue_decisions taken one trigger at a time, for L-LTF ends in
    ascending order."""

    def __init__(self):
        self.running_end = None
        self.held_end = None
        self.ends = []
        self.decisions = []
        self.drops = 0

    def margin(self, ltf_end):
        # Searches end at least 44 instants apart, so the last four ends
        # hold every one near a new close
        close = ltf_end + CLOSE_DELAY
        return min((abs(close - end) for end in self.ends[-4:]), default=999)

    def add(self, ltf_end):
        close = ltf_end + CLOSE_DELAY
        while self.running_end is not None and self.running_end <= close:
            self.running_end, self.held_end = self.held_end, None
        if self.running_end is None:
            decision = "start"
            self.running_end = close + SEARCH_INSTANTS
            self.ends.append(self.running_end)
        elif self.held_end is None:
            decision = "held"
            self.held_end = self.running_end + SEARCH_INSTANTS
            self.ends.append(self.held_end)
        else:
            decision = "drop"
            self.drops += 1
        self.decisions.append(decision)
        return decision


def drops_long_plan(wanted=DROPS_LONG_WANTED, seed=1401):
    """Lone 20 MHz PPDUs, each at the first L-LTF end that the placement
    rules of case_workload allow, until `wanted` triggers are dropped."""
    rng = np.random.default_rng(seed)
    free = [0] * 16
    queue = QueuePlan()
    placed = []
    ltf_end = FIRST_START + 319
    while queue.drops < wanted:
        start = ltf_end - 319
        subchannels = [sub for sub in range(16) if free[sub] <= start]
        recent = [other for other, _, _ in placed[-24:] if ltf_end - other < 140]
        if (not subchannels
                or any(aliased(ltf_end - other) or ltf_end - other < 8 for other in recent)
                or queue.margin(ltf_end) < 5):
            ltf_end += 1
            continue
        sub = int(rng.choice(subchannels))
        placed.append((ltf_end, sub, queue.add(ltf_end)))
        free[sub] = Ppdu(start, (sub,)).end + PPDU_GAP
        ltf_end += 8
    return placed, queue


def case_drops_long():
    rng = np.random.default_rng(1402)
    placed, queue = drops_long_plan()
    ppdus = [Ppdu(ltf_end - 319, (sub,), cfo_hz=float(rng.uniform(-50e3, 50e3)),
                  seed=14000 + index,
                  expect="dropped" if decision == "drop" else "tag",
                  label=f"20 MHz on {sub}" + (", dropped" if decision == "drop" else ""))
             for index, (ltf_end, sub, decision) in enumerate(placed)]

    end = max(placed[-1][0] + TAIL, queue.ends[-1] + 16)
    schedule = [ScheduleEntry(end - 6, ACTION_READ, REG_DROPS, None),
                ScheduleEntry(end - 5, ACTION_READ, REG_TAGS, None),
                ScheduleEntry(end - 4, ACTION_READ, REG_SEARCHES, None),
                ScheduleEntry(end - 3, ACTION_READ, REG_STATUS, None)]
    case = Case("drops_long", "top", end, ppdus,
                f"{len(ppdus)} lone 20 MHz PPDUs placed as densely as the "
                "workload rules allow, so that most triggers close while a "
                f"search runs and the hold slot is full and {queue.drops} "
                "are dropped.",
                schedule=schedule, noise_seed=1403)
    case.notes.append(" ".join(f"{name} {queue.decisions.count(name)}"
                               for name in ("start", "held", "drop")))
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
    after1 = Ppdu(bus_reset + 90 - 319, subs(8, 11),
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


# ----------------------------------------------------------------------
# Lane cases at the margins of the L-STF detector and the configuration
# ----------------------------------------------------------------------

@dataclass
class TrimmedPpdu(Ppdu):
    """PPDU that keeps only the last stf_kept samples of its L-STF, and
    only on the receive chains in stf_chains."""
    stf_kept: int = STF_LENGTH
    stf_chains: tuple = (0, 1, 2, 3)

    def waveforms(self):
        waves = super().waveforms()
        for chain in range(waves.shape[1]):
            kept = self.stf_kept if chain in self.stf_chains else 0
            waves[:, chain, :STF_LENGTH - kept] = 0
        return waves


@dataclass
class FullRangeBurst(Ppdu):
    """Uniform I and Q over the whole input range on every chain of its
    subchannels. At 42 dB over the noise it drives every quantizer to its
    largest shift, so the quantized samples cover all 64 values."""
    burst_length: int = 128

    @property
    def length(self):
        return self.burst_length

    @property
    def ltf_end(self):
        return self.start + self.burst_length - 1

    def waveforms(self):
        rng = np.random.default_rng(self.seed)
        shape = (len(self.occupied), CHAINS, self.length)
        return rng.uniform(-1, 1, shape) + 1j * rng.uniform(-1, 1, shape)


@dataclass
class LaneStep:
    runs: list
    hits: tuple
    events: list


def lane_settings(**changes):
    """Every lane configuration field, so that meta.hex holds the whole set."""
    return vars(replace(LaneConfig(), **changes)).copy()


def lane_history(case):
    """Model run of a lane case, instant by instant, for placing its edges."""
    samples = pack(render(case.ppdus, case.instants, noise_rms=case.noise_rms,
                          seed=case.noise_seed))[:, case.lane, :]
    resets = {entry.instant: entry.arg1 for entry in case.schedule
              if entry.action == ACTION_RADIO_RESET}
    lane = Lane(LaneConfig(**case.lane_config))
    history = []
    for instant, row in enumerate(samples.tolist()):
        first_stream = 0
        if instant in resets:
            lane.reset()
            first_stream = resets[instant]
        _, events = lane.instant(row, first_stream)
        pairs = []
        for sub, index in events:
            state = lane.subchannels[sub]
            pairs.append((sub, index, min(state.peaks[4], state.pair_value)))
        history.append(LaneStep(
            [stream.run for stream in lane.streams],
            tuple(bool(trace and trace.hit) for trace in lane.trace), pairs))
    return history


def last_hit(case, sub):
    history = lane_history(case)
    return max(instant for instant, step in enumerate(history) if step.hits[sub])


def event_instants(case, sub):
    return [instant for instant, step in enumerate(lane_history(case))
            for event in step.events if event[0] == sub]


def detects(case):
    return any(step.events for step in lane_history(case))


def case_lane_ltf_only():
    rng = np.random.default_rng(1001)
    lower = Ppdu(FIRST_START, (12,), cfo_hz=276e3, seed=10011,
                 label="20 MHz on 12 at +276 kHz")
    bare_upper = TrimmedPpdu(FIRST_START, (13,), cfo_hz=small_cfo(rng),
                             seed=10012, stf_kept=0, expect="none",
                             label="L-LTF without L-STF on 13")
    upper = Ppdu(after(lower), (13,), cfo_hz=-276e3, seed=10013,
                 label="20 MHz on 13 at -276 kHz")
    bare_lower = TrimmedPpdu(after(lower), (12,), cfo_hz=small_cfo(rng),
                             seed=10014, stf_kept=0, expect="none",
                             label="L-LTF without L-STF on 12")
    short = TrimmedPpdu(after(upper), (12, 13), cfo_hz=small_cfo(rng),
                        seed=10015, stf_kept=70, expect="none",
                        label="40 MHz on 12-13 with 70 L-STF samples")
    return lane_scene("lane_ltf_only", 6,
                      [lower, bare_upper, upper, bare_lower, short],
                      "Lane 6 with an L-LTF that no L-STF precedes while the "
                      "other subchannel of the lane sees an L-STF with a "
                      "large offset, then a 40 MHz PPDU whose L-STF is too "
                      "short to arm at stf_min_len 48.",
                      lane_config=lane_settings(), noise_seed=1002)


def stf_length_scene(offset):
    rng = np.random.default_rng(1011)
    ppdu = TrimmedPpdu(FIRST_START, (8,), cfo_hz=small_cfo(rng), seed=10111,
                       stf_kept=100, label="20 MHz on 8 with 100 L-STF samples")
    return lane_scene(f"lane_stf_len_{'at' if offset == 0 else 'over'}", 4,
                      [ppdu], "", noise_seed=1012,
                      lane_config=lane_settings(stf_min_len=255))


@lru_cache
def longest_plateau():
    return max(max(step.runs) for step in lane_history(stf_length_scene(0)))


def case_lane_stf_length(offset):
    case = stf_length_scene(offset)
    length = longest_plateau() + offset
    case.lane_config = lane_settings(stf_min_len=length)
    case.ppdus[0].expect = "tag" if offset == 0 else "none"
    case.description = (f"Lane 4 with stf_min_len {length}, "
                        + ("equal to" if offset == 0 else "one above")
                        + " the longest plateau of an L-STF cut to 100 samples.")
    return case


def stf_ratio_scene(ratio):
    rng = np.random.default_rng(1021)
    ppdu = Ppdu(FIRST_START, (11,), cfo_hz=small_cfo(rng), seed=10211,
                label="20 MHz on 11")
    return lane_scene("lane_stf_ratio", 5, [ppdu], "", noise_seed=1022,
                      lane_config=lane_settings(stf_ratio=ratio))


@lru_cache
def highest_ratio():
    return max(ratio for ratio in range(16) if detects(stf_ratio_scene(ratio)))


def case_lane_stf_ratio(offset):
    ratio = highest_ratio() + offset
    case = stf_ratio_scene(ratio)
    case.name = f"lane_stf_ratio_{'at' if offset == 0 else 'over'}"
    case.ppdus[0].expect = "tag" if offset == 0 else "none"
    case.description = (f"Lane 5 with stf_ratio {ratio}, "
                        + ("the highest" if offset == 0 else "one above the highest")
                        + " ratio at which the PPDU is detected.")
    return case


# Quiet scene, so that the L-STF energy stays below 16 * 255
def stf_energy_scene(energy):
    rng = np.random.default_rng(1031)
    ppdu = Ppdu(FIRST_START, (14,), snr_db=16, cfo_hz=small_cfo(rng),
                seed=10311, label="20 MHz on 14 at 16 dB SNR, 1 LSB noise")
    return lane_scene("lane_stf_energy", 7, [ppdu], "", noise_seed=1032,
                      noise_rms=1.0, lane_config=lane_settings(stf_energy_min=energy))


@lru_cache
def highest_energy():
    low, high = 0, 256
    while high - low > 1:
        middle = (low + high) // 2
        if detects(stf_energy_scene(middle)):
            low = middle
        else:
            high = middle
    return low


def case_lane_stf_energy(offset):
    energy = highest_energy() + offset
    case = stf_energy_scene(energy)
    case.name = f"lane_stf_energy_{'at' if offset == 0 else 'over'}"
    case.ppdus[0].expect = "tag" if offset == 0 else "none"
    case.description = (f"Lane 7 with 1 LSB rms noise and stf_energy_min "
                        f"{energy}, "
                        + ("the highest" if offset == 0 else "one above the highest")
                        + " value at which the PPDU is detected.")
    return case


def ltf_thresh_scene(weak, threshold):
    # At 8 dB the first long-symbol peak of this PPDU is the lower one
    if weak:
        ppdu = Ppdu(FIRST_START, (3,), snr_db=8, cfo_hz=4e3, seed=10424,
                    label="20 MHz on 3 at 8 dB SNR")
        return lane_scene("lane_ltf_thresh_weak", 1, [ppdu], "", noise_seed=1043,
                          lane_config=lane_settings(ltf_thresh=threshold))
    rng = np.random.default_rng(1041)
    ppdu = Ppdu(FIRST_START, (1,), cfo_hz=small_cfo(rng), seed=10411,
                label="20 MHz on 1")
    return lane_scene("lane_ltf_thresh", 0, [ppdu], "", noise_seed=1042,
                      lane_config=lane_settings(ltf_thresh=threshold))


@lru_cache
def lower_peak(weak):
    history = lane_history(ltf_thresh_scene(weak, LaneConfig().ltf_thresh))
    return min(event[2] for step in history for event in step.events)


def case_lane_ltf_thresh(weak, offset):
    threshold = lower_peak(weak) + offset
    case = ltf_thresh_scene(weak, threshold)
    case.name += "_at" if offset == 0 else "_over"
    case.ppdus[0].expect = "tag" if offset == 0 else "none"
    case.description = (f"Lane {case.lane} with ltf_thresh {threshold}, "
                        + ("equal to" if offset == 0 else "one above")
                        + " the lower of the two L-LTF peaks"
                        + (", which is the first." if weak else "."))
    return case


def case_lane_early_ltf():
    rng = np.random.default_rng(1051)
    early = Ppdu(FIRST_START, (6,), cfo_hz=small_cfo(rng), seed=10511,
                 expect="none", label="20 MHz on 6, L-LTF end 193 after the reset")
    reset = early.ltf_end - 193
    late = Ppdu(early.start + 4, (7,), cfo_hz=small_cfo(rng), seed=10512,
                label="20 MHz on 7, L-LTF end 197 after the reset")
    schedule = [ScheduleEntry(reset, ACTION_RADIO_RESET, 0, 8)]
    return lane_scene("lane_early_ltf", 3, [early, late],
                      "Lane 3 reset during two L-STFs, with stf_min_len 8 so "
                      "that their tails arm. The L-LTF that ends 193 samples "
                      "after the reset is decided at k = 197 and raises no "
                      "event, the one that ends 197 samples after it does.",
                      schedule=schedule, noise_seed=1052,
                      lane_config=lane_settings(stf_min_len=8))


def case_lane_stale_sums():
    rng = np.random.default_rng(1061)
    turned = Ppdu(FIRST_START, (2, 3), cfo_hz=276e3, seed=10611, expect="none",
                  label="40 MHz on 2-3 at +276 kHz, reset in its L-STF")
    first_reset = turned.start + 140
    bare1 = TrimmedPpdu(first_reset + 60, (2, 3), cfo_hz=small_cfo(rng),
                        seed=10612, stf_kept=0, expect="none",
                        label="40 MHz L-LTF without L-STF")
    plain = Ppdu(after(bare1), (2, 3), cfo_hz=small_cfo(rng), seed=10613,
                 expect="none", label="40 MHz on 2-3, reset in its L-STF")
    second_reset = plain.start + 140
    bare2 = TrimmedPpdu(second_reset + 60, (2, 3), cfo_hz=small_cfo(rng),
                        seed=10614, stf_kept=0, expect="none",
                        label="40 MHz L-LTF without L-STF")
    final = Ppdu(after(bare2), (2, 3), cfo_hz=small_cfo(rng), seed=10615,
                 label="40 MHz on 2-3")
    schedule = [ScheduleEntry(first_reset, ACTION_RADIO_RESET, 0, 8),
                ScheduleEntry(second_reset, ACTION_RADIO_RESET, 0, 8)]
    return lane_scene("lane_stale_sums", 1, [turned, bare1, plain, bare2, final],
                      "Lane 1 reset 140 samples into an L-STF, once at +276 "
                      "kHz and once at a small offset, each followed by an "
                      "L-LTF without L-STF. A running sum that the reset "
                      "leaves behind arms the lane in noise.",
                      schedule=schedule, noise_seed=1062)


def case_lane_one_chain():
    rng = np.random.default_rng(1081)
    ppdus = []
    start = FIRST_START
    for chain in range(4):
        gains = np.exp(2j * np.pi * rng.random((1, 2, 4)))
        ppdus.append(TrimmedPpdu(start, (10, 11), gains=gains,
                                 cfo_hz=small_cfo(rng), seed=10811 + chain,
                                 stf_chains=(chain,),
                                 label=f"40 MHz on 10-11, L-STF on chain {chain} only"))
        start = after(ppdus[-1])
    return lane_scene("lane_one_chain", 5, ppdus,
                      "Lane 5 with four 40 MHz PPDUs of unit chain gains whose "
                      "L-STF reaches one receive chain each, so that every "
                      "stream alone must arm its subchannel.", noise_seed=1082,
                      lane_config=lane_settings())


def case_lane_disabled():
    case = case_lane_basic()
    case.name = "lane_disabled"
    case.lane_config = lane_settings(enable=0)
    for ppdu in case.ppdus:
        ppdu.expect = "none"
    case.description = "The lane_basic scene with cfg_enable at 0."
    return case


# The arm timer runs for 320 completions after the last hit. The L-LTF is
# placed so that it is decided with the timer at "margin", and moved once
# more if the model sees its second peak off the L-LTF end.
def timed_ltf(case, sub, margin, seed, label):
    hit = last_hit(case, sub)
    ltf_end = hit + 316 - margin
    subchannel = 2 * case.lane + sub
    bare = TrimmedPpdu(ltf_end - 319, (subchannel,), cfo_hz=2e3, seed=seed,
                       stf_kept=0, label=label)
    probe = replace(case, ppdus=case.ppdus + [replace(bare, expect="tag")])
    raised = [instant for instant in event_instants(probe, sub)
              if instant > hit]
    if raised:
        bare = replace(bare, start=bare.start - (raised[0] - 4 - ltf_end))
    return bare


def case_lane_arm_timer():
    rng = np.random.default_rng(1071)
    opening = Ppdu(FIRST_START, (12,), stf_only=True, cfo_hz=small_cfo(rng),
                seed=10711, expect="none", label="L-STF alone on 12")
    case = lane_scene("lane_arm_timer", 6, [opening], "", noise_seed=1072,
                      instants=1460, lane_config=lane_settings())
    # The timer is below the event window at the end of the arm time, so
    # none of these L-LTFs may raise an event
    timed = timed_ltf(case, 0, 4, 10712,
                      "L-LTF without L-STF on 12, timer at 4")
    timed = replace(timed, expect="none")
    other = Ppdu(timed.ltf_end - 8 - 319, (13,), cfo_hz=small_cfo(rng),
                 seed=10713, label="20 MHz on 13, L-LTF end 8 earlier")
    pair = Ppdu(after(timed), (12, 13), stf_only=True, cfo_hz=small_cfo(rng),
                seed=10714, expect="none", label="L-STF alone on 12-13")
    case.ppdus += [timed, other, pair]

    armed = timed_ltf(case, 0, 1, 10715,
                      "L-LTF without L-STF on 12, timer at 1")
    armed = replace(armed, expect="none")
    expired = timed_ltf(case, 1, 1, 10716,
                        "L-LTF without L-STF on 13, timer run out")
    expired = replace(expired, start=expired.start + 1, expect="none")
    case.ppdus += [armed, expired]
    if max(armed.ltf_end, expired.ltf_end) + TAIL > case.instants:
        raise RuntimeError("lane_arm_timer: the scene is too short")
    case.description = ("Lane 6 with L-LTFs without L-STF at the end of the "
                        "arm time of 320 completions after an L-STF: decided "
                        "with the timer at 4 just after an event on the other "
                        "subchannel, at 1, and one completion after it ran "
                        "out. The timer lies below the event window of 150 "
                        "to 199 each time, so none raises an event.")
    return case


# ----------------------------------------------------------------------
# Lane cases at the margins of the pairing window and the event bound
# ----------------------------------------------------------------------

@dataclass
class SpacedLtfPpdu(Ppdu):
    """PPDU whose long training symbols stand `spacings` samples apart.

    A spacing above 64 sends the first samples of the symbol once more
    after the earlier symbol. A spacing below 64 drops the last samples of
    the earlier symbol, whose peak is then a partial match. The symbols in
    `weak` have `weakened` samples negated, which lowers their peak by about
    8 a chain. `paired` counts from 1 the symbol whose end the event marks."""
    spacings: tuple = (64,)
    weak: tuple = ()
    weakened: int = 4
    paired: int = 2

    @property
    def ltf_end(self):
        return (self.start + STF_LENGTH + 95
                + sum(self.spacings[:self.paired - 1]))

    @property
    def length(self):
        return (STF_LENGTH + 96 + sum(self.spacings)
                + SYMBOL_LENGTH * (1 + self.data_symbols))

    def waveforms(self):
        base = replace(self, spacings=(64,), weak=(), paired=2)
        waves = Ppdu.waveforms(base)
        guard = waves[:, :, STF_LENGTH:STF_LENGTH + 32]
        symbol = waves[:, :, STF_LENGTH + 32:STF_LENGTH + 96]
        pieces = [waves[:, :, :STF_LENGTH], guard]
        for number in range(len(self.spacings) + 1):
            sent = symbol.copy()
            if number in self.weak:
                sent[:, :, 24:24 + self.weakened] *= -1
            spacing = (self.spacings[number] if number < len(self.spacings)
                       else 64)
            pieces.append(sent[:, :, :min(spacing, 64)])
            pieces.append(symbol[:, :, :max(spacing - 64, 0)])
        pieces.append(waves[:, :, STF_LENGTH + 160:])
        return np.concatenate(pieces, axis=2)


# Lane, spacing at the edge, spacing beyond it and seed number
PAIR_SCENES = {"near": (2, 60, 59, 11), "far": (4, 68, 69, 12)}


def case_lane_pair(kind, offset):
    """Pairing window edge at D0 = 60 (near) or D1 = 68 (far)."""
    lane, edge, beyond, number = PAIR_SCENES[kind]
    spacing = beyond if offset else edge
    rng = np.random.default_rng(1400 + number)
    ppdus = []
    start = FIRST_START
    for sub in (2 * lane, 2 * lane + 1):
        gains = np.exp(2j * np.pi * rng.random((1, 1, CHAINS)))
        if kind == "near":
            shape = {"spacings": (spacing, 60), "weak": (0,)}
        else:
            shape = {"spacings": (spacing, 68), "weak": (1,)}
        ppdus.append(SpacedLtfPpdu(
            start, (sub,), gains=gains, snr_db=30, cfo_hz=small_cfo(rng),
            seed=14000 + 100 * number + sub, paired=2,
            expect="none" if offset else "tag",
            label=f"20 MHz on {sub}, long-symbol spacings {shape['spacings'][0]} "
                  f"and {shape['spacings'][1]}", **shape))
        start = after(ppdus[-1])
    name = f"lane_pair_{kind}_{'at' if offset == 0 else 'over'}"
    case = lane_scene(name, lane, ppdus, "", noise_seed=1400 + number + 50,
                      lane_config=lane_settings())
    if kind == "near":
        case.description = (
            f"Lane {lane} with three long symbols on each subchannel, the first "
            f"weakened and {spacing} samples before the second, which is 60 "
            "before the third. The event marks the "
            + ("second symbol at distance 60." if offset == 0 else
               "no symbol: 59 is outside the window, the second peak "
               "replaces the first, and its pair with the third comes "
               "after the arm timer's event window."))
    else:
        case.description = (
            f"Lane {lane} with three long symbols on each subchannel, the second "
            f"weakened and {spacing} samples after the first, and the third 68 "
            "after the second. The event marks the "
            + ("second symbol at distance 68." if offset == 0 else
               "no symbol: the first peak goes stale at 69, the lower second "
               "peak takes its place, and its pair with the third comes "
               "after the arm timer's event window."))
    raised = [instant - 4 for sub in (0, 1) for instant in event_instants(case, sub)]
    if sorted(raised) != [ppdu.ltf_end for ppdu in ppdus if ppdu.expect == "tag"]:
        raise RuntimeError(f"{name}: events at {sorted(raised)}, not at the "
                           "marked long symbols")
    return case


def arm_timers(case, sub):
    """Updated arm timer and peak flag of a subchannel at every instant."""
    samples = top_stimulus(case)[:, case.lane, :]
    lane = Lane(LaneConfig(**case.lane_config))
    timers = []
    for row in samples.tolist():
        before = lane.subchannels[sub].arm
        lane.instant(row)
        trace = lane.trace[sub]
        timers.append((ARM_TIME if trace.hit else max(before - 1, 0), trace.peak))
    return timers


@dataclass
class SplitPpdu(Ppdu):
    """PPDU whose L-STF reaches receive chains 0 and 1 alone, and whose L-LTF
    and later fields reach chains 2 and 3 alone, `ltf_delay` samples later
    than in a plain PPDU."""
    ltf_delay: int = 0

    @property
    def ltf_end(self):
        return super().ltf_end + self.ltf_delay

    @property
    def length(self):
        return super().length + self.ltf_delay

    def waveforms(self):
        waves = Ppdu.waveforms(replace(self, ltf_delay=0))
        result = np.zeros((len(self.occupied), CHAINS, self.length), complex)
        result[:, :2, :STF_LENGTH] = waves[:, :2, :STF_LENGTH]
        result[:, 2:, STF_LENGTH + self.ltf_delay:] = waves[:, 2:, STF_LENGTH:]
        return result


# The L-STF and the L-LTF take separate chains. An L-LTF on the chains of
# the L-STF cuts its plateau short, and the second peak is then decided
# near timer 180 wherever it is placed.
def bound_ppdu(case, sub, start, timer, seed):
    """PPDU whose second L-LTF peak is decided with the arm timer at `timer`."""
    subchannel = 2 * case.lane + sub
    ppdu = SplitPpdu(start, (subchannel,), gains=np.ones((1, 1, CHAINS)),
                     snr_db=30, cfo_hz=3e3, seed=seed, data_symbols=0,
                     expect="tag" if ARM_EVENT[0] <= timer <= ARM_EVENT[1] else "none",
                     label=f"20 MHz on {subchannel}, L-STF on chains 0-1, "
                           f"L-LTF on chains 2-3, timer at {timer}")
    stf = TrimmedPpdu(start, (subchannel,), gains=ppdu.gains, snr_db=30,
                      cfo_hz=3e3, seed=seed, stf_only=True, stf_chains=(0, 1))
    hit = last_hit(replace(case, ppdus=case.ppdus + [stf]), sub)
    return replace(ppdu, ltf_delay=hit + ARM_TIME - 4 - timer - ppdu.ltf_end)


def case_lane_arm_bound():
    lane = 7
    case = Case("lane_arm_bound", "lane", 2200, [], "", lane=lane,
                noise_seed=1472, lane_config=lane_settings())
    planned = []
    start = FIRST_START
    for number, timers in enumerate(((199, 200), (200, 199), (150, 149), (149, 150))):
        for sub, timer in enumerate(timers):
            ppdu = bound_ppdu(case, sub, start, timer, 14710 + 10 * number + sub)
            case.ppdus.append(ppdu)
            planned.append((sub, ppdu.ltf_end, timer))
        start = max(after(ppdu) for ppdu in case.ppdus)
    if start + TAIL > case.instants:
        raise RuntimeError("lane_arm_bound: the scene is too short")

    for sub, ltf_end, timer in planned:
        decided = arm_timers(case, sub)[ltf_end + 4]
        if decided != (timer, True):
            raise RuntimeError(f"lane_arm_bound: second peak at {ltf_end} "
                               f"decided with {decided}, not timer {timer}")
    raised = sorted((sub, instant - 4) for sub in (0, 1)
                    for instant in event_instants(case, sub))
    wanted = sorted((sub, ltf_end) for sub, ltf_end, timer in planned
                    if ARM_EVENT[0] <= timer <= ARM_EVENT[1])
    if raised != wanted:
        raise RuntimeError(f"lane_arm_bound: events {raised}, not {wanted}")
    case.description = (
        f"Lane {lane} with PPDUs whose L-STF reaches chains 0 and 1 and whose "
        "L-LTF reaches chains 2 and 3, placed so that the second L-LTF peak "
        "is decided with the arm timer at 199 and 150 (event) and at 200 and "
        "149 (no event), on each subchannel.")
    return case


# Rounds of lane_arm_cross: the subchannel decided at an edge of the event
# window, its timer at the decision, and its timer when the other
# subchannel raises its event. The timer there has bit 3 set, so a clear
# that reached this bit would move the decision 8 completions across the
# edge, from 155 to 147 or from 205 to 197.
ARM_CROSS_ROUNDS = ((0, 155, 187), (0, 205, 219), (1, 155, 187), (1, 205, 219))
ARM_CROSS_RAISED = 175


def case_lane_arm_cross():
    lane = 1
    case = Case("lane_arm_cross", "lane", 2100, [], "", lane=lane,
                noise_seed=1482, lane_config=lane_settings())
    planned = []
    start = FIRST_START
    for number, (edge, timer, crossing) in enumerate(ARM_CROSS_ROUNDS):
        other = 1 - edge
        seed = 14810 + 10 * number
        decided = bound_ppdu(case, edge, start + crossing - ARM_CROSS_RAISED,
                             timer, seed + edge)
        # Subchannel 1 completes after subchannel 0 within an instant, so an
        # event of subchannel 0 finds the timer of subchannel 1 from the
        # instant before.
        event = decided.ltf_end + 4 + timer - crossing + edge

        # Other subchannel's event moved onto that instant
        probe = bound_ppdu(case, other, start, ARM_CROSS_RAISED, seed + other)
        fired = probe.ltf_end + 4 + ARM_CROSS_RAISED - event
        raiser = bound_ppdu(case, other, start, fired, seed + other)
        case.ppdus += [raiser, decided]
        planned.append((edge, decided.ltf_end, timer, crossing,
                        raiser.ltf_end, fired))
        start = max(after(ppdu) for ppdu in case.ppdus)
    if start + TAIL > case.instants:
        raise RuntimeError("lane_arm_cross: the scene is too short")

    # Timers, order and events
    timers = [arm_timers(case, sub) for sub in (0, 1)]
    raised = sorted((sub, instant - 4) for sub in (0, 1)
                    for instant in event_instants(case, sub))
    for edge, ltf_end, timer, crossing, other_end, fired in planned:
        decision, event = ltf_end + 4, other_end + 4
        if timers[edge][decision] != (timer, True):
            raise RuntimeError(f"lane_arm_cross: second peak at {ltf_end} "
                               f"decided with {timers[edge][decision]}, not "
                               f"timer {timer}")
        if timers[1 - edge][event] != (fired, True):
            raise RuntimeError(f"lane_arm_cross: second peak at {other_end} "
                               f"decided with {timers[1 - edge][event]}, not "
                               f"timer {fired}")
        hit = max(instant for instant in range(decision)
                  if timers[edge][instant][0] == ARM_TIME)
        held = timers[edge][event - edge][0]
        if ((1 - edge, other_end) not in raised or not hit < event < decision
                or held != crossing or not held & 8):
            raise RuntimeError(f"lane_arm_cross: event at {other_end} on "
                               f"subchannel {1 - edge} finds timer {held}, not "
                               f"{crossing} with bit 3 set between the hit at "
                               f"{hit} and the decision at {decision}")
    wanted = sorted([(1 - edge, other_end) for edge, *_, other_end, _ in planned]
                    + [(edge, ltf_end) for edge, ltf_end, timer, *_ in planned
                       if ARM_EVENT[0] <= timer <= ARM_EVENT[1]])
    if raised != wanted:
        raise RuntimeError(f"lane_arm_cross: events {raised}, not {wanted}")
    case.description = (
        f"Lane {lane} with the PPDUs of lane_arm_bound. In each round one "
        "subchannel raises an event while the arm timer of the other holds "
        "187 or 219, with bit 3 set, and the second L-LTF peak of the other "
        "is then decided with the timer at 155 (event) or 205 (no event). "
        "Each subchannel takes both roles.")
    return case


# ----------------------------------------------------------------------
# Top cases at the margins of the decisions
# ----------------------------------------------------------------------

def top_scene(name, ppdus, description, settings=None, schedule=(), tail=TAIL,
              **options):
    """Top case that programs settings during the warm-up and reads the
    counters and STATUS at its end."""
    end = max(ppdu.ltf_end for ppdu in ppdus) + tail
    writes = []
    if settings:
        base = Config().registers()
        wanted = replace(Config(), **settings).registers()
        writes = [ScheduleEntry(PROGRAM_AT + offset, ACTION_WRITE, address,
                                wanted[address])
                  for offset, address in enumerate(
                      address for address in sorted(wanted)
                      if wanted[address] != base[address])]
    case = Case(name, "top", end, ppdus, description,
                schedule=writes + list(schedule),
                settings=dict(settings or {}), **options)
    return with_end_reads(case)


def with_end_reads(case, status=True):
    """Read checks of the counters, and of STATUS unless a test of the case
    changes sync_mismatch, six to three instants before the end."""
    addresses = (REG_DROPS, REG_TAGS, REG_SEARCHES)
    if status:
        addresses += (REG_STATUS,)
    case.schedule = case.schedule + [
        ScheduleEntry(case.instants - 6 + offset, ACTION_READ, address, None)
        for offset, address in enumerate(addresses)]
    return case


def top_stimulus(case):
    return pack(render(case.ppdus, case.instants, noise_rms=case.noise_rms,
                       seed=case.noise_seed))


def search_inputs(case):
    """Trigger, SRAM contents and configuration at every search start."""
    top = Top()
    snapshots = []
    start = top._start

    def recording(trigger, instant, *held_end):
        snapshots.append((trigger, [list(words) for words in top.words],
                          top.config))
        start(trigger, instant, *held_end)

    top._start = recording
    writes = {}
    for entry in case.schedule:
        if entry.action == ACTION_WRITE:
            writes.setdefault(entry.instant, []).append(entry)
    for instant, samples in enumerate(top_stimulus(case).tolist()):
        for entry in writes.get(instant, []):
            top.set_config(top.config.write(entry.arg1, entry.arg2))
        top.step(instant, samples)
    return snapshots


def operands(words, trigger, sub, floor):
    start = (trigger.t0 - 129) & 0xFF
    length = ((trigger.tlast - trigger.t0) & 0xFF) + 132
    return [max(word_fields(words[sub][(start + n) & 0xFF])[2] - floor, 0)
            for n in range(length)]


def pair_terms(snapshot, a, b, floor):
    """Best correlation S* and Pa + Pb of a pair at a given mf_floor."""
    trigger, words, _ = snapshot
    va, vb = (operands(words, trigger, sub, floor) for sub in (a, b))
    shift = 0
    if trigger.mask >> a & 1 and trigger.mask >> b & 1:
        shift = (trigger.times[b] - trigger.times[a]) & 0xFF
        shift = shift - 256 if shift > 127 else shift
    return (pair_score(va, vb, shift),
            sum(v * v for v in va) + sum(v * v for v in vb))


def cfo_terms(snapshot, a, b):
    """Real and imaginary part of A * conj(B) of the reduced lag-64 sums."""
    trigger, words, _ = snapshot
    sums = []
    for sub in (a, b):
        end = trigger.times[sub] if trigger.mask >> sub & 1 else trigger.t0
        xi = xq = 0
        for n in range(64):
            lag_i, lag_q, _ = word_fields(words[sub][(end - n) & 0xFF])
            xi += lag_i
            xq += lag_q
        sums.append(reduce_sum(xi, xq))
    (ai, aq), (bi, bq) = sums
    return ai * bi + aq * bq, aq * bi - ai * bq


def margin_pair(name, kind, offset, ppdus, settings, description, lost="none",
                **options):
    """The _at case keeps the scene's tags, the _over case loses them."""
    if offset:
        ppdus = [replace(ppdu, expect=lost) for ppdu in ppdus]
    case = top_scene(f"{name}_{'at' if offset == 0 else 'over'}", ppdus,
                     description, settings, **options)
    case.notes.append(f"{kind} " + ", ".join(f"{key} {value}" for key, value
                                              in sorted(settings.items())))
    return case


# Link ratio and floor: the floor is chosen so that 32 * S* lies just above
# a multiple of Pa + Pb, which leaves the score test with the least slack.
# Pairs other than 14-15 put the margin on other pair units.
LINK_PAIRS = {(14, 15): "link_ratio", (0, 2): "link_ratio_0_2",
              (8, 12): "link_ratio_8_12", (1, 7): "link_ratio_1_7",
              (2, 9): "link_ratio_2_9", (3, 8): "link_ratio_3_8",
              (9, 12): "link_ratio_9_12", (10, 11): "link_ratio_10_11",
              (6, 7): "link_ratio_6_7", (0, 1): "link_ratio_0_1",
              (2, 3): "link_ratio_2_3", (4, 5): "link_ratio_4_5",
              (8, 9): "link_ratio_8_9", (12, 13): "link_ratio_12_13"}


def link_scene(pair=(14, 15), settings=None):
    rng = np.random.default_rng(1101)
    extra = 0 if pair == (14, 15) else 16 * pair[0] + pair[1]
    # Seed 11046 gives an early event on 3, 64 instants before the L-LTF end
    if pair == (2, 3):
        extra += 300
    ppdu = Ppdu(FIRST_START, pair, channel=channel_of(pair), snr_db=10,
                cfo_hz=small_cfo(rng), seed=11011 + extra,
                label=f"40 MHz on {pair[0]}-{pair[1]} at 10 dB SNR"
                if channel_of(pair)[1] == 2 else
                f"{pair[0]} and {pair[1]} at 10 dB SNR")
    return top_scene(LINK_PAIRS[pair], [ppdu], "", settings,
                     noise_seed=1102 + extra)


@lru_cache
def link_margin(pair=(14, 15)):
    snapshot = search_inputs(link_scene(pair))[0]
    best = None
    for floor in range(0, 200):
        score, power = pair_terms(snapshot, *pair, floor)
        if power == 0 or score <= 0:
            continue
        ratio = 32 * score // power
        slack = (32 * score - ratio * power) / max(ratio * power, 1)
        if 3 <= ratio <= 30 and (best is None or slack < best[0]):
            best = (slack, floor, ratio)
    return best[1], best[2]


def case_link_ratio(offset, pair=(14, 15)):
    floor, ratio = link_margin(pair)
    settings = {"mf_floor": floor, "link_ratio": ratio + offset}
    case = link_scene(pair, settings)
    if pair[1] == pair[0] + 1 and pair[0] % 2 == 0:
        shape = f"40 MHz PPDU at 10 dB SNR on lane {pair[0] // 2}"
    else:
        shape = (f"PPDU on subchannels {pair[0]} and {pair[1]} alone at "
                 "10 dB SNR")
    return margin_pair(
        LINK_PAIRS[pair], "link", offset, case.ppdus, settings,
        f"{shape} with mf_floor {floor} and link_ratio {ratio + offset}, "
        + ("equal to" if offset == 0 else "one above")
        + " the pair score 32 * S* / (Pa + Pb), so that "
        + ("both are tagged together." if offset == 0 else
           "each subchannel is tagged alone."), lost="split",
        noise_seed=case.noise_seed)


def floor_scene(settings=None):
    rng = np.random.default_rng(1111)
    ppdu = Ppdu(FIRST_START, (4, 5), snr_db=14, cfo_hz=small_cfo(rng),
                seed=11111, label="40 MHz on 4-5 at 14 dB SNR")
    return top_scene("mf_floor", [ppdu], "", settings, noise_seed=1112)


@lru_cache
def floor_margin():
    snapshot = search_inputs(floor_scene())[0]
    ratio = Config().link_ratio
    for floor in range(Config().mf_floor, 255):
        score, power = pair_terms(snapshot, 4, 5, floor + 1)
        if not (score > 0 and 32 * score >= ratio * power):
            return floor
    raise RuntimeError("mf_floor: the pair never unlinks")


def case_mf_floor(offset):
    floor = floor_margin() + offset
    case = floor_scene({"mf_floor": floor})
    return margin_pair(
        "mf_floor", "floor", offset, case.ppdus, {"mf_floor": floor},
        f"40 MHz PPDU at 14 dB SNR with mf_floor {floor}, "
        + ("the highest floor at which" if offset == 0 else
           "one above the highest floor at which")
        + " its pair passes the score test at link_ratio 11.",
        lost="split", noise_seed=1112)


# Two networks whose L-LTFs end two instants apart, so that one trigger
# holds both and only the CFO test keeps them apart. Networks of one
# subchannel each put the margin on a single pair.
CFO_NETWORKS = {((8, 9), (10, 11)): "cfo_tol", ((12,), (15,)): "cfo_tol_12_15",
                ((8,), (13,)): "cfo_tol_8_13", ((1,), (2,)): "cfo_tol_1_2",
                ((4,), (6,)): "cfo_tol_4_6", ((0,), (3,)): "cfo_tol_0_3"}

# Networks at a high SNR, where the input gain takes its upper bits
CFO_SNR = {((4,), (6,)): 36}

# Pairs swept in finer offset steps, which find a margin of a few hundredths
# of a tolerance step
CFO_FINE = {((8,), (13,)): ("cfo_tol_8_13_fine", range(22000, 24001, 250)),
            ((12,), (15,)): ("cfo_tol_12_15_fine", range(21000, 23001, 250))}


def network_label(group, offset_hz):
    width = 20 * len(group)
    where = f"{group[0]}-{group[-1]}" if len(group) > 1 else f"{group[0]}"
    return f"{width} MHz on {where} at {offset_hz / 1e3:+g} kHz"


def cfo_scene(networks, offset_hz, settings=None, name=None):
    first, second = networks
    extra = 0 if len(first) > 1 else 16 * first[0] + second[0]
    snr_db = CFO_SNR.get(networks, 20)
    ppdus = [Ppdu(FIRST_START, first, snr_db=snr_db, cfo_hz=offset_hz,
                  seed=11211 + extra, label=network_label(first, offset_hz)),
             Ppdu(FIRST_START + 2, second, snr_db=snr_db, cfo_hz=-offset_hz,
                  seed=11212 + extra, label=network_label(second, -offset_hz))]
    return top_scene(name or CFO_NETWORKS[networks], ppdus, "", settings,
                     noise_seed=1122 + extra)


def cross_tolerance(snapshot, networks):
    """Smallest cfo_tol at which a pair across the two networks links, and
    the relative slack of that pair."""
    config = snapshot[2]
    best = None
    for a in networks[0]:
        for b in networks[1]:
            score, power = pair_terms(snapshot, a, b, config.mf_floor)
            if not (score > 0 and 32 * score >= config.link_ratio * power):
                continue
            product_i, product_q = cfo_terms(snapshot, a, b)
            if product_i <= 0:
                continue
            tolerance = -(-4 * abs(product_q) // product_i)
            slack = (tolerance * product_i - 4 * abs(product_q)) / product_i
            if best is None or (tolerance, slack) < best:
                best = (tolerance, slack)
    return best


@lru_cache
def cfo_margin(networks=((8, 9), (10, 11)), offsets=range(12000, 40001, 2000)):
    best = None
    for offset_hz in offsets:
        snapshots = search_inputs(cfo_scene(networks, offset_hz))
        found = snapshots and cross_tolerance(snapshots[0], networks)
        if not found or not 1 <= found[0] <= 15:
            continue
        if best is None or found[1] < best[1]:
            best = (offset_hz, found[1], found[0])
    return best[0], best[2]


def case_cfo_tol(offset, networks=((8, 9), (10, 11)), fine=False):
    name, offsets = CFO_FINE[networks] if fine else (CFO_NETWORKS[networks], None)
    offset_hz, tolerance = (cfo_margin(networks, offsets) if fine
                            else cfo_margin(networks))
    settings = {"cfo_tol": tolerance - offset}
    case = cfo_scene(networks, offset_hz, settings, name)
    widths = {20 * len(group) for group in networks}
    kind = "40 MHz networks" if widths == {40} else "20 MHz networks"
    if networks in CFO_SNR:
        kind += f" at {CFO_SNR[networks]} dB SNR"
    merged = 20 * channel_of(networks[0] + networks[1])[1]
    case = margin_pair(
        name, "cfo", offset, case.ppdus, settings,
        f"Two {kind} at +{offset_hz / 1e3:g} and "
        f"-{offset_hz / 1e3:g} kHz with L-LTF ends two instants apart and "
        f"cfo_tol {tolerance - offset}, "
        + ("the smallest tolerance at which they merge into one "
           f"{merged} MHz tag." if offset == 0 else
           "one below the tolerance at which they merge."),
        lost="tag", noise_seed=case.noise_seed)
    if offset == 0:
        case.ppdus = [replace(ppdu, expect="merged") for ppdu in case.ppdus]
    return case


# ----------------------------------------------------------------------
# CFO chain
# ----------------------------------------------------------------------
# Two networks of eight lone 20 MHz PPDUs, 0-7 and 8-15, each in a trigger
# of its own. Within a network the offset climbs from one subchannel to
# the next by just less than the tolerance, so that each neighbour pair
# passes the CFO test with the least slack that the offset grid finds and
# every other pair fails. A change of any lag-64 sum then breaks a link.

CHAIN_FIRST_HZ  = -84000
CHAIN_START_HZ  = 18000
CHAIN_SECOND    = 100
CHAIN_COARSE_HZ = 1000
CHAIN_FINE_HZ   = 25


def chain_scene(offsets, settings=None):
    end = FIRST_START + STF_LENGTH + 159
    ppdus = [Ppdu(end + (CHAIN_SECOND if sub >= 8 else 0) - STF_LENGTH - 159,
                  (sub,), snr_db=30, cfo_hz=offsets[sub], seed=11920 + sub,
                  expect="merged",
                  label=f"20 MHz on {sub} at {offsets[sub] / 1e3:+.3f} kHz")
             for sub in sorted(offsets)]
    return top_scene("cfo_chain", ppdus,
                     "Two networks of eight lone 20 MHz PPDUs, 0-7 and 8-15, "
                     "whose offsets climb by just less than the CFO tolerance "
                     "from subchannel to subchannel.", settings, noise_seed=1193)


def chain_sum(sub, offset_hz):
    """Reduced lag-64 sum of a subchannel at its event, from its lane alone."""
    scene = chain_scene({sub: offset_hz})
    scene.instants = FIRST_START + STF_LENGTH + 159 + CHAIN_SECOND + TAIL
    samples = top_stimulus(scene)[:, sub // 2, :]
    lane = Lane(LaneConfig())
    words = {}
    for row in samples.tolist():
        new_words, events = lane.instant(row)
        for local, address, data in new_words:
            if local == sub % 2:
                words[address] = data
        for local, index in events:
            if local == sub % 2:
                xi = xq = 0
                for n in range(64):
                    lag_i, lag_q, _ = word_fields(words[(index - n) & 0xFF])
                    xi += lag_i
                    xq += lag_q
                return reduce_sum(xi, xq)
    raise RuntimeError(f"no event on {sub} at {offset_hz} Hz")


@lru_cache(maxsize=None)
def chain_offsets(tolerance=Config().cfo_tol):
    offsets = {}
    for first in (0, 8):
        offset = CHAIN_FIRST_HZ
        offsets[first] = offset
        previous = chain_sum(first, offset)
        for sub in range(first + 1, first + 8):
            low = offset + CHAIN_START_HZ
            if not cfo_agrees(previous, chain_sum(sub, low), tolerance):
                raise RuntimeError(f"CFO chain starts too far out at {sub}")
            high = low + CHAIN_COARSE_HZ
            while cfo_agrees(previous, chain_sum(sub, high), tolerance):
                low, high = high, high + CHAIN_COARSE_HZ
            while high - low > CHAIN_FINE_HZ:
                middle = (low + high) // 2
                if cfo_agrees(previous, chain_sum(sub, middle), tolerance):
                    low = middle
                else:
                    high = middle
            offset = low
            offsets[sub] = offset
            previous = chain_sum(sub, offset)
    return offsets


def case_cfo_chain():
    return chain_scene(chain_offsets())


# Lone 20 MHz PPDUs on every subchannel in turn, each found by a search
# of its own
def case_lone_sweep():
    rng = np.random.default_rng(1171)
    order = [int(sub) for sub in rng.permutation(16)]
    ppdus = [Ppdu(FIRST_START + 60 * index, (sub,), cfo_hz=small_cfo(rng),
                  seed=11710 + sub, label=f"20 MHz on {sub}")
             for index, sub in enumerate(order)]
    return top_scene("lone_sweep", ppdus,
                     "One lone 20 MHz PPDU on each subchannel, with L-LTF "
                     "ends 60 instants apart.", noise_seed=1172)


# Lone 20 MHz PPDUs from four antennas with the legacy cyclic shifts, in
# two rounds over the subchannels, each found by a search of its own
FOUR_ANTENNA_ROUNDS = 2


def case_four_antenna():
    rng = np.random.default_rng(1301)
    order = [int(sub) for _ in range(FOUR_ANTENNA_ROUNDS)
             for sub in rng.permutation(16)]
    ppdus = [Ppdu(FIRST_START + 72 * index, (sub,), antennas=4,
                  cfo_hz=small_cfo(rng), seed=13010 + index,
                  label=f"20 MHz on {sub}, four antennas ({index + 1})")
             for index, sub in enumerate(order)]
    return top_scene("four_antenna", ppdus,
                     f"{len(ppdus)} lone 20 MHz PPDUs sent from four antennas "
                     "with the legacy cyclic shifts, two on each subchannel, "
                     "with L-LTF ends 72 instants apart, at the reset values.",
                     noise_seed=1302)


FULL_RANGE_KEPT = 100
FULL_RANGE_NOISE = 0.001
# PPDU amplitude of about 16 LSB, which the quantizer takes without a shift
FULL_RANGE_SNR = 81


def full_range_scene(settings=None):
    """Full-range samples through every stream, then for each chain a round
    of sixteen lone 20 MHz PPDUs whose L-STF reaches that chain alone."""
    burst = FullRangeBurst(FIRST_START, subs(0, 15), snr_db=123, seed=11910,
                           expect="none", label="full-range samples on every stream")
    ppdus = [burst]
    round_start = burst.end + 60
    for chain in range(CHAINS):
        for group in range(2):
            for sub in range(8 * group, 8 * group + 8):
                ppdus.append(TrimmedPpdu(
                    round_start + 44 * group, (sub,), gains=np.ones((1, 1, CHAINS)),
                    snr_db=FULL_RANGE_SNR, data_symbols=0,
                    seed=11911 + 16 * chain + sub, stf_kept=FULL_RANGE_KEPT,
                    stf_chains=(chain,),
                    label=f"20 MHz on {sub}, L-STF on chain {chain} only"))
        last = ppdus[-1]
        round_start = last.end - (STF_LENGTH - FULL_RANGE_KEPT) - 44 + PPDU_GAP
    return top_scene("full_range", ppdus,
                     "Full-range samples through all 64 streams, then a lone "
                     "20 MHz PPDU for each subchannel and chain whose L-STF "
                     "reaches that chain alone.",
                     settings, noise_seed=1192, noise_rms=FULL_RANGE_NOISE)


@lru_cache(maxsize=None)
def full_range_peak():
    scene = full_range_scene({"stf_ratio": 8})
    return min(event[2] for lane in range(8)
               for step in lane_history(lane_copy(scene, lane))
               for event in step.events)


def case_full_range():
    return full_range_scene({"ltf_thresh": full_range_peak(), "track_depth": 1,
                             "link_ratio": 31, "stf_ratio": 8})


def case_full_range_lane(lane):
    case = case_full_range()
    share = replace(case, name=f"full_range_lane{lane}", kind="lane", lane=lane,
                    schedule=[], lane_config=lane_settings(ltf_thresh=full_range_peak(),
                                                           stf_ratio=8),
                    description=f"Lane {lane} share of the full_range top case.")
    share.ppdus = [ppdu for ppdu in case.ppdus
                   if set(ppdu.occupied) & {2 * lane, 2 * lane + 1}]
    return share


def hold_edge_scene(first_end, gap):
    """Two linked 20 MHz PPDUs on 8 and 9 one instant apart, a lone one on
    4 that waits in the hold slot, and a lone one on 13 whose trigger
    closes `gap` instants after the first."""
    ltf = STF_LENGTH + 159
    ppdus = [Ppdu(first_end - ltf, (8,), cfo_hz=10e3, seed=11810,
                  expect="merged", label="20 MHz on 8, searched first"),
             Ppdu(first_end + 1 - ltf, (9,), cfo_hz=10e3, seed=11811,
                  expect="merged", label="20 MHz on 9, linked to 8"),
             Ppdu(first_end + 16 - ltf, (4,), cfo_hz=-15e3, seed=11812,
                  label="20 MHz on 4, held"),
             Ppdu(first_end + gap - ltf, (13,), cfo_hz=20e3, seed=11813,
                  label="20 MHz on 13, closes as the first search ends")]
    return top_scene("hold_edge", ppdus,
                     "A trigger that closes in the root cycle in which the "
                     "running search ends with the hold slot full.",
                     noise_seed=1182, tail=TAIL + 2 * SEARCH_INSTANTS)


def edge_found(case):
    """True when the third trigger closes in the end cycle of the first search."""
    top = Top()
    for instant, samples in enumerate(top_stimulus(case).tolist()):
        top.step(instant, samples)
    closes = [entry[4] for entry in top.log if entry[0] == "close"]
    searches = top.search_log
    return (len(closes) == 3 and len(searches) == 3 and searches[0].span == 1
            and searches[1].held and searches[2].held
            and closes[2] == searches[0].end and top.drops == 0)


@lru_cache(maxsize=None)
def hold_edge_timing():
    for first_end in range(FIRST_START + 330, FIRST_START + 400):
        for gap in (41, 42):
            if edge_found(hold_edge_scene(first_end, gap)):
                return first_end, gap
    raise RuntimeError("no hold-slot edge found")


def case_hold_edge():
    return hold_edge_scene(*hold_edge_timing())


def lane_copy(case, lane, **changes):
    """Lane view of a top scene, for the lane model's margin searches."""
    lane_fields = vars(LaneConfig())
    settings = {key: value for key, value in case.settings.items()
                if key in lane_fields}
    config = lane_settings(**{**settings, **changes})
    return replace(case, kind="lane", lane=lane, lane_config=config,
                   schedule=[entry for entry in case.schedule
                             if entry.action == ACTION_RADIO_RESET])


LTF_SCENES = {(7, 20): "ltf_thresh", (4, 36): "ltf_thresh_strong",
              (0, 20): "ltf_thresh_0", (3, 20): "ltf_thresh_3",
              (10, 20): "ltf_thresh_10", (13, 20): "ltf_thresh_13"}


def top_ltf_scene(sub=7, snr_db=20, settings=None):
    rng = np.random.default_rng(1131)
    extra = 0 if (sub, snr_db) == (7, 20) else 16 * snr_db + sub
    ppdu = Ppdu(FIRST_START, (sub,), snr_db=snr_db, cfo_hz=small_cfo(rng),
                seed=11311 + extra, label=f"20 MHz on {sub}"
                + (f" at {snr_db} dB SNR" if extra else ""))
    return top_scene(LTF_SCENES[(sub, snr_db)], [ppdu], "", settings,
                     noise_seed=1132 + extra)


@lru_cache
def top_lower_peak(sub=7, snr_db=20):
    history = lane_history(lane_copy(top_ltf_scene(sub, snr_db), sub // 2))
    return min(event[2] for step in history for event in step.events)


def case_top_ltf_thresh(offset, sub=7, snr_db=20):
    threshold = top_lower_peak(sub, snr_db) + offset
    case = top_ltf_scene(sub, snr_db, {"ltf_thresh": threshold})
    return margin_pair(
        LTF_SCENES[(sub, snr_db)], "threshold", offset, case.ppdus,
        {"ltf_thresh": threshold},
        f"20 MHz PPDU on lane {sub // 2}"
        + (f" at {snr_db} dB SNR" if snr_db != 20 else "")
        + f" with ltf_thresh {threshold}, "
        + ("equal to" if offset == 0 else "one above")
        + " the lower of its two L-LTF peaks.", noise_seed=case.noise_seed)


def top_stf_len_scene(settings=None):
    rng = np.random.default_rng(1141)
    ppdu = TrimmedPpdu(FIRST_START, (2,), cfo_hz=small_cfo(rng), seed=11411,
                       stf_kept=100, label="20 MHz on 2 with 100 L-STF samples")
    return top_scene("stf_len", [ppdu], "", settings, noise_seed=1142)


def stf_settings(**changes):
    config = replace(Config(), **changes)
    return {"stf_ratio": config.stf_ratio, "stf_min_len": config.stf_min_len,
            "stf_energy_min": config.stf_energy_min}


@lru_cache
def top_plateau():
    case = lane_copy(top_stf_len_scene(), 1, stf_min_len=255)
    return max(max(step.runs) for step in lane_history(case))


def case_top_stf_len(offset):
    length = top_plateau() + offset
    settings = stf_settings(stf_min_len=length)
    case = top_stf_len_scene(settings)
    return margin_pair(
        "stf_len", "plateau", offset, case.ppdus, settings,
        f"20 MHz PPDU on lane 1 whose L-STF is cut to 100 samples, with "
        f"stf_min_len {length}, "
        + ("equal to" if offset == 0 else "one above")
        + " its longest plateau.", noise_seed=1142)


def top_stf_ratio_scene(settings=None):
    rng = np.random.default_rng(1151)
    ppdu = Ppdu(FIRST_START, (9,), cfo_hz=small_cfo(rng), seed=11511,
                label="20 MHz on 9")
    return top_scene("stf_ratio", [ppdu], "", settings, noise_seed=1152)


@lru_cache
def top_highest_ratio():
    return max(ratio for ratio in range(16)
               if detects(lane_copy(top_stf_ratio_scene(), 4, stf_ratio=ratio)))


def case_top_stf_ratio(offset):
    ratio = top_highest_ratio() + offset
    settings = stf_settings(stf_ratio=ratio)
    case = top_stf_ratio_scene(settings)
    return margin_pair(
        "stf_ratio", "ratio", offset, case.ppdus, settings,
        f"20 MHz PPDU on lane 4 with stf_ratio {ratio}, "
        + ("the highest" if offset == 0 else "one above the highest")
        + " ratio at which it is detected.", noise_seed=1152)


# L-STF at both edges: the highest stf_ratio that still detects, and at
# that ratio stf_min_len at the longest plateau
def stf_edge_scene(sub, settings=None):
    rng = np.random.default_rng(1181 + sub)
    ppdu = Ppdu(FIRST_START, (sub,), cfo_hz=small_cfo(rng), seed=11810 + sub,
                label=f"20 MHz on {sub}")
    return top_scene(f"stf_edge_{sub}", [ppdu], "", settings,
                     noise_seed=1182 + sub)


@lru_cache
def stf_edges(sub):
    scene = stf_edge_scene(sub)
    ratio = max(ratio for ratio in range(16)
                if detects(lane_copy(scene, sub // 2, stf_ratio=ratio)))
    history = lane_history(lane_copy(scene, sub // 2, stf_ratio=ratio,
                                     stf_min_len=255))
    return ratio, max(max(step.runs[4 * (sub % 2):4 * (sub % 2) + 4])
                      for step in history)


def case_stf_edge(offset, sub):
    ratio, length = stf_edges(sub)
    settings = stf_settings(stf_ratio=ratio, stf_min_len=length + offset)
    case = stf_edge_scene(sub, settings)
    return margin_pair(
        f"stf_edge_{sub}", "edge", offset, case.ppdus, settings,
        f"20 MHz PPDU on lane {sub // 2} with stf_ratio {ratio}, the highest "
        f"at which it is detected, and stf_min_len {length + offset}, "
        + ("equal to" if offset == 0 else "one above")
        + " its longest plateau at that ratio.", noise_seed=case.noise_seed)


# A radio reset in the middle of an L-STF. Only the plateau after the reset
# may count towards stf_min_len, and the reset is released at stream 3.
def reset_plateau_scene(settings=None):
    rng = np.random.default_rng(1161)
    ppdu = Ppdu(FIRST_START, (12, 13), cfo_hz=small_cfo(rng), seed=11611,
                label="40 MHz on 12-13, radio reset in its L-STF")
    reset = ppdu.start + 70
    schedule = [ScheduleEntry(reset, ACTION_RADIO_RESET, 3, 8)]
    return top_scene("reset_plateau", [ppdu], "", settings, schedule=schedule,
                     noise_seed=1162)


@lru_cache
def plateau_after_reset():
    case = lane_copy(reset_plateau_scene(), 6, stf_min_len=255)
    reset = case.schedule[0].instant
    return max(max(step.runs) for instant, step in enumerate(lane_history(case))
               if instant >= reset)


def case_reset_plateau(offset):
    length = plateau_after_reset() + offset
    settings = stf_settings(stf_min_len=length)
    case = reset_plateau_scene(settings)
    return margin_pair(
        "reset_plateau", "plateau", offset, case.ppdus, settings,
        f"40 MHz PPDU on lane 6 with a radio reset 70 instants into its "
        f"L-STF, released at stream 3, and stf_min_len {length}, "
        + ("equal to" if offset == 0 else "one above")
        + " the longest plateau after the reset.",
        schedule=[entry for entry in case.schedule
                  if entry.action == ACTION_RADIO_RESET], noise_seed=1162)


def top_from_lane(case, name):
    """A lane scene with radio resets, run on the whole top."""
    settings = {key: value for key, value in case.lane_config.items()
                if getattr(Config(), key) != value}
    schedule = [entry for entry in case.schedule
                if entry.action == ACTION_RADIO_RESET]
    return top_scene(name, case.ppdus, case.description.replace(
        f"Lane {case.lane}", f"The top, with lane {case.lane}", 1),
        settings, schedule=schedule, noise_seed=case.noise_seed)


def case_reset_early_ltf():
    return top_from_lane(case_lane_early_ltf(), "reset_early_ltf")


def case_reset_stale_sums():
    return top_from_lane(case_lane_stale_sums(), "reset_stale_sums")


# Radio resets inside the L-STF of a 320 MHz PPDU, so that every lane must
# clear its run lengths and sample counts
def reset_plateau_wide_scene(settings=None):
    rng = np.random.default_rng(1191)
    ppdu = Ppdu(FIRST_START, subs(0, 15), cfo_hz=small_cfo(rng), seed=11911,
                label="320 MHz, radio reset in its L-STF")
    schedule = [ScheduleEntry(ppdu.start + 70, ACTION_RADIO_RESET, 5, 8)]
    return top_scene("reset_plateau_320", [ppdu], "", settings,
                     schedule=schedule, noise_seed=1192)


@lru_cache
def wide_plateau_after_reset():
    case = reset_plateau_wide_scene()
    reset = case.schedule[0].instant
    longest = 0
    for lane in range(8):
        history = lane_history(lane_copy(case, lane, stf_min_len=255))
        longest = max([longest] + [max(step.runs) for instant, step
                                   in enumerate(history) if instant >= reset])
    return longest


def case_reset_plateau_wide(offset):
    length = wide_plateau_after_reset() + offset
    settings = stf_settings(stf_min_len=length)
    case = reset_plateau_wide_scene(settings)
    return margin_pair(
        "reset_plateau_320", "plateau", offset, case.ppdus, settings,
        f"320 MHz PPDU with a radio reset 70 instants into its L-STF, "
        f"released at stream 5, and stf_min_len {length}, "
        + ("equal to" if offset == 0 else "one above")
        + " the longest plateau of any lane after the reset.",
        schedule=[entry for entry in case.schedule
                  if entry.action == ACTION_RADIO_RESET], noise_seed=1192)


def case_reset_early_wide():
    rng = np.random.default_rng(1201)
    early = Ppdu(FIRST_START, subs(0, 15), cfo_hz=small_cfo(rng), seed=12011,
                 expect="none", label="320 MHz, L-LTF end 193 after the reset")
    reset = early.ltf_end - 193
    late = Ppdu(reset + WARM_UP, subs(0, 15), cfo_hz=small_cfo(rng),
                seed=12012, label="320 MHz after the reset")
    schedule = [ScheduleEntry(reset, ACTION_RADIO_RESET, 0, 8)]
    return top_scene("reset_early_320", [early, late],
                     "A radio reset during the L-STF of a 320 MHz PPDU, with "
                     "stf_min_len 8 so that its tail arms. Its L-LTF ends 193 "
                     "samples after the reset and raises no event, so only "
                     "the 320 MHz PPDU that follows is tagged.",
                     stf_settings(stf_min_len=8), schedule=schedule,
                     noise_seed=1202)


# A radio reset late in the L-STF of a 40 MHz PPDU on lane 3, in a scene
# without noise. The PPDU is silent for 8 samples from the reset, and with
# stf_energy_min 0 a silent sample passes the plateau test, so a run length
# kept through the reset would count on. The first sample with energy after
# a reset always fails the test, which hides a kept run length otherwise.
@dataclass
class GappedPpdu(Ppdu):
    """PPDU that is silent for gap_length samples from gap_start."""
    gap_start: int = 0
    gap_length: int = 0

    def waveforms(self):
        waves = super().waveforms()
        waves[:, :, self.gap_start:self.gap_start + self.gap_length] = 0
        return waves


def reset_plateau_lane3_scene(settings=None):
    rng = np.random.default_rng(1221)
    ppdu = GappedPpdu(FIRST_START, (6, 7), snr_db=100, cfo_hz=small_cfo(rng),
                      seed=12211, gap_start=100, gap_length=8,
                      label="40 MHz on 6-7, radio reset in its L-STF")
    schedule = [ScheduleEntry(ppdu.start + 100, ACTION_RADIO_RESET, 3, 8)]
    return top_scene("reset_plateau_3", [ppdu], "", settings,
                     schedule=schedule, noise_seed=1222, noise_rms=0.001)


@lru_cache
def plateau_after_reset_lane3():
    case = lane_copy(reset_plateau_lane3_scene(), 3, stf_min_len=255,
                     stf_energy_min=0)
    reset = case.schedule[0].instant
    return max(max(step.runs) for instant, step in enumerate(lane_history(case))
               if instant > reset)


def case_reset_plateau_lane3(offset):
    length = plateau_after_reset_lane3() + offset
    settings = stf_settings(stf_min_len=length, stf_energy_min=0)
    case = reset_plateau_lane3_scene(settings)
    return margin_pair(
        "reset_plateau_3", "plateau", offset, case.ppdus, settings,
        f"40 MHz PPDU on lane 3 without noise, silent for 8 samples from a "
        f"radio reset 100 instants into its L-STF, with stf_energy_min 0 and "
        f"stf_min_len {length}, "
        + ("equal to" if offset == 0 else "one above")
        + " the longest plateau after the reset.",
        schedule=[entry for entry in case.schedule
                  if entry.action == ACTION_RADIO_RESET], noise_seed=1222,
        noise_rms=0.001)


# A weak PPDU on subchannel 4 straight after a strong one. The quantizer gain
# of lane 2 decays through 32768 to 49151 at the start of the weak L-STF, so
# its shift there sets how early the plateau clears stf_energy_min.
def gain_decay_scene(settings=None):
    rng = np.random.default_rng(1211)
    strong = Ppdu(FIRST_START, (4,), snr_db=50, cfo_hz=small_cfo(rng),
                  seed=12111, label="20 MHz on 4 at 50 dB SNR")
    weak = Ppdu(strong.end, (4,), snr_db=20, cfo_hz=small_cfo(rng),
                seed=12112, label="20 MHz on 4 straight after it")
    return top_scene("gain_decay", [strong, weak], "", settings,
                     noise_seed=1212)


@lru_cache
def plateau_after_strong():
    case = lane_copy(gain_decay_scene(), 2, stf_min_len=255)
    start = case.ppdus[1].start
    return max(max(step.runs[:4]) for instant, step
               in enumerate(lane_history(case)) if instant >= start)


def case_gain_decay(offset):
    length = plateau_after_strong() + offset
    settings = stf_settings(stf_min_len=length)
    strong, weak = gain_decay_scene(settings).ppdus
    if offset:
        weak = replace(weak, expect="none")
    case = top_scene(
        f"gain_decay_{'at' if offset == 0 else 'over'}", [strong, weak],
        f"20 MHz PPDU on lane 2 at 20 dB SNR straight after one at 50 dB, "
        f"with stf_min_len {length}, "
        + ("equal to" if offset == 0 else "one above")
        + " the longest plateau of the weak PPDU, so that "
        + ("both are tagged." if offset == 0 else "only the strong one is tagged."),
        settings, noise_seed=1212)
    case.notes.append("plateau " + ", ".join(f"{key} {value}" for key, value
                                             in sorted(settings.items())))
    return case


# A PPDU on subchannel 6 whose L-STF reaches chain 2 alone, so that only
# stream 2 of lane 3 can arm the subchannel
def case_stf_chain():
    rng = np.random.default_rng(1231)
    ppdu = TrimmedPpdu(FIRST_START, (6,), cfo_hz=small_cfo(rng), seed=12311,
                       stf_chains=(2,), label="20 MHz on 6, L-STF on chain 2")
    return top_scene("stf_chain_2", [ppdu],
                     "20 MHz PPDU on lane 3 whose L-STF reaches only receive "
                     "chain 2, which alone arms the subchannel.",
                     noise_seed=1232)


# L-STF plateau test with its quadrature half at the margin. The older
# stf_ratio pair has a small offset, so |CQ| stays small there. Here every
# lane takes a lone 20 MHz PPDU with a large offset, which turns the lag-16
# correlation by 35 to 80 degrees, and whose L-STF reaches one chain alone,
# so that one stream decides. Each PPDU has the lowest SNR, on a 0.25 dB
# grid, at which its lane still detects it at STF_CFO_RATIO.
STF_CFO_RATIO = 8
STF_CFO_OFFSETS = (276e3, -240e3, 200e3, -160e3, 120e3, -260e3, 240e3, -200e3)


def stf_cfo_ppdu(lane, snr_db):
    sub, chain = 2 * lane + lane % 2, lane % CHAINS
    return TrimmedPpdu(FIRST_START + 60 * lane, (sub,), gains=np.ones((1, 1, CHAINS)),
                       snr_db=snr_db, cfo_hz=STF_CFO_OFFSETS[lane],
                       seed=12410 + lane, stf_chains=(chain,),
                       label=f"20 MHz on {sub} at {snr_db:.2f} dB SNR, "
                             f"{STF_CFO_OFFSETS[lane] / 1e3:+.0f} kHz, L-STF on chain {chain}")


def stf_cfo_scene(snrs, settings=None):
    ppdus = [stf_cfo_ppdu(lane, snr) for lane, snr in enumerate(snrs)]
    return top_scene("stf_cfo", ppdus, "", settings, noise_seed=1242)


def stf_cfo_detects(lane, snr_db, ratio):
    snrs = [30.0] * 8
    snrs[lane] = snr_db
    return detects(lane_copy(stf_cfo_scene(snrs), lane,
                             **stf_settings(stf_ratio=ratio)))


@lru_cache
def stf_cfo_snrs():
    """Per lane, the lowest SNR in quarter decibels that still detects."""
    snrs = []
    for lane in range(8):
        low, high = 0, 160                    # quarter decibels
        if not stf_cfo_detects(lane, high / 4, STF_CFO_RATIO):
            raise RuntimeError(f"stf_cfo: lane {lane} not detected at {high / 4} dB")
        while high - low > 1:
            middle = (low + high) // 2
            if stf_cfo_detects(lane, middle / 4, STF_CFO_RATIO):
                high = middle
            else:
                low = middle
        snrs.append(high / 4)
    return tuple(snrs)


def case_stf_cfo(offset):
    ratio = STF_CFO_RATIO + offset
    settings = stf_settings(stf_ratio=ratio)
    case = stf_cfo_scene(stf_cfo_snrs(), settings)
    return margin_pair(
        "stf_cfo", "ratio", offset, case.ppdus, settings,
        f"One lone 20 MHz PPDU a lane with an offset of 120 to 276 kHz and its "
        f"L-STF on one chain, each at the lowest SNR at which it is detected "
        f"with stf_ratio {STF_CFO_RATIO}, programmed "
        + ("at that ratio." if offset == 0 else "one above it."),
        noise_seed=1242)


# L-LTF sign window at the threshold on every stream. full_range meets the
# matched filter with a perfect match, where a sign taken from the wrong
# place only moves one term between the real and imaginary sums and leaves
# the peak unchanged. Here every PPDU is noise-free and equal on its four
# chains, and an offset turns its long symbols, so that both sums are in
# play. The sign of a quantized sample is that of the input, so each
# offset gives one sign pattern, whatever the quantizer gain. The offsets
# are those whose lower long-symbol peak is the most common value, and each
# subchannel takes four of them in four rounds, chosen so that together
# they change that peak for the most single-sign faults.
LTF_WINDOW_SNR = 110
LTF_WINDOW_NOISE = 0.001
LTF_WINDOW_OFFSETS = tuple(float(hz) for hz in range(-300000, 300001, 5000))
LTF_WINDOW_ROUNDS = 4


def ltf_window_ppdu(start, sub, cfo_hz, label=""):
    # The gain takes out the offset's phase at the start, so the sign
    # pattern depends on the offset alone
    phase = np.exp(-2j * np.pi * cfo_hz * start / 20e6)
    return Ppdu(start, (sub,), gains=np.full((1, 1, CHAINS), phase), snr_db=LTF_WINDOW_SNR,
                cfo_hz=cfo_hz, data_symbols=0, seed=12510 + sub,
                label=label or f"20 MHz on {sub}, {cfo_hz / 1e3:+.0f} kHz")


def sign_words(signs, end):
    """Sign words of the 64 samples that end at `end`, bit j for sample end-63+j."""
    word = 0
    for j in range(64):
        word |= int(signs[end - 63 + j]) << j
    return word


@lru_cache(maxsize=None)
def ltf_window_pattern(cfo_hz):
    """Long-symbol peaks and the single-sign faults that change the lower one."""
    from .lane import matched_filter
    start = 16
    ppdu = ltf_window_ppdu(start, 0, cfo_hz)
    samples = render([ppdu], start + 400, noise_rms=LTF_WINDOW_NOISE, seed=1252)[:, 0, 0, :]
    sign_i = samples[:, 0] < 0
    sign_q = samples[:, 1] < 0
    peaks = []
    for end in (start + STF_LENGTH + 95, start + STF_LENGTH + 159):
        peaks.append((matched_filter(sign_words(sign_i, end), sign_words(sign_q, end)),
                      sign_words(sign_i, end), sign_words(sign_q, end)))
    lower = min(value for value, _, _ in peaks)
    faults = set()
    for value, word_i, word_q in peaks:
        if value != lower:
            continue
        for bit in range(64):
            # a flipped sign, and a sign taken from 8, 16 or 32 places away
            for kind, moved_i, moved_q in (
                    ("flip", word_i ^ (1 << bit), word_q),
                    ("flip_q", word_i, word_q ^ (1 << bit)),
                    *((f"move{d}", (word_i & ~(1 << bit)) | (word_i >> (bit ^ d) & 1) << bit, word_q)
                      for d in (8, 16, 32)),
                    *((f"move{d}_q", word_i, (word_q & ~(1 << bit)) | (word_q >> (bit ^ d) & 1) << bit)
                      for d in (8, 16, 32))):
                if matched_filter(moved_i, moved_q) != value:
                    faults.add((kind, bit))
    return lower, frozenset(faults)


@lru_cache(maxsize=None)
def ltf_window_offsets():
    """The lower peak shared by most offsets, and four offsets for it."""
    patterns = {hz: ltf_window_pattern(hz) for hz in LTF_WINDOW_OFFSETS}
    values = [lower for lower, _ in patterns.values()]
    peak = max(set(values), key=lambda value: (values.count(value), value))
    chosen, covered = [], set()
    for _ in range(LTF_WINDOW_ROUNDS):
        best = max((hz for hz in LTF_WINDOW_OFFSETS
                    if patterns[hz][0] == peak and hz not in chosen),
                   key=lambda hz: (len(patterns[hz][1] - covered), -abs(hz)))
        chosen.append(best)
        covered |= patterns[best][1]
    return peak, tuple(chosen), len(covered)


def ltf_window_scene(settings=None):
    _, offsets, _ = ltf_window_offsets()
    ppdus = []
    round_start = FIRST_START
    for round_index in range(LTF_WINDOW_ROUNDS):
        for group in range(2):
            for sub in range(8 * group, 8 * group + 8):
                # neighbours take different offsets, so no two of them merge
                cfo_hz = offsets[(round_index + sub) % LTF_WINDOW_ROUNDS]
                ppdus.append(ltf_window_ppdu(round_start + 44 * group, sub, cfo_hz))
        round_start = ppdus[-1].end - 44 + PPDU_GAP
    return top_scene("ltf_window", ppdus,
                     "Noise-free L-LTFs, equal on all four chains, with four "
                     "offsets a subchannel whose lower long-symbol peak is the "
                     "same.", settings, noise_seed=1252, noise_rms=LTF_WINDOW_NOISE)


@lru_cache(maxsize=None)
def ltf_window_peak():
    scene = ltf_window_scene()
    return min(event[2] for lane in range(8)
               for step in lane_history(lane_copy(scene, lane))
               for event in step.events)


def case_ltf_window():
    # The lower peaks are perfect matches, so no fault can raise them and
    # the case has no _over partner
    threshold = ltf_window_peak()
    # track_depth 27 inserts at 37, a complemented place of the history
    # in the middle of the register, and the 64 tags slide its window 36
    # times. Before, only track_depth 1 slid the window at an odd place.
    settings = {"ltf_thresh": threshold, "link_ratio": 31, "track_depth": 27}
    case = ltf_window_scene(settings)
    peak, offsets, _ = ltf_window_offsets()
    case.description = (
        f"Noise-free 20 MHz L-LTFs on every subchannel in four rounds, equal on "
        f"all chains, with offsets of {', '.join(f'{hz / 1e3:+.0f}' for hz in offsets)} "
        f"kHz whose lower long-symbol peak is {peak} a chain, and ltf_thresh "
        f"{threshold}, the lowest event value; track_depth 27, which the 64 tags "
        f"fill and slide.")
    case.notes.append(f"threshold ltf_thresh {threshold}, link_ratio 31, track_depth 27")
    return case


# L-STF energy floor on every lane. The lane cases meet stf_energy_min on
# lane 7 alone. Here every lane takes a lone 20 MHz PPDU in a 1 LSB scene,
# equal on its chains, at the lowest SNR on a 0.01 dB grid at which the
# lane model detects it with stf_energy_min STF_ENERGY_FLOOR. 100 and 101
# set bits 0, 2, 5 and 6 between them, so a stuck bit of the register
# either raises the floor over the _at case or lowers it under the _over
# case.
STF_ENERGY_FLOOR = 100


def stf_energy_ppdu(lane, snr_db):
    sub = 2 * lane + (lane + 1) % 2
    rng = np.random.default_rng(1261 + lane)
    return Ppdu(FIRST_START + 60 * lane, (sub,), gains=np.ones((1, 1, CHAINS)),
                snr_db=snr_db, cfo_hz=small_cfo(rng), seed=12610 + lane,
                label=f"20 MHz on {sub} at {snr_db:.2f} dB SNR")


def stf_energy_top_scene(snrs, settings=None):
    ppdus = [stf_energy_ppdu(lane, snr) for lane, snr in enumerate(snrs)]
    return top_scene("stf_energy", ppdus, "", settings, noise_seed=1262,
                     noise_rms=1.0)


def stf_energy_detects(lane, snr_db, floor):
    snrs = [30.0] * 8
    snrs[lane] = snr_db
    return detects(lane_copy(stf_energy_top_scene(snrs), lane,
                             **stf_settings(stf_energy_min=floor)))


@lru_cache
def stf_energy_snrs():
    """Per lane, the lowest SNR in hundredths of a decibel that still detects."""
    snrs = []
    for lane in range(8):
        low, high = 1000, 2000                # hundredths of a decibel
        if not stf_energy_detects(lane, high / 100, STF_ENERGY_FLOOR):
            raise RuntimeError(f"stf_energy: lane {lane} not detected at {high / 100} dB")
        while high - low > 1:
            middle = (low + high) // 2
            if stf_energy_detects(lane, middle / 100, STF_ENERGY_FLOOR):
                high = middle
            else:
                low = middle
        snrs.append(high / 100)
    return tuple(snrs)


def case_top_stf_energy(offset):
    floor = STF_ENERGY_FLOOR + offset
    settings = stf_settings(stf_energy_min=floor)
    case = stf_energy_top_scene(stf_energy_snrs(), settings)
    return margin_pair(
        "stf_energy", "floor", offset, case.ppdus, settings,
        f"One lone 20 MHz PPDU a lane in a 1 LSB scene, each at the lowest SNR "
        f"at which it is detected with stf_energy_min {STF_ENERGY_FLOOR}, "
        f"programmed " + ("at that floor." if offset == 0 else "one above it."),
        noise_seed=1262, noise_rms=1.0)
