#!/usr/bin/env python3
"""Writes stimulus and expected projections for the channel unit testbench."""

import argparse
import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", ".."))

from model import channel  # noqa: E402

SUBSAMPLES = 16


def fm0_levels(bits):
    """Half-bit levels of an FM0 reply (pilot and preamble included)."""
    symbols = [0] * 12 + [1, 0, 1, 0, "v", 1] + bits + [1]
    levels = []
    level = -1
    for symbol in symbols:
        if symbol == "v":
            levels += [level, level]
            continue
        level = -level
        first = level
        if symbol == 0:
            level = -level
        levels += [first, level]
    return levels


def miller_levels(bits, factor):
    """Levels of a Miller reply at 2 * factor steps a bit, subcarrier included."""
    symbols = [0] * 16 + [0, 1, 0, 1, 1, 1] + bits + [1]
    levels = []
    level = 1
    previous = None
    for symbol in symbols:
        if previous == 0 and symbol == 0:
            level = -level
        first = level
        if symbol == 1:
            level = -level
        for step in range(2 * factor):
            base = first if step < factor else level
            subcarrier = 1 if step % 2 == 0 else -1
            levels.append(base * subcarrier)
        previous = symbol
    return levels


def reply_waveform(encoding, blf_khz, bits):
    """Levels and the duration of one level in microseconds."""
    if encoding == 0:
        return fm0_levels(bits), 500.0 / blf_khz
    factor = 1 << encoding
    return miller_levels(bits, factor), 500.0 / blf_khz


class Channel:
    def __init__(self, rng, index, encoding, blf_khz, tag_amplitude, carrier_ratio, noise_ratio):
        self.index = index
        self.amplitude = tag_amplitude
        self.carrier = carrier_ratio * tag_amplitude * cmath.exp(1j * rng.uniform(0, 2 * math.pi))
        self.tag_phase = cmath.exp(1j * rng.uniform(0, 2 * math.pi))
        self.noise = noise_ratio * tag_amplitude / math.sqrt(2)
        self.encoding = encoding
        self.blf = blf_khz * (1 + rng.uniform(-0.05, 0.05))
        self.replies = []
        self.turn = 1

    def add_reply(self, rng, start_us, length):
        bits = [rng.randint(0, 1) for _ in range(length)]
        levels, duration = reply_waveform(self.encoding, self.blf, bits)
        self.replies.append((start_us, levels, duration))

    def level(self, time_us):
        for start, levels, duration in self.replies:
            position = (time_us - start) / duration
            if 0 <= position < len(levels):
                return levels[int(position)]
        return 0

    def reply_at(self, sample):
        for number, (start, levels, duration) in enumerate(self.replies):
            if start <= sample < start + len(levels) * duration:
                return number
        return -1

    def sample(self, rng, n):
        tag = sum(self.level(n - 1 + (k + 0.5) / SUBSAMPLES) for k in range(SUBSAMPLES)) / SUBSAMPLES
        value = (self.carrier + self.amplitude * self.tag_phase * tag) * self.turn
        value += complex(rng.gauss(0, self.noise), rng.gauss(0, self.noise))
        sample_i = channel.saturate(round(value.real), 16)
        sample_q = channel.saturate(round(value.imag), 16)
        return sample_i, sample_q, tag


class NoiseChannel(Channel):
    """Full-scale uniform noise, which drives every saturation in the unit."""

    def sample(self, rng, n):
        return rng.randint(-32768, 32767), rng.randint(-32768, 32767), 0


def build(seed, frames, channels_spec, clear_frame=None, disable=None, noise_channels=(), stop=None):
    """channels_spec: list of (index, encoding, blf_khz, amplitude, carrier_ratio, noise_ratio,
    [(start_us, length), ...]).

    stop: (first_frame, end_frame, offset, bins) stops the receive path from first_frame to
    end_frame. The filter bank then counts its samples from zero, offset samples away from
    where it left off, which turns the channel on bin b by offset * b / 32 of a turn."""
    rng = random.Random(seed)
    channels = {}
    for index, encoding, blf, amplitude, ratio, noise, replies in channels_spec:
        kind = NoiseChannel if index in noise_channels else Channel
        unit = kind(rng, index, encoding, blf, amplitude, ratio, noise)
        for start, length in replies:
            unit.add_reply(rng, start, length)
        channels[index] = unit
    schedule = []
    truth = []
    for frame in range(frames):
        if frame == clear_frame:
            schedule.append("clear")
        if stop and stop[0] <= frame < stop[1]:
            continue
        if stop and frame == stop[1]:
            schedule.append("stop")
            for index, bin_index in stop[3].items():
                channels[index].turn = cmath.exp(2j * math.pi * stop[2] * bin_index / 32)
        samples = []
        for index in sorted(channels):
            if disable and index in disable and disable[index][0] <= frame < disable[index][1]:
                continue
            sample_i, sample_q, level = channels[index].sample(rng, frame)
            samples.append((index, sample_i, sample_q))
            truth.append((frame, index, level, channels[index].reply_at(frame)))
        schedule.append(samples)
    return schedule, truth


