#!/usr/bin/env python3
"""Decode rates of the timing model over many single replies, and false replies in noise.

Usage: rates.py [--noise 0.34 0.5] [--count 240] [--first 0 500 1000] [--offsets -0.05 0 0.05]
                [--seconds 2] [--busy 0.1] [--portal] [--expire-below 4 | --requests-1-0]
                [--no-replay] [--rules 1.0 below zero none] [--workers 3]

With --rules, every reply runs under each named rule for pending replay requests (as in
waves.py), and each rule's count is given with its difference from release 1.0 and a 95%
interval on it, paired reply by reply.
"""

import argparse
import os
import sys
from multiprocessing import Pool

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, '..', '..', '..', 'model'))
import decoder  # noqa: E402
import signals  # noqa: E402
import timing  # noqa: E402

CASES = {
    'FM0 250 kHz': (0, 250),
    'FM0 40 kHz': (0, 40),
    'Miller-2 250 kHz': (1, 250),
    'Miller-4 250 kHz': (2, 250),
    'Miller-8 40 kHz': (3, 40),
}
OFFSETS = (-0.05, 0.0, 0.05)

# Rules for pending replay requests: the level below which a request expires, or None for no replay
RULES = {'1.0': 0, 'below': timing.REPLAY_PILOT, 'zero': 1, 'none': None}
KEPT_PILOT = timing.REPLAY_PILOT
LENGTHS = (16, 128)
AMPLITUDE = 2000.0


def replies(words):
    found = []
    current = []
    for word in words:
        if word >> decoder.FIRST_BIT & 1:
            current = []
        current.append(word)
        if word >> decoder.LAST_BIT & 1:
            found.append(current)
            current = []
    return found


