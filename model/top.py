# ======================================================================
# top.py
# Bit-accurate model of the detector top
# ======================================================================

from dataclasses import dataclass, field, replace

from .lane import Lane, LaneConfig, signed

# ----------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------

SUBCHANNELS     = 16
LANES           = 8
PAIR_UNITS      = 8
ROUNDS          = 15
MERGE_SPAN      = 4
CLOSE_DELAY     = 9
SEARCH_INSTANTS = 44
BANDWIDTH_CODES = {1: 0, 2: 1, 4: 2, 8: 3, 16: 4}
ID_VALUE        = 0x42574454

# Register offsets
REG_ID          = 0x000
REG_CTRL        = 0x004
REG_STF_CFG     = 0x008
REG_LTF_CFG     = 0x00C
REG_LINK_CFG    = 0x010
REG_TRACK_CFG   = 0x014
REG_STATUS      = 0x020
REG_DROPS       = 0x024
REG_TAGS        = 0x028
REG_SEARCHES    = 0x02C

# Schedule actions
ACTION_RADIO_RESET = 0x01
ACTION_WRITE       = 0x02
ACTION_BUS_RESET   = 0x03
ACTION_DIVIDER     = 0x04
ACTION_READ        = 0x05


# ----------------------------------------------------------------------
# Configuration set
# ----------------------------------------------------------------------

@dataclass
class Config:
    enable:         int = 1
    stf_ratio:      int = 6
    stf_min_len:    int = 48
    stf_energy_min: int = 4
    ltf_thresh:     int = 112
    link_ratio:     int = 11
    cfo_tol:        int = 2
    mf_floor:       int = 48
    track_depth:    int = 16
    track_margin:   int = 4

    def lane(self):
        return LaneConfig(self.enable, self.stf_ratio, self.stf_min_len,
                          self.stf_energy_min, self.ltf_thresh)

    def registers(self):
        return {
            REG_CTRL:      self.enable & 1,
            REG_STF_CFG:   (self.stf_ratio & 0xF)
                           | (self.stf_min_len & 0xFF) << 8
                           | (self.stf_energy_min & 0xFF) << 16,
            REG_LTF_CFG:   self.ltf_thresh & 0x3FF,
            REG_LINK_CFG:  (self.link_ratio & 0x1F)
                           | (self.cfo_tol & 0xF) << 8
                           | (self.mf_floor & 0xFF) << 16,
            REG_TRACK_CFG: (self.track_depth & 0x7F)
                           | (self.track_margin & 0x3F) << 8,
        }

    def write(self, address, data):
        """Return the set after a register write."""
        if address == REG_CTRL:
            return replace(self, enable=data & 1)
        if address == REG_STF_CFG:
            return replace(self, stf_ratio=data & 0xF,
                           stf_min_len=(data >> 8) & 0xFF,
                           stf_energy_min=(data >> 16) & 0xFF)
        if address == REG_LTF_CFG:
            return replace(self, ltf_thresh=data & 0x3FF)
        if address == REG_LINK_CFG:
            return replace(self, link_ratio=data & 0x1F,
                           cfo_tol=(data >> 8) & 0xF,
                           mf_floor=(data >> 16) & 0xFF)
        if address == REG_TRACK_CFG:
            return replace(self, track_depth=data & 0x7F,
                           track_margin=(data >> 8) & 0x3F)
        return self


RESET_CONFIG = Config()


# ----------------------------------------------------------------------
# Pair schedule and puncturing table
# ----------------------------------------------------------------------

def circle_schedule():
    """Pairs (a, b) with a < b for every round and pair unit."""
    rounds = []
    for round_index in range(ROUNDS):
        pairs = [(round_index, 15)]
        for unit in range(1, PAIR_UNITS):
            first = (round_index + unit) % 15
            second = (round_index - unit) % 15
            pairs.append((min(first, second), max(first, second)))
        rounds.append(pairs)
    return rounds


def legal_patterns(width):
    """Legal punctured sets, as subchannel offsets within the block.

    Non-OFDMA puncturing of IEEE Std 802.11be-2024, 36.3.12.11, as the
    detector specification tabulates it.
    """
    patterns = {frozenset()}
    if width <= 2:
        return patterns
    if width == 4:
        patterns |= {frozenset({unit}) for unit in range(4)}
        return patterns
    if width == 8:
        patterns |= {frozenset({unit}) for unit in range(8)}
        patterns |= {frozenset({pair, pair + 1}) for pair in range(0, 8, 2)}
        return patterns

    def units(*indices):
        return frozenset(sub for unit in indices for sub in (2 * unit, 2 * unit + 1))

    patterns |= {units(unit) for unit in range(8)}
    patterns |= {units(pair, pair + 1) for pair in range(0, 8, 2)}
    for end_pair, others in (((0, 1), range(2, 8)), ((6, 7), range(0, 6))):
        patterns |= {units(*end_pair, other) for other in others}
    return patterns


