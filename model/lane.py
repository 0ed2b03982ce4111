# ======================================================================
# lane.py
# Bit-accurate model of one detector lane
# ======================================================================

from collections import deque
from dataclasses import dataclass

# ----------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------

# Sign bits of the L-LTF long training symbol, bit j for sample j
LTF_SIGN_I = 0x862467D937CC48C2
LTF_SIGN_Q = 0x3084FC1E0F81BDE6

MASK64         = (1 << 64) - 1
SECTION_MASKS  = tuple(0xFFFF << (16 * section) for section in range(4))
ARM_TIME       = 320
ARM_EVENT      = (150, 199)
PAIR_SPACINGS  = tuple(range(60, 69))
EVENT_MIN_K    = 200
STREAMS        = 8
CHAINS         = 4


# ----------------------------------------------------------------------
# Arithmetic helpers
# ----------------------------------------------------------------------

def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def signed(value, bits):
    return wrap(value, bits)


def split_iq(iq):
    return signed(iq >> 12, 12), signed(iq & 0xFFF, 12)


def pack_iq(in_phase, quadrature):
    return ((in_phase & 0xFFF) << 12) | (quadrature & 0xFFF)


def mul_conj(a, b):
    return (a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1])


# ----------------------------------------------------------------------
# Configuration
# ----------------------------------------------------------------------

@dataclass
class LaneConfig:
    enable:         int = 1
    stf_ratio:      int = 6
    stf_min_len:    int = 48
    stf_energy_min: int = 4
    ltf_thresh:     int = 112


# ----------------------------------------------------------------------
# Quantizer
# ----------------------------------------------------------------------

def quantize(gain, in_phase, quadrature):
    shift = min(max((gain >> 4).bit_length() - 5, 0), 6)
    sample = (sat(in_phase >> shift, 6), sat(quadrature >> shift, 6))
    gain = gain - (gain >> 4) + abs(in_phase) + abs(quadrature)
    if gain >> 17:
        raise OverflowError("quantizer gain exceeds 17 bits")
    return sample, gain


# ----------------------------------------------------------------------
# L-LTF sign matched filter
# ----------------------------------------------------------------------

def matched_filter(sign_i, sign_q):
    """Magnitude over four 16-tap sections; bit j of the words is w[j]."""
    equal_a_c = ~(sign_i ^ LTF_SIGN_I) & MASK64
    equal_b_d = ~(sign_q ^ LTF_SIGN_Q) & MASK64
    equal_b_c = ~(sign_q ^ LTF_SIGN_I) & MASK64
    equal_a_d = ~(sign_i ^ LTF_SIGN_Q) & MASK64
    re_plus = equal_a_c & equal_b_d
    re_minus = ~(equal_a_c | equal_b_d) & MASK64
    im_plus = equal_b_c & ~equal_a_d & MASK64
    im_minus = equal_a_d & ~equal_b_c & MASK64
    total = 0
    for mask in SECTION_MASKS:
        real = (re_plus & mask).bit_count() - (re_minus & mask).bit_count()
        imag = (im_plus & mask).bit_count() - (im_minus & mask).bit_count()
        total += abs(real) + abs(imag)
    return total


# ----------------------------------------------------------------------
# Per-stream state
# ----------------------------------------------------------------------

class StreamState:
    __slots__ = ("gain", "count", "history", "corr", "energy", "run",
                 "sign_i", "sign_q")

    def __init__(self):
        self.gain = 0
        self.count = 0
        self.history = deque(maxlen=64)
        self.corr = (0, 0)
        self.energy = 0
        self.run = 0
        self.sign_i = 0
        self.sign_q = 0

    def tap(self, lag):
        if self.count >= lag:
            return self.history[-lag]
        return (0, 0)


class SubchannelState:
    __slots__ = ("arm", "peaks", "pair_valid", "pair_index", "pair_value",
                 "msum", "lsum", "esum", "hit")

    def __init__(self):
        self.arm = 0
        self.peaks = [0] * 9
        self.pair_valid = False
        self.pair_index = 0
        self.pair_value = 0
        self.msum = 0
        self.lsum = (0, 0)
        self.esum = 0
        self.hit = False


@dataclass
class Trace:
    """Internal values of one completed subchannel instant, for tests."""
    msum: int
    lsum: tuple
    esum: int
    hit: bool
    armed: bool
    peak: bool


# ----------------------------------------------------------------------
# Lane
# ----------------------------------------------------------------------

