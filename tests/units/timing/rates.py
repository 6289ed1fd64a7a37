#!/usr/bin/env python3
"""Decode rates of the timing model over many single replies, and false replies in noise.

Usage: rates.py [--noise 0.34 0.5] [--count 240] [--first 0] [--offsets -0.05 0 0.05]
                [--seconds 2] [--workers 3]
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
    """Offset, polarity and length cycle with the index, so every count covers all of them."""
    name, index, noise, offsets = job
    encoding, khz = CASES[name]
    rng = np.random.default_rng([index, encoding, khz, int(noise * 1000)])
    offset = offsets[index % len(offsets)]
    polarity = 1 if index // 3 % 2 == 0 else -1
    length = LENGTHS[index // 6 % 2]
    bits = list(map(int, rng.integers(0, 2, length)))
    lead = 250 + rng.uniform(0, 50)
    samples = signals.projected_reply(encoding, khz * (1 + offset), bits, AMPLITUDE, noise,
                                      polarity, lead, 60, rng)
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--noise', type=float, nargs='+', default=[0.34, 0.5])
    parser.add_argument('--count', type=int, default=240)
    parser.add_argument('--first', type=int, default=0)
    parser.add_argument('--offsets', type=float, nargs='+', default=list(OFFSETS))
    parser.add_argument('--cases', nargs='+', default=list(CASES))
    parser.add_argument('--seconds', type=float, default=2.0)
    parser.add_argument('--workers', type=int, default=3)
    options = parser.parse_args()

    with Pool(options.workers) as pool:
        for noise in options.noise:
            jobs = [(name, index, noise, options.offsets) for name in options.cases
                    for index in range(options.first, options.first + options.count)]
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


if __name__ == '__main__':
    main()
