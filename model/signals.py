# ======================================================================
# signals.py
# Legacy PPDU generator for the detector stimulus
# ======================================================================

from dataclasses import dataclass, field

import numpy as np

# ----------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------

SAMPLE_RATE    = 20e6
FFT_SIZE       = 64
STF_LENGTH     = 160
LTF_LENGTH     = 160
SYMBOL_LENGTH  = 80
GUARD_LENGTH   = 16
SUBCHANNELS    = 16
CHAINS         = 4
FULL_SCALE     = 2047

# L-STF and L-LTF sequences for subcarriers -26..26 (IEEE Std 802.11-2020,
# 17.3.3, equations 17-6 and 17-8); the L-STF values are in units of
# sqrt(13/6) * (1 + j)
STF_SEQUENCE = (0, 0, 1, 0, 0, 0, -1, 0, 0, 0, 1, 0, 0, 0, -1, 0, 0, 0, -1,
                0, 0, 0, 1, 0, 0, 0, 0, 0, 0, 0, -1, 0, 0, 0, -1, 0, 0, 0,
                1, 0, 0, 0, 1, 0, 0, 0, 1, 0, 0, 0, 1, 0, 0)
LTF_SEQUENCE = (1, 1, -1, -1, 1, 1, -1, 1, -1, 1, 1, 1, 1, 1, 1, -1, -1, 1,
                1, -1, 1, -1, 1, 1, 1, 1, 0, 1, -1, -1, 1, 1, -1, 1, -1, 1,
                -1, -1, -1, -1, -1, 1, 1, -1, -1, 1, -1, 1, -1, 1, 1, 1, 1)
SUBCARRIERS  = np.arange(-26, 27)
USED         = SUBCARRIERS != 0
PILOTS       = {-21: 1, -7: 1, 7: 1, 21: -1}

# Legacy cyclic shifts in samples at 20 Msps (50 ns per sample)
CYCLIC_SHIFTS = {1: (0,), 2: (0, -4), 3: (0, -1, -2), 4: (0, -1, -2, -3)}

# Per-20 MHz rotation of a duplicate. Up to 160 MHz it is the VHT tone
# rotation (IEEE Std 802.11-2020, 21.3.7.5); 320 MHz repeats the 160 MHz
# pattern with the upper half negated. The detector is blind to it.
ROTATIONS = {
    1:  (1,),
    2:  (1, 1j),
    4:  (1, -1, -1, -1),
    8:  (1, -1, -1, -1, 1, -1, -1, -1),
    16: (1, -1, -1, -1, 1, -1, -1, -1, -1, 1, 1, 1, -1, 1, 1, 1),
}


# ----------------------------------------------------------------------
# OFDM fields
# ----------------------------------------------------------------------

def ofdm_symbol(values, shift=0):
    """64 time samples of subcarriers -26..26 with a cyclic shift in samples.

    A negative shift advances the symbol, as the legacy cyclic shift does.
    """
    spectrum = np.zeros(FFT_SIZE, complex)
    phase = np.exp(2j * np.pi * SUBCARRIERS * (-shift) / FFT_SIZE)
    spectrum[SUBCARRIERS % FFT_SIZE] = np.asarray(values) * phase
    return np.fft.ifft(spectrum) * FFT_SIZE / np.sqrt(52)


def ltf_symbol(shift=0):
    return ofdm_symbol(LTF_SEQUENCE, shift)


def stf_field(shift=0):
    values = np.sqrt(13 / 6) * (1 + 1j) * np.asarray(STF_SEQUENCE)
    symbol = ofdm_symbol(values, shift)
    return np.tile(symbol, 3)[:STF_LENGTH]