class Lane:
    def __init__(self, config=None):
        self.config = config or LaneConfig()
        self.reset()

    def reset(self):
        self.framed = False
        self.index = 0
        self.streams = [StreamState() for _ in range(STREAMS)]
        self.subchannels = [SubchannelState() for _ in range(2)]
        self.now = 0
        self.trace = [None, None]

    # Stream processing up to the combiner input
    def _stream(self, stream, iq):
        state = self.streams[stream]
        config = self.config
        count = state.count

        in_phase, quadrature = split_iq(iq)
        x, state.gain = quantize(state.gain, in_phase, quadrature)

        tap16 = state.tap(16)
        tap32 = state.tap(32)
        tap48 = state.tap(48)
        tap64 = state.tap(64)

        # L-STF correlator
        add = mul_conj(x, tap16)
        drop = mul_conj(tap32, tap48)
        state.corr = (wrap(state.corr[0] + add[0] - drop[0], 18),
                      wrap(state.corr[1] + add[1] - drop[1], 18))
        power = x[0] * x[0] + x[1] * x[1]
        state.energy = wrap(state.energy + power
                            - tap32[0] * tap32[0] - tap32[1] * tap32[1], 18)
        if state.energy < 0 or state.energy >> 17:
            raise OverflowError("L-STF energy outside 17 bits")
        plateau = (8 * (abs(state.corr[0]) + abs(state.corr[1]))
                   >= config.stf_ratio * state.energy
                   and state.energy >= 16 * config.stf_energy_min)
        state.run = min(state.run + 1, 255) if plateau else 0
        hit = plateau and state.run >= config.stf_min_len

        # L-LTF matched filter
        state.sign_i = (state.sign_i >> 1) | ((x[0] < 0) << 63)
        state.sign_q = (state.sign_q >> 1) | ((x[1] < 0) << 63)
        mf = matched_filter(state.sign_i, state.sign_q) if count >= 63 else 0

        # Lag-64 product
        lag = mul_conj(x, tap64)

        state.history.append(x)
        state.count = min(count + 1, 255)
        return count, mf, lag, power, hit

    # Combiner, SRAM word, arming, peak test and pairing
    def _complete(self, sub, count):
        state = self.subchannels[sub]
        config = self.config
        lsum = state.lsum
        word = ((sat(lsum[0] >> 3, 10) & 0x3FF) << 22
                | (sat(lsum[1] >> 3, 10) & 0x3FF) << 12
                | min(state.msum >> 1, 255) << 4
                | state.esum.bit_length())

        if state.hit:
            state.arm = ARM_TIME
        elif state.arm:
            state.arm -= 1
        armed = state.arm != 0

        if count >= 64:
            state.peaks = [state.msum] + state.peaks[:8]

        event = None
        peak = False
        if count >= 72:
            candidate = (self.index - 4) & 0xFF
            value = state.peaks[4]
            peak = (value >= config.ltf_thresh
                    and all(value > older for older in state.peaks[5:9])
                    and all(value >= newer for newer in state.peaks[0:4]))
            spacing = (candidate - state.pair_index) & 0xFF
            if state.pair_valid and spacing > PAIR_SPACINGS[-1]:
                state.pair_valid = False
            if peak:
                larger = max(value, state.pair_value)
                smaller = min(value, state.pair_value)
                if (state.pair_valid and spacing in PAIR_SPACINGS
                        and 4 * smaller >= 3 * larger and armed
                        and ARM_EVENT[0] <= state.arm <= ARM_EVENT[1]
                        and count >= EVENT_MIN_K and config.enable):
                    event = (sub, candidate)
                    state.pair_valid = False
                    state.arm = 0
                elif not state.pair_valid or value >= state.pair_value:
                    state.pair_index = candidate
                    state.pair_value = value
                    state.pair_valid = True

        self.trace[sub] = Trace(state.msum, lsum, state.esum, state.hit,
                                armed, peak)
        return (sub, self.index, word), event

    def sample(self, stream, iq):
        """Take one valid sample; return (word, event), either may be None."""
        if not self.framed:
            if stream != 0:
                return None, None
            self.framed = True
            self.index = 0
        elif stream == 0:
            self.index = (self.index + 1) & 0xFF

        count, mf, lag, power, hit = self._stream(stream, iq)
        sub, chain = stream >> 2, stream & 3
        state = self.subchannels[sub]
        if chain == 0:
            state.msum, state.lsum, state.esum, state.hit = mf, lag, power, hit
        else:
            state.msum += mf
            state.lsum = (state.lsum[0] + lag[0], state.lsum[1] + lag[1])
            state.esum += power
            state.hit = state.hit or hit
        if chain != CHAINS - 1:
            return None, None

        word, event = self._complete(sub, count)
        if sub == 1:
            self.now = self.index
        return word, event

    def instant(self, samples, first_stream=0):
        """Take streams first_stream..7 of one instant."""
        words, events = [], []
        for stream in range(first_stream, STREAMS):
            word, event = self.sample(stream, samples[stream])
            if word is not None:
                words.append(word)
            if event is not None:
                events.append(event)
        return words, events


# ----------------------------------------------------------------------
# Lane run over a stimulus
# ----------------------------------------------------------------------

def run_lane(stimulus, config=None, resets=()):
    """Run a lane over a list of 8-sample instants.

    resets holds (instant, first_stream) pairs: the lane is reset before
    that instant and takes its streams from first_stream on.
    """
    lane = Lane(config)
    pending = dict(resets)
    words, events = [], []
    for instant, samples in enumerate(stimulus):
        first_stream = 0
        if instant in pending:
            lane.reset()
            first_stream = pending[instant]
        new_words, new_events = lane.instant(samples, first_stream)
        words.extend(new_words)
        events.extend(new_events)
    return words, events
