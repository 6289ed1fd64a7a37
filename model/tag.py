"""Tag reply synthesis at the ADC sample rate."""

import numpy as np

SAMPLE_RATE = 16.0e6
BIN_SPACING = 500.0e3
BINS = 32

FM0 = 0
MILLER2 = 1
MILLER4 = 2
MILLER8 = 3

MILLER_FACTOR = {FM0: 1, MILLER2: 2, MILLER4: 4, MILLER8: 8}

FM0_PILOT = [0] * 12
FM0_PREAMBLE = [1, 0, 1, 0, None, 1]
MILLER_PILOT = [0] * 16
MILLER_PREAMBLE = [0, 1, 0, 1, 1, 1]

CRC_RESIDUE = 0x1D0F


def crc16(bits):
    register = 0xFFFF
    for bit in bits:
        feedback = ((register >> 15) & 1) ^ bit
        register = (register << 1) & 0xFFFF
        if feedback:
            register ^= 0x1021
    return register


def append_crc(payload):
    check = crc16(payload) ^ 0xFFFF
    return list(payload) + [(check >> (15 - k)) & 1 for k in range(16)]


def crc_good(bits):
    return len(bits) > 16 and crc16(bits) == CRC_RESIDUE


def bin_frequency(bin_index):
    signed = bin_index if bin_index < BINS // 2 else bin_index - BINS
    return signed * BIN_SPACING


def fm0_halves(data):
    """Half-bit levels of pilot, preamble, data and the dummy 1."""
    bits = FM0_PILOT + FM0_PREAMBLE + list(data) + [1]
    level = -1
    halves = []
    for bit in bits:
        if bit is None:
            halves += [level, level]
            continue
        first = -level
        second = first if bit == 1 else -first
        halves += [first, second]
        level = second
    return halves


def miller_halves(data):
    bits = MILLER_PILOT + MILLER_PREAMBLE + list(data) + [1]
    level = 1
    previous = None
    halves = []
    for bit in bits:
        # boundary inversion only between two zeros
        if previous == 0 and bit == 0:
            level = -level
        first = level
        second = -first if bit == 1 else first
        halves += [first, second]
        level = second
        previous = bit
    return halves


def chips(data, encoding):
    """Levels at twice the link frequency, subcarrier included for Miller."""
    if encoding == FM0:
        return np.array(fm0_halves(data), dtype=float)
    factor = MILLER_FACTOR[encoding]
    halves = miller_halves(data)
    subcarrier = np.tile([1.0, -1.0], factor)
    out = []
    for index in range(0, len(halves), 2):
        baseband = np.repeat([halves[index], halves[index + 1]], factor)
        out.append(baseband * subcarrier)
    return np.concatenate(out)


def preamble_bits(encoding):
    if encoding == FM0:
        return len(FM0_PILOT) + len(FM0_PREAMBLE)
    return len(MILLER_PILOT) + len(MILLER_PREAMBLE)


def chips_per_bit(encoding):
    return 2 * MILLER_FACTOR[encoding]


def area_sample(levels, chip_samples, start, count):
    """Mean chip level over each sample period; zero before and after the reply."""
    edges = np.arange(count + 1, dtype=float) - start
    position = np.clip(edges / chip_samples, 0.0, len(levels))
    whole = np.floor(position).astype(int)
    cumulative = np.concatenate([[0.0], np.cumsum(levels)])
    padded = np.concatenate([levels, [0.0]])
    integral = cumulative[whole] + padded[whole] * (position - whole)
    return np.diff(integral) * chip_samples


class Reply:
    """One tag reply on one DFT bin."""

    def __init__(self, bin_index, encoding, link_frequency, data, start,
                 amplitude, phase):
        self.bin_index = bin_index
        self.encoding = encoding
        self.link_frequency = link_frequency
        self.data = list(data)
        self.start = start
        self.amplitude = amplitude
        self.phase = phase
        self.levels = chips(self.data, encoding)
        self.chip_samples = SAMPLE_RATE / (2.0 * link_frequency)

    def sample_at_bit(self, bit):
        return self.start + bit * chips_per_bit(self.encoding) * self.chip_samples

    @property
    def data_end(self):
        return self.sample_at_bit(preamble_bits(self.encoding) + len(self.data))

    @property
    def end(self):
        return self.start + len(self.levels) * self.chip_samples

    def baseband(self, count, bandwidth=None):
        level = area_sample(self.levels, self.chip_samples, self.start, count)
        if bandwidth is not None:
            level = np.convolve(level, lowpass(bandwidth), mode="same")
        return self.amplitude * np.exp(1j * self.phase) * level


def lowpass(bandwidth, taps=193):
    """Linear-phase low-pass with unity gain at DC, passing +-bandwidth/2."""
    offsets = np.arange(taps) - (taps - 1) / 2
    response = np.sinc(offsets * bandwidth / SAMPLE_RATE) * np.kaiser(taps, 8.0)
    return response / np.sum(response)


def tone(bin_index, count):
    step = 2.0 * np.pi * bin_frequency(bin_index) / SAMPLE_RATE
    return np.exp(1j * step * np.arange(count))


def random_payload(generator, length, with_crc=True):
    if length > 16 and with_crc:
        return append_crc(generator.integers(0, 2, length - 16).tolist())
    return generator.integers(0, 2, length).tolist()