def scenario(name):
    if name == "mixed":
        spec = []
        rng = random.Random(7)
        for index in range(16):
            encoding = index % 4
            blf = [250, 160, 80, 40][(index // 4) % 4]
            amplitude = rng.choice([150, 400, 1200, 3000])
            length = 24 if blf >= 160 else 8
            spec.append((index, encoding, blf, amplitude, rng.uniform(2, 8), 0.5,
                         [(220 + 13 * index, length)]))
        return build(1, 1200, spec)
    if name == "restart":
        spec = [
            (2, 0, 250, 800, 8, 0.5, [(240, 32), (900, 16)]),
            (5, 2, 160, 300, 6, 0.5, [(400, 16)]),
            (11, 1, 250, 2000, 3, 0.3, [(700, 32)]),
        ]
        return build(2, 1100, spec, clear_frame=600, disable={5: (300, 340)})
    if name == "extremes":
        spec = [
            (0, 0, 250, 1000, 1, 0.5, []),
            (1, 0, 250, 3900, 7.9, 0.05, [(210, 24)]),
            (6, 2, 250, 40, 4, 0.5, [(230, 24)]),
            (15, 1, 160, 2500, 5, 0.5, [(250, 24)]),
        ]
        return build(3, 700, spec, noise_channels=(0,))
    if name == "stop":
        spec = [
            (2, 1, 250, 150, 3, 0.015, [(160, 12), (760, 12)]),
            (7, 0, 250, 150, 3, 0.015, [(230, 18), (750, 18)]),
            (11, 0, 250, 150, 3, 0.015, [(220, 18), (750, 18)]),
        ]
        return build(4, 1080, spec, stop=(457, 565, 9, {2: 13, 7: 27, 11: 0}))
    raise ValueError(name)


def write(name, directory):
    schedule, truth = scenario(name)
    unit = channel.ChannelUnit()
    outputs = channel.run(schedule, unit)
    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, f"{name}_in.hex"), "w") as handle:
        # One line a sample: flags (bit 2 receive stop before it, bit 1 clear before it, bit 0
        # first of frame), channel, I, Q
        pending = 0
        for frame in schedule:
            if frame in ("clear", "stop"):
                pending |= 2 if frame == "clear" else 4
                continue
            for number, (index, sample_i, sample_q) in enumerate(frame):
                flags = (pending | 1) if number == 0 else 0
                handle.write(f"{flags:x}{index:x}{sample_i & 0xFFFF:04x}{sample_q & 0xFFFF:04x}\n")
            pending = 0
    with open(os.path.join(directory, f"{name}_out.hex"), "w") as handle:
        # One line a sample: reply number + 1 (0 outside a reply), true level sign, channel, projection
        for (index, proj), (_, _, level, reply) in zip(outputs, truth):
            sign = 1 if level > 0.5 else (2 if level < -0.5 else 0)
            handle.write(f"{(reply + 1) & 0xF:x}{sign:x}{index:x}{proj & 0xFFFF:04x}\n")
    with open(os.path.join(directory, f"{name}_state.hex"), "w") as handle:
        # STATE at the end of the run, path-metric words as zero
        for state in unit.states:
            words = (state.carrier_word(), state.covariance_word(), state.axis_word(), 0)
            handle.write("".join(f"{word:016x}\n" for word in words))
    return schedule, truth, outputs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("directory")
    parser.add_argument("--scenario", action="append", default=None)
    arguments = parser.parse_args()
    for name in arguments.scenario or ["mixed", "restart", "extremes", "stop"]:
        write(name, arguments.directory)


if __name__ == "__main__":
    main()