LEGAL = {width: legal_patterns(width) for width in BANDWIDTH_CODES}


def channel_of(group):
    """Smallest aligned block holding the group: (position, width)."""
    low, high = min(group), max(group)
    for width in (1, 2, 4, 8, 16):
        if low // width == high // width:
            return low - low % width, width
    raise ValueError(group)


def is_legal(position, width, punctured):
    offsets = frozenset(sub - position for sub in punctured)
    return offsets in LEGAL[width]


# ----------------------------------------------------------------------
# Search
# ----------------------------------------------------------------------

@dataclass
class Trigger:
    t0: int
    tlast: int
    mask: int
    times: dict
    close_instant: int = 0
    held: bool = False
    overload: bool = False
    by_event: bool = False


def word_fields(word):
    return (signed(word >> 22, 10), signed((word >> 12) & 0x3FF, 10),
            (word >> 4) & 0xFF)


def pair_score(va, vb, shift):
    length = len(va)
    best = None
    for offset in range(shift - 2, shift + 3):
        total = 0
        for n in range(max(0, -offset), min(length, length - offset)):
            total += va[n] * vb[n + offset]
        if best is None or total > best:
            best = total
    return best


def reduce_sum(xi, xq):
    shift = max(max(abs(xi), abs(xq)).bit_length() - 7, 0)
    return xi >> shift, xq >> shift


def cfo_agrees(a, b, tolerance):
    product_i = a[0] * b[0] + a[1] * b[1]
    product_q = a[1] * b[0] - a[0] * b[1]
    return product_i > 0 and 4 * abs(product_q) <= tolerance * product_i


def search(trigger, words, config):
    """Components reported for a trigger; words[s] maps address to word."""
    t0, tlast, mask = trigger.t0, trigger.tlast, trigger.mask
    start = (t0 - 129) & 0xFF
    length = ((tlast - t0) & 0xFF) + 132
    addresses = [(start + n) & 0xFF for n in range(length)]

    operands, powers, cfo = [], [], []
    for sub in range(SUBCHANNELS):
        window = [words[sub][address] for address in addresses]
        if any(word is None for word in window):
            raise RuntimeError(f"search reads an unwritten word of {sub}")
        values = [max(word_fields(word)[2] - config.mf_floor, 0)
                  for word in window]
        operands.append(values)
        powers.append(sum(value * value for value in values))
        end = trigger.times[sub] if mask >> sub & 1 else t0
        xi = xq = 0
        for n in range(63, -1, -1):
            lag_i, lag_q, _ = word_fields(words[sub][(end - n) & 0xFF])
            xi += lag_i
            xq += lag_q
        cfo.append(reduce_sum(xi, xq))

    links = {sub: set() for sub in range(SUBCHANNELS)}
    for pairs in circle_schedule():
        for a, b in pairs:
            shift = 0
            if mask >> a & 1 and mask >> b & 1:
                shift = (trigger.times[b] - trigger.times[a]) & 0xFF
                shift = shift - 256 if shift > 127 else shift
            best = pair_score(operands[a], operands[b], shift)
            linked = (best > 0
                      and 32 * best >= config.link_ratio * (powers[a] + powers[b])
                      and cfo_agrees(cfo[a], cfo[b], config.cfo_tol))
            if linked:
                links[a].add(b)
                links[b].add(a)

    seen, components, seeds = set(), [], []
    for sub in range(SUBCHANNELS):
        if sub in seen:
            continue
        group, frontier, grow = {sub}, {sub}, 1
        while frontier:
            frontier = set().union(*(links[node] for node in frontier)) - group
            group |= frontier
            grow += bool(frontier)
        seen |= group
        reported = any(mask >> member & 1 for member in group)
        seeds.append((grow, reported))
        if reported:
            components.append(sorted(group))
    while not seeds[-1][1]:
        seeds.pop()
    return components, seeds


# ----------------------------------------------------------------------
# Search cycle count
# ----------------------------------------------------------------------

SLOT_PERIOD   = 16
SLOT_SKIP     = 14
READ_FIRST    = 10
FLUSH_STEPS   = 10
ROUND_END_LAG = 7
TRACKER_STEPS = 3


