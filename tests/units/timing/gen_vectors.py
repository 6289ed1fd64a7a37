#!/usr/bin/env python3
"""Stimulus and expected metric words for the timing unit testbench.

Usage: gen_vectors.py OUTDIR [RUN ...]. Writes RUN.stim, RUN.expect, RUN.model.log and
RUN.replies.json for each run, all generated here and never committed.
"""

import json
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, '..', '..', '..', 'model'))
import signals  # noqa: E402
import tag  # noqa: E402
import timing  # noqa: E402

# Projected noise RMS over the tag amplitude. A complex noise RMS of half the tag
# amplitude in the channel's 1 MHz leaves about 0.34 on one axis after the channel filter.
STATED_NOISE = 0.34
CLEAN_NOISE = 0.05

# Carrier alone leaves about 3 LSB of projected noise on a tag of 2000
CARRIER_NOISE = 0.0014

FRAME_SAMPLE = 0x0
FRAME_END = 0x1
CONFIG = 0x2
CLEAR = 0x3
RECEIVE = 0x4

BLF_CODE = {250: 125, 124: 62, 100: 50, 60: 30, 40: 20}

# Bench cycles: a frame is 136, a sample 8 and a clear 5. The epoch counter runs from reset,
# which is released 5 cycles before the bench's cycle 0, and a sample's configuration choice is
# registered 6 cycles after the bench drives it, so the k-th tick counts before the sample driven
# at cycle c when c >= k * EPOCH_CYCLES - 10. Runs with +jitter move samples within their frame,
# so a tick may then fall on the other side of a sample than the model places it.
FRAME_CYCLES = 136
SAMPLE_CYCLES = 8
CLEAR_CYCLES = 5
TICK_LEAD = 10

# Frames of each configuration in the engine's busy run. Three seeds of 20,000 frames gave
# figures within one point of each other.
BUSY_FRAMES = 30000


class Channel:
    def __init__(self, encoding, nominal_khz, length, amplitude=2000.0, noise=STATED_NOISE):
        self.encoding = encoding
        self.nominal_khz = nominal_khz
        self.length = length
        self.amplitude = amplitude
        self.noise = noise
        self.replies = []

    def reply(self, offset, bits, polarity, start_us):
        link_khz = self.nominal_khz * (1 + offset)
        self.replies.append((self.encoding, link_khz, bits, polarity, start_us))
        return signals.reply_end_us(self.encoding, link_khz, bits, start_us)


class Run:
    def __init__(self, name, duration_us, seed):
        self.name = name
        self.duration_us = duration_us
        self.rng = np.random.default_rng(seed)
        self.channels = {}
        self.enable_off = {}
        self.config_changes = []
        self.clears = []
        # Stops of the receive path, as (first frame, first frame after it)
        self.stops = []
        # Pilot tones running into a reply, by channel
        self.tones = {}
        # Replies decoded at another length than they were sent with, by channel and reply
        self.decoded = {}

    def bits(self, length):
        return tag.random_payload(self.rng, length)

    def channel(self, number, channel):
        self.channels[number] = channel
        return channel


def fm0_run():
    run = Run('fm0', 1700, 1)
    offsets = [-0.05, 0.0, 0.05]
    for number in range(6):
        channel = run.channel(number, Channel(0, 250, 16 if number < 3 else 64))
        channel.reply(offsets[number % 3], run.bits(channel.length), 1 - 2 * (number % 2),
                      250 + run.rng.uniform(0, 40))
    for number in (6, 7):
        channel = run.channel(number, Channel(0, 124, 128, amplitude=9000.0))
        channel.reply(offsets[number % 3], run.bits(128), 1 - 2 * (number % 2),
                      230 + run.rng.uniform(0, 40))
    for number in range(8, 16):
        channel = run.channel(number, Channel(0, 40, 16, amplitude=400.0 if number == 8 else 2000.0))
        channel.reply(offsets[number % 3], run.bits(16), 1 - 2 * (number % 2),
                      220 + run.rng.uniform(0, 40))
    return run