def one_reply(job):
    """Offset, polarity and length cycle with the index, so every count covers all of them.
    With portal set, channels 1 to 15 hold noise alone under the same configuration and share
    the replay engine with the reply on channel 0."""
    name, index, noise, offsets, portal, rule = job
    if rule is not None:
        timing.TimingUnit.expire_below = RULES[rule] or 0
        timing.REPLAY_PILOT = KEPT_PILOT if RULES[rule] is not None else 32
    encoding, khz = CASES[name]
    rng = np.random.default_rng([index, encoding, khz, int(noise * 1000)])
    offset = offsets[index % len(offsets)]
    polarity = 1 if index // 3 % 2 == 0 else -1
    length = LENGTHS[index // 6 % 2]
    bits = list(map(int, rng.integers(0, 2, length)))
    lead = 250 + rng.uniform(0, 50)
    samples = signals.projected_reply(encoding, khz * (1 + offset), bits, AMPLITUDE, noise,
                                      polarity, lead, 60, rng)
    if portal:
        others = np.random.default_rng([index, encoding, khz, 99])
        noises = [signals.channel_samples([], len(samples), AMPLITUDE, noise, others)[:len(samples)]
                  for _ in range(15)]
        unit = timing.TimingUnit()
        for number in range(16):
            unit.configure(number, (encoding, khz // 2, length))
        words = []
        for frame, value in enumerate(samples):
            word = unit.step(0, int(value))
            if word is not None:
                words.append(word)
            for number in range(1, 16):
                unit.step(number, int(noises[number - 1][frame]))
        found = replies(words)
    else:
        found = replies(timing.timing([int(value) for value in samples], encoding, khz // 2, length))
    if not found:
        return name, 'missed'
    if len(found) > 1:
        return name, 'extra'
    return name, 'good' if decoder.decode(found[0]) == bits else 'wrong'


def noise_only(job):
    """Count reply starts in noise alone, 100 ms at a time."""
    name, seconds = job
    encoding, khz = CASES[name]
    rng = np.random.default_rng([encoding, khz])
    kernel = signals.channel_filter()
    unit = timing.TimingUnit()
    unit.configure(0, (encoding, khz // 2, 16))
    starts = 0
    for _ in range(int(seconds * 10)):
        wide = rng.standard_normal(100000 * signals.DECIMATION)
        narrow = np.convolve(wide, kernel, mode='same')[::signals.DECIMATION]
        for value in np.round(narrow / np.std(narrow) * 1000).astype(int).tolist():
            word = unit.step(0, value)
            if word is not None and word >> decoder.FIRST_BIT & 1:
                starts += 1
    return name, starts, unit.replays['started']


def noise_busy(job):
    """16 channels of noise alone under one configuration, a sample of each in turn per frame:
    the share of samples during which the replay engine is busy (from the take to the hand-back
    or drop), and the replays started."""
    name, seconds = job
    encoding, khz = CASES[name]
    rngs = [np.random.default_rng([encoding, khz, 16, number]) for number in range(16)]
    kernel = signals.channel_filter()
    unit = timing.TimingUnit()
    for number in range(16):
        unit.configure(number, (encoding, khz // 2, 16))
    busy = 0
    frames = 0
    block = 10000
    for _ in range(max(1, int(seconds * 1e6 / block))):
        streams = []
        for rng in rngs:
            wide = rng.standard_normal(block * signals.DECIMATION)
            narrow = np.convolve(wide, kernel, mode='same')[::signals.DECIMATION]
            streams.append(np.round(narrow / np.std(narrow) * 1000).astype(int).tolist())
        for frame in range(block):
            for number in range(16):
                unit.step(number, streams[number][frame])
                busy += unit.served is not None
        frames += block
    return name, busy / (16 * frames), unit.replays


def compare_rules(pool, options, noise):
    """Each reply under every rule, with the difference from 1.0 and its 95% interval, paired
    reply by reply (normal approximation, as the counts are in the hundreds)."""
    indices = [index for first in options.first for index in range(first, first + options.count)]
    jobs = [(name, index, noise, options.offsets, options.portal, rule) for name in options.cases
            for index in indices for rule in options.rules]
    outcome = pool.map(one_reply, jobs, chunksize=4)
    good = {(job[0], job[1], job[5]): result == 'good' for job, (_, result) in zip(jobs, outcome)}
    print(f'noise {noise}' + (', portal' if options.portal else ''))
    for name in options.cases:
        for rule in options.rules:
            mine = np.array([good[name, index, rule] for index in indices], dtype=int)
            line = f'  {name:18s} {rule:6s} {mine.sum():4d} of {len(mine)} decoded'
            if '1.0' in options.rules and rule != '1.0':
                difference = mine - np.array([good[name, index, '1.0'] for index in indices], dtype=int)
                half = 1.96 * difference.std(ddof=1) * np.sqrt(len(difference)) if len(difference) > 1 else 0.0
                line += (f', difference from 1.0 {difference.sum():+d} (95% interval '
                         f'{difference.sum() - half:+.1f} to {difference.sum() + half:+.1f})')
            print(line)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--noise', type=float, nargs='+', default=[0.34, 0.5])
    parser.add_argument('--count', type=int, default=240)
    parser.add_argument('--first', type=int, nargs='+', default=[0],
                        help='first index of each set of --count replies')
    parser.add_argument('--offsets', type=float, nargs='+', default=list(OFFSETS))
    parser.add_argument('--cases', nargs='+', default=list(CASES))
    parser.add_argument('--seconds', type=float, default=2.0)
    parser.add_argument('--busy', type=float, default=0.0,
                        help='seconds of noise alone on 16 channels at once, for the engine\'s busy share')
    parser.add_argument('--portal', action='store_true',
                        help='each reply on channel 0 with noise alone on channels 1 to 15')
    parser.add_argument('--requests-1-0', action='store_true',
                        help='release 1.0\'s requests, which do not expire (as --expire-below 0)')
    parser.add_argument('--expire-below', type=int, default=None,
                        help='pending requests expire at a write-back that leaves the pilot count below this '
                             '(default REPLAY_PILOT; 1 expires them at a count of 0 alone)')
    parser.add_argument('--no-replay', action='store_true', help='the live loop alone: no request is raised')
    parser.add_argument('--rules', nargs='+', choices=list(RULES),
                        help='run every reply under each of these rules and compare them with 1.0')
    parser.add_argument('--workers', type=int, default=3)
    options = parser.parse_args()
    if options.requests_1_0:
        timing.TimingUnit.expire_below = 0
    if options.expire_below is not None:
        timing.TimingUnit.expire_below = options.expire_below
    if options.no_replay:
        timing.REPLAY_PILOT = 32

    with Pool(options.workers) as pool:
        for noise in options.noise:
            if options.rules:
                compare_rules(pool, options, noise)
                continue
            jobs = [(name, index, noise, options.offsets, options.portal, None) for name in options.cases
                    for first in options.first for index in range(first, first + options.count)]
            outcome = pool.map(one_reply, jobs, chunksize=4)
            print(f'noise {noise}')
            for name in options.cases:
                results = [result for case, result in outcome if case == name]
                counts = {kind: results.count(kind) for kind in ('good', 'missed', 'wrong', 'extra')}
                print(f'  {name:18s} {counts["good"]:4d} of {len(results)} decoded, {counts["missed"]} missed, '
                      f'{counts["wrong"]} wrong, {counts["extra"]} extra')
        if options.seconds > 0:
            print(f'noise alone, {options.seconds} s a case')
            for name, starts, replays in pool.map(noise_only, [(name, options.seconds) for name in options.cases]):
                print(f'  {name:18s} {starts} false replies, {replays} replays')
        if options.busy > 0:
            print(f'noise alone on 16 channels, {options.busy} s a case')
            for name, share, replays in pool.map(noise_busy, [(name, options.busy) for name in options.cases]):
                print(f'  {name:18s} engine busy {100 * share:.1f}% of the time, {replays["started"]} replays, '
                      f'{replays["taken"]} taken, {replays["dropped"]} dropped')


if __name__ == '__main__':
    main()