def search_cycles(phase, span, seeds):
    """Root cycles from the start of a search to its last result.

    phase is the write-slot count (0 to 15) in the cycle of the start, span
    is tlast - t0 and seeds lists (grow cycles, reported) for every
    component that the matcher seeds, in its order. The count is the value
    of LAST_SEARCH. It follows the search control, matcher, tracker and tag
    handover of the RTL cycle by cycle.
    """
    def slot(cycle):
        return (phase + cycle) % SLOT_PERIOD

    # Reads of 15 rounds and the flush, one step per cycle off the slots
    cycle, steps = READ_FIRST, ROUNDS * (132 + span) + 8
    while True:
        if slot(cycle) != SLOT_SKIP:
            if steps == 0:
                break
            steps -= 1
        cycle += 1
    cycle += ROUND_END_LAG + 1

    # Matcher, tracker and the clk_qtr tag handover, whose edges close the
    # root cycles with a write-slot count of 3 mod 4. The divided clock
    # rises after the root edge in simulation, so the formatter takes a
    # request made in the cycle that its edge ends.
    tracker, entry_valid, request, ack, tag_valid = 0, False, 0, 0, False
    for number, (grow, reported) in enumerate(seeds):
        last = number == len(seeds) - 1
        plan = 1 + grow + (2 if reported else 0)
        offer = False
        while True:
            cycle += 1
            if plan:
                plan -= 1
                if plan == 0 and reported:
                    offer = True
                ready = False
            else:
                ready = offer and tracker == 0
            entry_ready = request == ack
            output_free = not entry_valid or entry_ready
            decide = tracker == TRACKER_STEPS and output_free
            take = entry_valid and entry_ready
            if take:
                request ^= 1
            if slot(cycle) % 4 == 3:
                if not tag_valid and request != ack:
                    ack, tag_valid = request, True
                else:
                    tag_valid = False
            entry_valid = decide or (entry_valid and not entry_ready)
            if tracker == 0:
                tracker = 1 if ready else 0
            elif tracker < TRACKER_STEPS or decide:
                tracker = (tracker + 1) % (TRACKER_STEPS + 1)
            if ready:
                if last:
                    return cycle
                break
            if plan == 0 and not reported:
                break


# ----------------------------------------------------------------------
# Root-cycle time of a trigger close
# ----------------------------------------------------------------------

CLOSE_LATENCY = 8
RELEASE_CYCLES = 35


def qtr_cycle(instant, stream, burst):
    """clk_qtr cycle of a sample, counted from the testbench's pass start."""
    start = (instant * 425) >> 5
    if burst:
        return start + stream
    length = (((instant + 1) * 425) >> 5) - start
    return start + (stream * length) // 8


def close_time(instant, release, burst):
    """Root cycle of a close at now = t0 + 9, counted so that its value mod 16
    is the write-slot count. release is (instant, stream) of the first
    sample after the radio reset."""
    return 4 * (qtr_cycle(instant, 7, burst) - qtr_cycle(*release, burst)) + RELEASE_CYCLES


# ----------------------------------------------------------------------
# Primary tracker
# ----------------------------------------------------------------------

class Tracker:
    def __init__(self):
        self.clear()

    def clear(self):
        self.entries = []
        self.primary = None

    def enter(self, occupied, depth, margin):
        depth = min(max(depth, 1), 64)
        self.entries.append(occupied)
        del self.entries[:-depth]
        counts = [sum(entry >> sub & 1 for entry in self.entries)
                  for sub in range(SUBCHANNELS)]
        entries = len(self.entries)
        highest = max(range(SUBCHANNELS), key=lambda sub: (counts[sub], -sub))
        if self.primary is None:
            self.primary = highest
        elif counts[self.primary] < entries and entries in counts:
            self.primary = counts.index(entries)
        elif counts[highest] > counts[self.primary] + margin:
            self.primary = highest
        return self.primary


# ----------------------------------------------------------------------
# Tag
# ----------------------------------------------------------------------

@dataclass
class Tag:
    value: int
    time: int
    occupied: int
    punctured: int
    primary: int
    position: int
    width: int
    legal: int
    primary_in: int
    instant: int
    tlast_instant: int
    overload: bool

    @property
    def bandwidth(self):
        return BANDWIDTH_CODES[self.width]