def miller_run():
    run = Run('miller', 8400, 2)
    offsets = [-0.05, 0.0, 0.05]
    for number in range(4):
        channel = run.channel(number, Channel(1, 250, 64))
        end = channel.reply(offsets[number % 3], run.bits(64), 1 - 2 * (number % 2),
                            250 + run.rng.uniform(0, 40))
        channel.reply(offsets[(number + 1) % 3], run.bits(64), 2 * (number % 2) - 1,
                      end + 150 + run.rng.uniform(0, 40))
    for number in range(4, 8):
        channel = run.channel(number, Channel(2, 250, 128))
        end = channel.reply(offsets[number % 3], run.bits(128), 1 - 2 * (number % 2),
                            250 + run.rng.uniform(0, 40))
        channel.reply(offsets[(number + 2) % 3], run.bits(128), 1 - 2 * (number % 2),
                      end + 150 + run.rng.uniform(0, 40))
    for number in range(8, 16):
        channel = run.channel(number, Channel(3, 40, 16, amplitude=600.0 if number == 9 else 2000.0))
        channel.reply(offsets[number % 3], run.bits(16), 1 - 2 * (number % 2),
                      210 + run.rng.uniform(0, 40))
    return run


def clean_run():
    run = Run('clean', 3000, 3)
    plan = [(0, 250), (1, 250), (2, 250), (3, 124), (0, 124), (1, 100), (2, 60), (0, 40)]
    offsets = [-0.05, 0.0, 0.05]
    for number in range(16):
        encoding, khz = plan[number % 8]
        length = 16 if khz < 100 else 32
        channel = run.channel(number, Channel(encoding, khz, length, noise=CLEAN_NOISE,
                                              amplitude=(150.0, 2000.0, 20000.0)[number % 3]))
        start = 210 + run.rng.uniform(0, 60)
        while True:
            bits = run.bits(length)
            offset = offsets[(number + len(channel.replies)) % 3]
            end = signals.reply_end_us(encoding, khz * (1 + offset), bits, start)
            if end + 40 > run.duration_us:
                break
            channel.reply(offset, bits, 1 - 2 * ((number + len(channel.replies)) % 2), start)
            start = end + 60 + run.rng.uniform(0, 60)
    return run


def control_run():
    """Enable and configuration changes, clear, a cut reply and back-to-back replies."""
    run = Run('control', 2600, 4)
    # Channel 0: a 200-bit reply, cut at 128 steps
    channel = run.channel(0, Channel(0, 250, 200, noise=CLEAN_NOISE))
    channel.reply(0.02, run.bits(200), 1, 230.3)
    # Channel 1: disabled in the middle of its first reply, then a second reply decodes
    channel = run.channel(1, Channel(1, 250, 32, noise=CLEAN_NOISE))
    channel.reply(-0.03, run.bits(32), 1, 240.7)
    run.enable_off[1] = (400, 650)
    channel.reply(0.03, run.bits(32), -1, 900.2)
    # Channel 2: the configuration changes during a reply and applies to the next one
    channel = run.channel(2, Channel(2, 250, 32, noise=CLEAN_NOISE))
    end = channel.reply(0.0, run.bits(32), 1, 250.9)
    run.config_changes.append((500, 2, (0, BLF_CODE[124], 16)))
    second = Channel(0, 124, 16)
    second.reply(0.04, run.bits(16), -1, end + 100.4)
    channel.replies += second.replies
    # Channel 3: clear in the middle of its first reply, then a second reply decodes
    channel = run.channel(3, Channel(0, 124, 64, noise=CLEAN_NOISE))
    channel.reply(-0.04, run.bits(64), 1, 230.1)
    run.clears.append(420)
    channel.reply(0.05, run.bits(64), 1, 1100.6)
    # Channels 4 to 7: one-bit replies and back-to-back replies
    for number in range(4, 8):
        encoding = number - 4
        khz = 250 if encoding < 3 else 124
        channel = run.channel(number, Channel(encoding, khz, 1 if number % 2 else 2,
                                              noise=CLEAN_NOISE))
        start = 230.37 + number
        bits = run.bits(channel.length)
        while signals.reply_end_us(encoding, khz, bits, start) + 40 < run.duration_us:
            start = channel.reply(0.0, bits, 1, start) + 40
            bits = run.bits(channel.length)
    return run


def noise_run():
    run = Run('noise', 3000, 5)
    plan = [(0, 250), (1, 250), (2, 250), (3, 40), (0, 40)]
    for number in range(16):
        encoding, khz = plan[number % 5]
        run.channel(number, Channel(encoding, khz, 16, noise=1.0))
    return run