def ltf_field(shift=0):
    symbol = ltf_symbol(shift)
    return np.concatenate((symbol[FFT_SIZE // 2:], symbol, symbol))


def data_field(values, shift=0):
    symbol = ofdm_symbol(values, shift)
    return np.concatenate((symbol[-GUARD_LENGTH:], symbol))


def signal_values(bits):
    """L-SIG style BPSK symbol: 48 data subcarriers and four pilots."""
    values = np.zeros(len(SUBCARRIERS), complex)
    data = iter(1 - 2 * np.asarray(bits))
    for index, subcarrier in enumerate(SUBCARRIERS):
        if subcarrier == 0:
            continue
        values[index] = PILOTS.get(int(subcarrier), None) or next(data)
    return values


def qpsk_values(rng):
    points = (rng.choice((-1, 1), 53) + 1j * rng.choice((-1, 1), 53)) / np.sqrt(2)
    return np.where(USED, points, 0)


# ----------------------------------------------------------------------
# PPDU
# ----------------------------------------------------------------------

@dataclass
class Ppdu:
    start: int
    occupied: tuple
    channel: tuple = None
    snr_db: float = 20.0
    cfo_hz: float = 0.0
    antennas: int = 1
    shifts: tuple = None
    gains: np.ndarray = None
    data_symbols: int = 1
    seed: int = 0
    stf_only: bool = False
    expect: str = "tag"
    label: str = ""
    extra: dict = field(default_factory=dict)

    def __post_init__(self):
        self.occupied = tuple(sorted(self.occupied))
        if self.channel is None:
            from .top import channel_of
            self.channel = channel_of(self.occupied)
        if self.shifts is None:
            self.shifts = CYCLIC_SHIFTS[self.antennas]

    @property
    def ltf_end(self):
        return self.start + STF_LENGTH + LTF_LENGTH - 1

    @property
    def length(self):
        if self.stf_only:
            return STF_LENGTH
        return STF_LENGTH + LTF_LENGTH + SYMBOL_LENGTH * (1 + self.data_symbols)

    @property
    def end(self):
        return self.start + self.length

    @property
    def punctured(self):
        position, width = self.channel
        return tuple(sub for sub in range(position, position + width)
                     if sub not in self.occupied)

    def waveforms(self):
        """Complex samples [subchannel, chain, n] of the occupied subchannels."""
        rng = np.random.default_rng(self.seed)
        gains = self.gains
        if gains is None:
            shape = (self.antennas, len(self.occupied), CHAINS)
            gains = (rng.standard_normal(shape)
                     + 1j * rng.standard_normal(shape)) / np.sqrt(2)
        gains = np.asarray(gains, complex)
        signal_bits = rng.integers(0, 2, 48)
        data = [[qpsk_values(rng) for _ in range(self.data_symbols)]
                for _ in self.occupied]
        position, width = self.channel
        result = np.zeros((len(self.occupied), CHAINS, self.length), complex)
        for antenna, shift in enumerate(self.shifts):
            for index, sub in enumerate(self.occupied):
                parts = [stf_field(shift)]
                if not self.stf_only:
                    parts.append(ltf_field(shift))
                    parts.append(data_field(signal_values(signal_bits), shift))
                    parts.extend(data_field(values, shift) for values in data[index])
                wave = np.concatenate(parts) * ROTATIONS[width][sub - position]
                wave /= np.sqrt(self.antennas)
                for chain in range(CHAINS):
                    result[index, chain] += gains[antenna, index, chain] * wave
        return result


# ----------------------------------------------------------------------
# Scene of PPDUs and noise
# ----------------------------------------------------------------------

def render(ppdus, instants, noise_rms=12.0, seed=1):
    """12-bit I and Q of every subchannel and chain: array [n, sub, chain, 2]."""
    rng = np.random.default_rng(seed)
    shape = (SUBCHANNELS, CHAINS, instants)
    total = noise_rms * (rng.standard_normal(shape) + 1j * rng.standard_normal(shape))
    for ppdu in ppdus:
        stop = min(ppdu.end, instants)
        if stop <= ppdu.start:
            continue
        count = stop - ppdu.start
        amplitude = np.sqrt(2) * noise_rms * 10 ** (ppdu.snr_db / 20)
        time = np.arange(ppdu.start, stop)
        rotation = np.exp(2j * np.pi * ppdu.cfo_hz * time / SAMPLE_RATE)
        waves = ppdu.waveforms()[:, :, :count] * amplitude * rotation
        for index, sub in enumerate(ppdu.occupied):
            total[sub, :, ppdu.start:stop] += waves[index]
    samples = np.stack((np.round(total.real), np.round(total.imag)), axis=-1)
    samples = np.clip(samples, -FULL_SCALE - 1, FULL_SCALE).astype(np.int64)
    return np.transpose(samples, (2, 0, 1, 3))


def pack(samples):
    """24-bit iq words [n, lane, stream] from render() output."""
    words = ((samples[..., 0] & 0xFFF) << 12) | (samples[..., 1] & 0xFFF)
    instants = words.shape[0]
    lanes = words.reshape(instants, 8, 2, CHAINS)
    return lanes.reshape(instants, 8, 8)
