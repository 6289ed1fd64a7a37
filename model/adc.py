"""ADC composite of carriers, tag replies and noise, and the records they should give."""

import numpy as np

import tag

FULL_SCALE = 2047
RECORD_BITS = 128


class Channel:
    """A DFT bin with its constant carrier and the tag replies on it."""

    def __init__(self, bin_index, carrier):
        self.bin_index = bin_index
        self.carrier = carrier
        self.replies = []


def composite(channels, count, noise_rms=0.0, seed=0, peak=None, quantile=1.0,
              bandwidth=None):
    """Complex samples before quantization, and the gain applied.

    With peak given, the composite is scaled so that the quantile of its I and Q
    magnitudes lands on peak. A quantile just below 1 lets a few samples clip.
    With bandwidth given, each tag's modulation is limited to its own channel.
    """
    signal = np.zeros(count, dtype=complex)
    for channel in channels:
        baseband = np.full(count, channel.carrier, dtype=complex)
        for reply in channel.replies:
            baseband += reply.baseband(count, bandwidth)
        signal += baseband * tag.tone(channel.bin_index, count)

    if noise_rms > 0.0:
        generator = np.random.default_rng(seed)
        sigma = noise_rms / np.sqrt(2.0)
        signal += sigma * (generator.standard_normal(count)
                           + 1j * generator.standard_normal(count))

    gain = 1.0
    if peak is not None:
        parts = np.abs(np.concatenate([signal.real, signal.imag]))
        gain = peak / np.quantile(parts, quantile)
    return signal * gain, gain


def quantize(values):
    return np.clip(np.round(values), -FULL_SCALE - 1, FULL_SCALE).astype(int)


def adc_words(signal):
    """24-bit words, I in bits 23:12 and Q in bits 11:0, two's complement."""
    real = quantize(signal.real) & 0xFFF
    imag = quantize(signal.imag) & 0xFFF
    return (real << 12) | imag


def clipped(signal):
    parts = np.concatenate([signal.real, signal.imag])
    return int(np.count_nonzero((parts > FULL_SCALE + 0.5) | (parts < -FULL_SCALE - 1.5)))


def record_words(bits):
    kept = bits[:RECORD_BITS]
    words = [0, 0, 0, 0]
    for index, bit in enumerate(kept):
        if bit:
            words[index // 32] |= 1 << (31 - index % 32)
    return words


class Expected:
    """The record that one reply should give on one channel."""

    def __init__(self, channel, reply):
        bits = reply.data
        self.channel = channel
        self.reply = reply
        self.truncated = len(bits) > RECORD_BITS
        self.length = min(len(bits), RECORD_BITS)
        self.crc_good = tag.crc_good(bits[:RECORD_BITS])
        self.words = record_words(bits)
        self.start = int(np.floor(reply.start))
        self.data_end = int(np.ceil(reply.sample_at_bit(
            tag.preamble_bits(reply.encoding) + self.length)))
        self.end = int(np.ceil(reply.end))


def expected_records(mapping, channels):
    """Records for every reply on a bin that a channel maps, in end order.

    mapping is a list of (channel number, bin, first sample, last sample)
    and a reply counts for a channel when it lies wholly inside that window.
    """
    records = []
    for number, bin_index, first, last in mapping:
        for channel in channels:
            if channel.bin_index != bin_index:
                continue
            for reply in channel.replies:
                if reply.start >= first and reply.end <= last:
                    records.append(Expected(number, reply))
    records.sort(key=lambda record: (record.data_end, record.channel))
    return records