def replay_handback_run():
    """Channel 4 alone with replies, and channel 3 in noise, whose sample comes 8 cycles earlier."""
    run = Run('replay_handback', 4500, 6)
    run.channel(3, Channel(0, 250, 16))
    channel = run.channel(4, Channel(0, 250, 16))
    start = 250.0
    for number in range(20):
        end = channel.reply(-0.05, run.bits(16), 1 - 2 * (number % 2), start + run.rng.uniform(0, 1))
        start = end + 60
    return run


def replay_drop_run():
    """Six FM0 replies and then six Miller-2 replies that start in one frame, so that the later
    requests of each wave are served too late for their hand-back."""
    run = Run('replay_drop', 1500, 7)
    for number in range(6):
        channel = run.channel(number, Channel(0, 250, 16))
        channel.reply((-0.05, 0.05)[number % 2], run.bits(16), 1, 250.0 + run.rng.uniform(0, 1))
    for number in range(6, 12):
        channel = run.channel(number, Channel(1, 250, 16))
        channel.reply((-0.05, 0.05)[number % 2], run.bits(16), 1, 600.0 + run.rng.uniform(0, 1))
    return run


def replay_slow_run():
    """Only cases whose half-bit is longer than 4 samples."""
    run = Run('replay_slow', 5300, 8)
    plan = [(2, 40, 4), (3, 40, 1), (2, 250, 16), (0, 124, 16), (0, 100, 16), (0, 60, 16), (0, 40, 16)]
    for number, (encoding, khz, length) in enumerate(plan):
        channel = run.channel(number, Channel(encoding, khz, length))
        for offset in (-0.05, 0.05):
            start = 220 + run.rng.uniform(0, 20) if not channel.replies else end + 60
            end = channel.reply(offset, run.bits(length), 1, start)
            if end + 60 + signals.reply_end_us(encoding, khz, [0] * length, 0) > run.duration_us - 40:
                break
    return run


def replay_16_run():
    """16 FM0 replies starting in one frame, then 16 Miller-2 replies starting in one frame."""
    run = Run('replay_16', 1100, 9)
    for number in range(16):
        channel = run.channel(number, Channel(0, 250, 16))
        channel.reply((-0.05, 0.0, 0.05)[number % 3], run.bits(16), 1, 250.0 + run.rng.uniform(0, 1))
        run.config_changes.append((450 + number, number, (1, BLF_CODE[250], 16)))
        second = Channel(1, 250, 16)
        second.reply((-0.05, 0.0, 0.05)[number % 3], run.bits(16), 1, 600.0 + run.rng.uniform(0, 1))
        channel.replies += second.replies
    return run


def replay_sparse_run():
    """One channel, then two, then four, for the testbench's +jitter spacing."""
    run = Run('replay_sparse', 3600, 10)
    for number in range(4):
        channel = run.channel(number, Channel((0, 1)[number % 2], 250, 16))
        first = (0, 1200, 2400, 2400)[number]
        if first:
            run.enable_off[number] = (0, first)
        start = first + 220
        while True:
            bits = run.bits(16)
            end = signals.reply_end_us(channel.encoding, 250 * 1.05, bits, start)
            if end + 60 > run.duration_us:
                break
            channel.reply((-0.05, 0.05)[len(channel.replies) % 2], bits, 1, start + run.rng.uniform(0, 1))
            start = end + 80
    return run


def replay_reset_run():
    """clear while a replay is in its first pass, its second pass and at its hand-back, and
    enable low on the channel being served and on a pending one."""
    run = Run('replay_reset', 3000, 11)
    channel = run.channel(0, Channel(0, 250, 16))
    # The request comes about 8 us into a reply, and the hand-back 17 us after that.
    for start, clear_after in ((900, 11), (1300, 18), (1700, 25)):
        channel.reply(-0.05, run.bits(16), 1, start + 0.3)
        run.clears.append(start + clear_after)
    # Channels 1 and 2 stay in Miller-4, which never asks, until their replies are due
    for number in (1, 2):
        channel = run.channel(number, Channel(2, 250, 16))
        run.config_changes.append((2100 + number, number, (0, BLF_CODE[250], 16)))
        second = Channel(0, 250, 16)
        second.reply(0.05, run.bits(16), 1, 2200.3)
        channel.replies += second.replies
    run.enable_off[1] = (2216, 2222)
    run.enable_off[2] = (2214, 2218)
    return run


