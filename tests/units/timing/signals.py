"""Projected channel signals with tag replies, as the channel unit would deliver them."""

import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), '..', '..', '..', 'model'))
import prototype  # noqa: E402
import tag  # noqa: E402

FAST_RATE = 16e6
DECIMATION = 16


def channel_filter():
    """The filter bank's prototype low-pass at 16 MS/s, which sets a channel's response."""
    taps = np.array(prototype.coefficients(), dtype=float)
    return taps / taps.sum()


def reply_chips(encoding, link_khz, bits, polarity, start_us, count):
    """Chip levels of one reply at 16 MS/s, zero outside it."""
    return placed_chips(tag.chips(bits, encoding) * polarity, link_khz, start_us, count)


def tone_chips(encoding, link_khz, bits, polarity, end_us, count):
    """An even number of Miller pilot bits that run on into a reply starting at end_us."""
    subcarrier = np.tile([1.0, -1.0], tag.MILLER_FACTOR[encoding])
    chips = np.tile(np.concatenate([subcarrier, -subcarrier]), bits // 2) * polarity
    start_us = end_us - len(chips) * 1e3 / (2 * link_khz)
    return placed_chips(chips, link_khz, start_us, count)


def placed_chips(chips, link_khz, start_us, count):
    chip_seconds = 1.0 / (2 * link_khz * 1e3)
    times = np.arange(count) / FAST_RATE
    index = np.floor((times - start_us * 1e-6) / chip_seconds).astype(int)
    inside = (index >= 0) & (index < len(chips))
    wave = np.zeros(count)
    wave[inside] = chips[index[inside]]
    return wave


def reply_end_us(encoding, link_khz, bits, start_us):
    return start_us + len(tag.chips(bits, encoding)) * 1e3 / (2 * link_khz)


def channel_samples(replies, duration_us, amplitude, noise_ratio, rng, tones=()):
    """Samples at 1 MS/s of a channel holding the given replies.

    Each reply is (encoding, link_khz, bits, polarity, start_us), and each tone is
    (encoding, link_khz, bits, polarity, end_us). The noise RMS of the result is noise_ratio
    times the amplitude of the tag's two levels.
    """
    count = int(duration_us) * DECIMATION
    wave = np.zeros(count)
    for encoding, link_khz, bits, polarity, start_us in replies:
        wave += reply_chips(encoding, link_khz, bits, polarity, start_us, count)
    for encoding, link_khz, bits, polarity, end_us in tones:
        wave += tone_chips(encoding, link_khz, bits, polarity, end_us, count)
    kernel = channel_filter()
    noise_gain = np.sqrt(np.sum(kernel ** 2))
    noise = rng.standard_normal(count) * noise_ratio / noise_gain
    filtered = np.convolve(wave + noise, kernel, mode='same')
    samples = filtered[::DECIMATION] * amplitude
    return np.clip(np.round(samples), -32768, 32767).astype(int)


def projected_reply(encoding, link_khz, bits, amplitude, noise_ratio, polarity,
                    lead_us, tail_us, rng):
    """One reply after lead_us of noise, starting at a random fraction of a sample."""
    start_us = lead_us + rng.uniform(0, 1)
    end_us = reply_end_us(encoding, link_khz, bits, start_us)
    duration_us = int(end_us + tail_us)
    return channel_samples([(encoding, link_khz, bits, polarity, start_us)], duration_us,
                           amplitude, noise_ratio, rng)