def make_tag(sequence, time, group, primary):
    position, width = channel_of(group)
    occupied = sum(1 << sub for sub in group)
    block = ((1 << width) - 1) << position
    punctured = block & ~occupied
    legal = int(is_legal(position, width,
                         [sub for sub in range(SUBCHANNELS) if punctured >> sub & 1]))
    primary_in = occupied >> primary & 1
    value = ((sequence & 0xFF) << 56 | (time & 0xFF) << 48 | occupied << 32
             | punctured << 16 | (primary & 0xF) << 12 | position << 8
             | BANDWIDTH_CODES[width] << 5 | legal << 4 | primary_in << 3
             | 1 << 2)
    return value, occupied, punctured, position, width, legal, primary_in


# ----------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------

@dataclass
class SearchRecord:
    close_instant: int
    epoch: int
    by_event: bool
    held: bool
    span: int
    seeds: list
    cycles: list
    start: int = 0
    end: int = 0


@dataclass
class ScheduleEntry:
    instant: int
    action: int
    arg1: int = 0
    arg2: int = 0


class Top:
    def __init__(self, reset_config=RESET_CONFIG, burst=False):
        self.reset_config = reset_config
        self.burst = burst
        self.release = (0, 0)
        self.config = reset_config
        self.lanes = [Lane(reset_config.lane()) for _ in range(LANES)]
        self.words = [[None] * 256 for _ in range(SUBCHANNELS)]
        self.tags = []
        self.events = []
        self.log = []
        self.search_log = []
        self.epoch = -1
        self.radio_reset()

    # Resets and configuration
    def radio_reset(self):
        self.epoch += 1
        for lane in self.lanes:
            lane.reset()
        self.frame_start = None
        self.trigger = None
        self.running = None
        self.held = None
        self.tracker = Tracker()
        self.sequence = 0
        self.drops = 0
        self.tag_count = 0
        self.searches = 0
        self.overload = False

    def set_config(self, config):
        if config.track_depth != self.config.track_depth:
            self.tracker.clear()
        self.config = config
        for lane in self.lanes:
            lane.config = config.lane()

    def status(self):
        primary = self.tracker.primary
        return (1 | (self.running is not None) << 2
                | ((primary or 0) << 4) | (primary is not None) << 8)

    # Trigger handling
    def _close(self, instant, by_event=False):
        trigger = self.trigger
        trigger.by_event = by_event
        self.trigger = None
        trigger.close_instant = instant
        self.log.append(("close", instant, trigger.t0, trigger.mask,
                         close_time(instant, self.release, self.burst)))
        if self.running is None:
            self._start(trigger, instant)
        elif self.held is None:
            trigger.held = True
            trigger.overload = self.overload
            self.held = trigger
        else:
            self.drops += 1
            self.overload = True
            self.held.overload = True
            self.log.append(("drop", instant, trigger.t0, trigger.mask))

    def _start(self, trigger, instant, start=None):
        components, seeds = search(trigger, self.words, self.config)
        span = (trigger.tlast - trigger.t0) & 0xFF
        cycles = [search_cycles(phase, span, seeds) for phase in range(SLOT_PERIOD)]
        self.search_log.append(SearchRecord(
            trigger.close_instant, self.epoch, trigger.by_event,
            trigger.held, span, seeds, cycles))
        if start is None:
            start = close_time(instant, self.release, self.burst)
        self.search_log[-1].start = start
        self.search_log[-1].end = start + cycles[start % SLOT_PERIOD]
        window = self._window(trigger)
        self.running = (trigger, start + cycles[start % SLOT_PERIOD], components, window)
        self.log.append(("start", instant, trigger.t0, trigger.mask))

    def _window(self, trigger):
        start = (trigger.t0 - 129) & 0xFF
        length = ((trigger.tlast - trigger.t0) & 0xFF) + 132
        return [[self.words[sub][(start + n) & 0xFF] for n in range(length)]
                for sub in range(SUBCHANNELS)]

    def _finish(self, instant):
        trigger, end, components, window = self.running
        if self._window(trigger) != window:
            raise RuntimeError("search window overwritten before the search ended")
        self.running = None
        self.searches += 1
        for group in components:
            occupied = sum(1 << sub for sub in group)
            primary = self.tracker.enter(occupied, self.config.track_depth,
                                         self.config.track_margin)
            value, occupied, punctured, position, width, legal, primary_in = \
                make_tag(self.sequence, trigger.tlast, group, primary)
            tlast_instant = self.frame_start + self._unwrap(trigger.tlast, instant)
            self.tags.append(Tag(value, trigger.tlast, occupied, punctured,
                                 primary, position, width, legal, primary_in,
                                 instant, tlast_instant, trigger.overload))
            self.sequence = (self.sequence + 1) & 0xFF
            self.tag_count += 1
        self.log.append(("finish", instant, trigger.t0, len(components)))
        if self.held is not None:
            held, self.held = self.held, None
            self._start(held, instant, end)
        elif self.running is None:
            self.overload = False

    def _unwrap(self, index, instant):
        """Frame offset of an index that lies within 256 before instant."""
        offset = instant - self.frame_start
        return offset - ((offset - index) & 0xFF)

    def _event(self, sub, time, instant):
        self.events.append((instant, sub, time))
        trigger = self.trigger
        if trigger is not None and ((time - trigger.t0) & 0xFF) > MERGE_SPAN:
            self._close(instant, by_event=True)
            trigger = None
        if trigger is None:
            self.trigger = Trigger(time, time, 1 << sub, {sub: time})
            return
        trigger.mask |= 1 << sub
        trigger.times[sub] = time
        if ((time - trigger.t0) & 0xFF) > ((trigger.tlast - trigger.t0) & 0xFF):
            trigger.tlast = time

    # One instant
    def step(self, instant, samples, first_stream=0):
        """samples[lane][stream] holds the 24-bit iq words of one instant."""
        words_by_lane, events_by_lane = [], []
        for lane, lane_samples in zip(self.lanes, samples):
            words, events = lane.instant(lane_samples, first_stream)
            words_by_lane.append(words)
            events_by_lane.append(events)
        if not self.lanes[0].framed:
            return
        if self.frame_start is None:
            self.frame_start = instant
        for lane_index, words in enumerate(words_by_lane):
            for sub, address, data in words:
                self.words[2 * lane_index + sub][address] = data

        # A search that ends in the cycle of a close frees the hold slot first
        if (self.running is not None
                and self.running[1] <= close_time(instant, self.release, self.burst)):
            self._finish(instant)

        # Events in arrival order: every lane's first subchannel, then second
        for local in (0, 1):
            for lane_index, events in enumerate(events_by_lane):
                for sub, time in events:
                    if sub == local:
                        self._event(2 * lane_index + sub, time, instant)

        now = self.lanes[0].now
        if self.trigger is not None and now == (self.trigger.t0 + CLOSE_DELAY) & 0xFF:
            self._close(instant)

    def busy(self):
        return (self.trigger is not None or self.running is not None
                or self.held is not None)