def replay_fill_run():
    """A reply 40 samples after its channel is enabled, too soon for a full history."""
    run = Run('replay_fill', 1200, 12)
    for number, encoding in ((0, 0), (1, 1)):
        channel = run.channel(number, Channel(encoding, 250, 16))
        run.enable_off[number] = (0, 500)
        channel.reply(0.05, run.bits(16), 1, 540.0)
    return run


def replay_capture_run():
    """Offsets of -10% and +10% at 250 kHz, at the clean and at the stated noise."""
    run = Run('replay_capture', 1900, 13)
    number = 0
    for noise in (CLEAN_NOISE, STATED_NOISE):
        for encoding in (0, 1):
            for offset in (-0.10, 0.10):
                channel = run.channel(number, Channel(encoding, 250, 16, noise=noise))
                start = 220 + run.rng.uniform(0, 20)
                for index in range(4):
                    start = channel.reply(offset, run.bits(16), 1 - 2 * (index % 2), start) + 60
                number += 1
    return run


def replay_busy_run():
    """Noise alone on all 16 channels, FM0 at 250 kHz and then, after a clear, Miller-2."""
    run = Run('replay_busy', 2 * BUSY_FRAMES, 14)
    for number in range(16):
        run.channel(number, Channel(0, 250, 16, noise=1.0))
        run.config_changes.append((BUSY_FRAMES, number, (1, BLF_CODE[250], 16)))
    run.clears.append(BUSY_FRAMES)
    return run


def long_replies_run():
    """Two 255-bit FM0 replies 150 us apart on channels of length 255, each cut at 128 steps,
    and a pair of 140-bit Miller-2 replies."""
    run = Run('long_replies', 3100, 19)
    for number, first in ((0, 231.2), (1, 244.6), (2, 252.1), (3, 238.75)):
        channel = run.channel(number, Channel(0, 250, 255, noise=CLEAN_NOISE))
        end = channel.reply(0.0, run.bits(255), 1, first)
        channel.reply(0.0, run.bits(255), 1 - 2 * (number % 2), end + 150)
    channel = run.channel(5, Channel(1, 250, 140, noise=CLEAN_NOISE))
    end = channel.reply(0.0, run.bits(140), 1, 240.3)
    channel.reply(0.0, run.bits(140), -1, end + 150)
    return run


def config_write_run():
    """Length, encoding and link frequency written in carrier alone shortly before a reply, and
    a length written in the preamble of a reply."""
    run = Run('config_write', 5300, 29)
    # Channel 3: Miller-4 length 16 to 38, written 0.84 ms after a reply and 40 us before the next
    channel = run.channel(3, Channel(2, 250, 16, noise=CARRIER_NOISE))
    end = channel.reply(0.0, run.bits(16), 1, 220.4)
    run.config_changes.append((int(end) + 840, 3, (2, BLF_CODE[250], 38)))
    channel.reply(0.0, run.bits(38), -1, int(end) + 880.3)
    # Channel 4: the same, 3 ms after the reply and 300 us before the next
    channel = run.channel(4, Channel(2, 250, 16, noise=CARRIER_NOISE))
    end = channel.reply(0.02, run.bits(16), 1, 230.7)
    run.config_changes.append((int(end) + 3000, 4, (2, BLF_CODE[250], 38)))
    channel.reply(0.02, run.bits(38), 1, int(end) + 3300.5)
    # Channel 5: Miller-2 to Miller-4 at 40 us before a Miller-4 reply
    channel = run.channel(5, Channel(1, 250, 16, noise=CARRIER_NOISE))
    end = channel.reply(-0.02, run.bits(16), -1, 240.2)
    run.config_changes.append((int(end) + 840, 5, (2, BLF_CODE[250], 16)))
    second = Channel(2, 250, 16)
    second.reply(0.0, run.bits(16), 1, int(end) + 880.6)
    channel.replies += second.replies
    # Channel 6: Miller-4 at 250 to 124 kHz at 40 us before a reply at 124 kHz
    channel = run.channel(6, Channel(2, 250, 16, noise=CARRIER_NOISE))
    end = channel.reply(0.0, run.bits(16), 1, 250.8)
    run.config_changes.append((int(end) + 840, 6, (2, BLF_CODE[124], 16)))
    second = Channel(2, 124, 16)
    second.reply(0.0, run.bits(16), -1, int(end) + 880.1)
    channel.replies += second.replies
    # Channel 7: the length written three bits into the preamble of a 38-bit reply, which keeps
    # 16, and the next reply taking 38. A Miller-4 bit at 250 kHz is 16 us.
    channel = run.channel(7, Channel(2, 250, 16, noise=CARRIER_NOISE))
    start = 260.5
    end = channel.reply(0.0, run.bits(38), 1, start)
    run.decoded[(7, 0)] = 16
    run.config_changes.append((int(start) + (16 + 3) * 16, 7, (2, BLF_CODE[250], 38)))
    channel.reply(0.0, run.bits(38), 1, end + 100.2)
    return run


def config_bound_run():
    """A write held off by a long pilot tone, taken within the bound, and a write made after a
    pilot has reached its count, which the slowest preamble keeps to its reply's end."""
    run = Run('config_bound', 21400, 31)
    # Channel 3: Miller-4 at 250 kHz, 3.52 ms of pilot tone running into a 38-bit reply, with the
    # length raised from 16 to 38 400 us into the tone
    channel = run.channel(3, Channel(2, 250, 16, noise=CARRIER_NOISE))
    channel.reply(0.0, run.bits(16), 1, 220.4)
    start = 4800.6
    run.tones[3] = [(2, 250.0, 220, -1, start)]
    run.config_changes.append((int(start) - 220 * 16 + 400, 3, (2, BLF_CODE[250], 38)))
    channel.reply(0.0, run.bits(38), -1, start)
    # Channel 4: Miller-8 at 40 kHz and -4%, the length raised in the pilot's last bit, after
    # the count has reached 14. The reply keeps 16 and the next one takes 38.
    channel = run.channel(4, Channel(3, 40, 16, noise=CARRIER_NOISE))
    start = 200.3
    end = channel.reply(-0.04, run.bits(16), 1, start)
    bit_us = 8e3 / (40 * 0.96)
    run.config_changes.append((int(start + 15.5 * bit_us), 4, (3, BLF_CODE[40], 38)))
    channel.reply(0.0, run.bits(38), -1, end + 150.2)
    return run



def stop_run():
    """The receive path stopped during replies and in carrier alone, and replies from 200 us
    after the restart."""
    run = Run('stop', 1900, 37)
    run.stops.append((420, 510))
    # Channels 2 and 7: FM0 of length 128 whose tags stop at the stop, after about 30 bits
    for number, first in ((2, 231.4), (7, 226.9)):
        channel = run.channel(number, Channel(0, 250, 128, noise=CLEAN_NOISE))
        channel.reply(0.0, run.bits(30), 1, first)
        channel.reply(0.0, run.bits(128), -1, 710.3 + number)
    # Channel 11: Miller-2 of length 64 whose tag stops 16 bits in, just after the restart
    channel = run.channel(11, Channel(1, 250, 64, noise=CLEAN_NOISE))
    channel.reply(0.02, run.bits(16), 1, 228.6)
    channel.reply(-0.02, run.bits(64), -1, 712.8)
    # Channel 5: carrier alone across the stop
    channel = run.channel(5, Channel(0, 250, 32, noise=CLEAN_NOISE))
    channel.reply(0.0, run.bits(32), 1, 715.1)
    return run

RUNS = {'fm0': fm0_run, 'miller': miller_run, 'clean': clean_run, 'control': control_run,
        'noise': noise_run, 'replay_handback': replay_handback_run, 'replay_drop': replay_drop_run,
        'replay_slow': replay_slow_run, 'replay_16': replay_16_run,
        'replay_sparse': replay_sparse_run, 'replay_reset': replay_reset_run,
        'replay_fill': replay_fill_run, 'replay_capture': replay_capture_run,
        'replay_busy': replay_busy_run, 'long_replies': long_replies_run,
        'config_write': config_write_run, 'config_bound': config_bound_run, 'stop': stop_run}


def blf_code(khz):
    return BLF_CODE[int(khz)]