# ----------------------------------------------------------------------
# Run over a case
# ----------------------------------------------------------------------

@dataclass
class RunResult:
    tags: list
    events: list
    log: list
    reads: list = field(default_factory=list)


def run_top(stimulus, schedule=(), reset_config=RESET_CONFIG, guard=3, burst=False):
    """Run the top over instants of samples[lane][stream].

    Before a radio reset nothing may be pending within guard instants,
    because the reset's assertion time is known only to an instant or two.
    """
    top = Top(reset_config, burst)
    actions = {}
    for entry in schedule:
        actions.setdefault(entry.instant, []).append(entry)
    reads = []
    for instant, samples in enumerate(stimulus):
        first_stream = 0
        for entry in actions.get(instant, []):
            if entry.action == ACTION_RADIO_RESET:
                late = [event for event in top.events
                        if event[0] >= instant - guard - (entry.arg2 + 12) // 13]
                if top.busy() or late:
                    raise RuntimeError(f"radio reset at {instant} while busy")
                top.radio_reset()
                if instant == 0:
                    top.epoch = 0
                top.release = (instant, entry.arg1)
                first_stream = entry.arg1
            elif entry.action == ACTION_WRITE:
                top.set_config(top.config.write(entry.arg1, entry.arg2))
            elif entry.action == ACTION_BUS_RESET:
                top.set_config(top.reset_config)
            elif entry.action == ACTION_READ:
                reads.append((instant, entry.arg1, entry.arg2,
                              read_register(top, entry.arg1)))
        top.step(instant, samples, first_stream)
    return RunResult(top.tags, top.events, top.log, reads), top


def read_register(top, address):
    if address == REG_ID:
        return ID_VALUE
    registers = top.config.registers()
    if address in registers:
        return registers[address]
    if address == REG_STATUS:
        return top.status()
    if address == REG_DROPS:
        return top.drops & 0xFFFF
    if address == REG_TAGS:
        return top.tag_count & 0xFFFF
    if address == REG_SEARCHES:
        return top.searches & 0xFFFF
    return 0