def generate(run, outdir):
    streams = {}
    for number, channel in run.channels.items():
        streams[number] = signals.channel_samples(channel.replies, run.duration_us,
                                                  channel.amplitude, channel.noise, run.rng,
                                                  run.tones.get(number, ()))
    config = {number: (channel.encoding, blf_code(channel.nominal_khz), channel.length)
              for number, channel in run.channels.items()}
    unit = timing.TimingUnit()

    events = []
    expected = []
    timed = []
    enabled = {number: False for number in range(16)}
    changes = {}
    for frame, number, value in run.config_changes:
        changes.setdefault(frame, {})[number] = value

    # The engine's busy share: samples after whose step a replay is under way, counted
    # from one clear to the next
    busy = []
    busy_samples = 0
    samples = 0
    next_tick = timing.EPOCH_CYCLES - TICK_LEAD

    for frame in range(run.duration_us):
        cycle = frame * FRAME_CYCLES
        if frame in run.clears:
            cycle += CLEAR_CYCLES
            events.append(CLEAR << 28)
            unit.clear()
            busy.append([busy_samples, samples])
            busy_samples = 0
            samples = 0
        config.update(changes.get(frame, {}))
        stopped = any(first <= frame < after for first, after in run.stops)
        if any(frame in (first, after) for first, after in run.stops):
            events.append(RECEIVE << 28 | int(not stopped))
            if stopped:
                unit.stop()
        for number in range(16):
            window = run.enable_off.get(number)
            want = number in run.channels and not (window and window[0] <= frame < window[1])
            if frame == 0 or want != enabled[number] or number in changes.get(frame, {}):
                encoding, blf, length = config.get(number, (0, 0, 0))
                events.append(CONFIG << 28 | number << 24 | int(want) << 23 | encoding << 16
                              | blf << 8 | length)
                enabled[number] = want
                unit.configure(number, (encoding, blf, length))
                if not want:
                    unit.disable(number)
        for number in sorted(run.channels):
            if not enabled[number] or stopped:
                continue
            sample = int(streams[number][frame])
            events.append(FRAME_SAMPLE << 28 | number << 24 | (sample & 0xFFFF))
            while next_tick <= cycle:
                unit.tick()
                next_tick += timing.EPOCH_CYCLES
            word = unit.step(number, sample)
            cycle += SAMPLE_CYCLES
            busy_samples += unit.served is not None
            samples += 1
            if word is not None:
                expected.append((number, word))
                timed.append(f'METRIC {number} {word:016x} {frame + 1}.0')
        events.append(FRAME_END << 28)
    busy.append([busy_samples, samples])

    with open(os.path.join(outdir, f'{run.name}.stim'), 'w') as handle:
        handle.write('\n'.join(f'{event:08x}' for event in events) + '\n')
    # The model's words in the testbench's log format, for the reply check on the model alone
    with open(os.path.join(outdir, f'{run.name}.model.log'), 'w') as handle:
        handle.write('\n'.join(timed) + '\n')
    with open(os.path.join(outdir, f'{run.name}.expect'), 'w') as handle:
        handle.write(''.join(f'{number:x}{word:016x}\n' for number, word in expected))
        handle.write('f' + 'f' * 16 + '\n')
    replies = {}
    for number, channel in run.channels.items():
        replies[str(number)] = []
        for index, (encoding, link_khz, bits, _, start_us) in enumerate(channel.replies):
            end_us = signals.reply_end_us(encoding, link_khz, bits, start_us)
            window = run.enable_off.get(number)
            interrupted = any(start_us <= frame <= end_us for frame in run.clears)
            interrupted |= bool(window) and window[0] <= end_us and window[1] >= start_us
            interrupted |= any(first <= end_us and after >= start_us for first, after in run.stops)
            replies[str(number)].append({'bits': list(map(int, bits)), 'start_us': start_us,
                                         'end_us': end_us, 'decodable': not interrupted,
                                         'length': run.decoded.get((number, index), len(bits))})
    description = {'replies': replies, 'clears': run.clears, 'replays': unit.replays,
                   'configs': {str(k): [c.encoding, c.nominal_khz] for k, c in run.channels.items()},
                   'enable_off': {str(k): v for k, v in run.enable_off.items()},
                   'config_changes': run.config_changes, 'stops': run.stops, 'busy': busy, 'events': len(events),
                   'frames': run.duration_us}
    with open(os.path.join(outdir, f'{run.name}.replies.json'), 'w') as handle:
        json.dump(description, handle)
    print(f'{run.name}: replays {unit.replays}')
    return expected


def main():
    outdir = sys.argv[1]
    names = sys.argv[2:] or list(RUNS)
    os.makedirs(outdir, exist_ok=True)
    for name in names:
        expected = generate(RUNS[name](), outdir)
        print(f'{name}: {len(expected)} metric words expected')


if __name__ == '__main__':
    main()
