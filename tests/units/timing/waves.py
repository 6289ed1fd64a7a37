#!/usr/bin/env python3
"""Replies decoded in a wave of 16 after noise, under each rule for pending replay requests.

Usage: waves.py [--samples chip] [--first 101] [--count 96] [--rules 1.0 below zero none]
                [--workers 8] [--work build/timing/waves] [--bench FILE] [--per-seed]

Each seed builds the wave of tests/gen_cases.py (wave_run). With --samples chip, the default,
the chip testbench runs the wave on the RTL under wave_probe.sv, which prints every projected
sample that reaches the timing unit, and the timing model decodes those samples under each
rule. The samples are the same under every rule, since the units before the timing unit do not
depend on it. With --samples model the models of every unit of the chip make the samples from
the ADC words, starting CHIP_SKIP samples in as the chip's filter bank does; some of them
differ from the chip's, and in noise that changes which requests are raised. Seeds are taken in
order from --first. The rules are:

  1.0    release 1.0: a pending request waits until the engine takes it
  below  a pending request expires at a write-back that leaves the pilot count below REPLAY_PILOT
  zero   a pending request expires at a write-back that leaves the pilot count at 0
  none   no replay: the live loop alone

For each rule the script prints the replies decoded of all replies, the Miller-2 ones, the
seeds that lost a reply, and the difference from release 1.0 with a 95% interval. The interval
is Student's t over the per-seed differences, since each seed's wave is decoded under every
rule and the differences are paired.
"""

import argparse
import contextlib
import io
import os
import pathlib
import subprocess
import sys
from multiprocessing import Pool

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.join(HERE, '..', '..', '..')
sys.path.insert(0, os.path.join(ROOT, 'tests'))
sys.path.insert(0, os.path.join(ROOT, 'model'))
import adc  # noqa: E402
import decoder  # noqa: E402
import gen_cases  # noqa: E402
import tag  # noqa: E402
import timing  # noqa: E402

KIT = os.path.join(os.environ.get('PDK_ROOT', '/opt/pdk'), 'ihp-sg13g2', 'libs.ref')
MODELS = [f'{KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_{size}_c2_bm_bist.v'
          for size in ('256x32', '256x64', '64x64')] + [
    f'{KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v',
    f'{KIT}/sg13g2_io/verilog/sg13g2_io.v',
    f'{KIT}/sg13g2_stdcell/verilog/sg13g2_udp.v',
    f'{KIT}/sg13g2_stdcell/verilog/sg13g2_stdcell.v']
CORE_PERIOD_NS = 7.352

RULES = {'1.0': 0, 'below': timing.REPLAY_PILOT, 'zero': 1, 'none': None}

# Two-sided 95% points of Student's t for the degrees of freedom that the counts allow
T95 = {15: 2.131, 31: 2.040, 47: 2.012, 63: 1.998, 95: 1.985, 127: 1.979, 191: 1.973}


def t95(freedom):
    if freedom in T95:
        return T95[freedom]
    raise SystemExit(f'waves.py: no 95% point of t for {freedom} degrees of freedom; '
                     f'use a count of {", ".join(str(key + 1) for key in T95)}')


def build_bench(work):
    """The chip testbench under wave_probe.sv, built from this tree's design files."""
    with open(os.path.join(ROOT, 'design.json')) as handle:
        design = __import__('json').load(handle)
    root = os.path.abspath(ROOT)
    files = [os.path.join(root, name.split('/src/', 1)[1] if '/src/' in name else name)
             for name in design['files']]
    objects = os.path.join(work, 'obj')
    command = (['verilator', '--binary', '--timing', '-j', '4', '-Wno-fatal', '-Wno-lint', '-Wno-style',
                '-Wno-UNOPTFLAT', '-Wno-MULTIDRIVEN', '+define+FUNCTIONAL', '-DUNIT_DELAY=',
                '--timescale', '1ns/1ps', '--top-module', 'wave_probe', '--Mdir', objects,
                '-o', 'wave_probe', f'-I{root}/rtl', f'-I{root}/rtl/lib', f'-I{root}/tb']
               + MODELS + files + [f'{root}/tb/edgerton_rx_tb.sv', os.path.join(HERE, 'wave_probe.sv')])
    with open(os.path.join(work, 'build.log'), 'w') as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            raise SystemExit(f'waves.py: the testbench did not build; see {work}/build.log')
    return os.path.join(objects, 'wave_probe')


def chip_samples(run, bench, folder):
    """Rows of (channel, sample, enables), or None for a clear, from the chip bench's run."""
    folder.mkdir(parents=True, exist_ok=True)
    gen_cases.CASES = folder
    with contextlib.redirect_stdout(io.StringIO()):
        run.stimulus.write(noise_rms=0.5, peak=1700)
        run.write()
        gen_cases.coefficients()
    result = subprocess.run([bench, f'+test={run.name}', f'+cases={folder}/',
                             f'+period_ns={CORE_PERIOD_NS}'], capture_output=True, text=True)
    (folder / 'bench.log').write_text(result.stdout + result.stderr)
    if 'BENCH PASS' not in result.stdout and 'BENCH FAIL' not in result.stdout:
        raise RuntimeError(f'waves.py: the bench ended with no result; see {folder}/bench.log')
    rows = []
    for line in result.stdout.splitlines():
        if line.startswith('TSAMPLE'):
            _, channel, sample, enables = line.split()
            rows.append((int(channel), int(sample), int(enables)))
        elif line.startswith('TCLEAR'):
            rows.append(None)
    if not rows:
        raise RuntimeError(f'waves.py: no projected samples in {folder}/bench.log')
    return rows


def decode_rows(run, rows):
    """Decoded bits of each channel's replies, from the chip's samples, under the current rule."""
    unit = timing.TimingUnit()
    for number, (word, length, *_) in run.configs.items():
        unit.configure(number, (word >> 5 & 3, word >> 8, length))
    found = {number: [] for number in range(16)}
    current = {number: [] for number in range(16)}
    enabled = 0
    for row in rows:
        if row is None:
            unit.clear()
            enabled = 0
            continue
        number, sample, enables = row
        for other in range(16):
            if enabled >> other & 1 and not enables >> other & 1:
                unit.disable(other)
        enabled = enables
        word = unit.step(number, sample)
        if word is None:
            continue
        if word >> decoder.FIRST_BIT & 1:
            current[number] = []
        current[number].append(word)
        if word >> decoder.LAST_BIT & 1:
            found[number].append(decoder.decode(current[number]))
    return found, unit.replays


def outcomes_of(run, found):
    """As gen_cases.check_run: each expected record decoded or not, and the records left over."""
    outcomes = []
    for record in adc.expected_records(run.mapping, list(run.stimulus.channels.values())):
        if record.end >= run.stop:
            continue
        bits = record.reply.data[:adc.RECORD_BITS]
        if bits in found[record.channel]:
            found[record.channel].remove(bits)
            outcomes.append((record, 'decoded'))
        else:
            outcomes.append((record, 'missed or wrong'))
    return outcomes, sum(len(left) for left in found.values())


def one_seed(job):
    """Per rule: replies decoded, Miller-2 replies decoded, replies, Miller-2 replies, replays
    started and records left over."""
    seed, samples, bench, work = job
    run = gen_cases.wave_run(seed)
    miller2 = {number for number in range(16) if gen_cases.wave_encoding(number) == tag.MILLER2}
    rows = chip_samples(run, bench, pathlib.Path(work) / f'seed{seed}') if samples == 'chip' else None
    result = {}
    for rule, level in RULES.items():
        timing.TimingUnit.expire_below = level if level is not None else 0
        if rows is None:
            outcomes, replays, extra = gen_cases.check_run(run, level is not None, gen_cases.CHIP_SKIP)
        else:
            kept = timing.REPLAY_PILOT
            if level is None:
                timing.REPLAY_PILOT = 32
            try:
                found, replays = decode_rows(run, rows)
            finally:
                timing.REPLAY_PILOT = kept
            outcomes, extra = outcomes_of(run, found)
        decoded = [record.channel for record, outcome in outcomes if outcome == 'decoded']
        result[rule] = (len(decoded), sum(channel in miller2 for channel in decoded),
                        len(outcomes), sum(record.channel in miller2 for record, _ in outcomes),
                        replays['started'], extra)
    return seed, result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--first', type=int, default=gen_cases.WAVE_SEEDS[0])
    parser.add_argument('--count', type=int, default=len(gen_cases.WAVE_SEEDS))
    parser.add_argument('--rules', nargs='+', default=list(RULES), choices=list(RULES))
    parser.add_argument('--samples', choices=('chip', 'model'), default='chip')
    parser.add_argument('--work', default=os.path.join(ROOT, 'build', 'timing', 'waves'))
    parser.add_argument('--bench', help='the probe testbench that an earlier run built, not built again')
    parser.add_argument('--workers', type=int, default=8)
    parser.add_argument('--per-seed', action='store_true', help='a line for each seed')
    options = parser.parse_args()
    freedom = options.count - 1
    t95(freedom)

    seeds = range(options.first, options.first + options.count)
    work = os.path.abspath(options.work)
    os.makedirs(work, exist_ok=True)
    bench = (options.bench or build_bench(work)) if options.samples == 'chip' else None
    jobs = [(seed, options.samples, bench, work) for seed in seeds]
    with Pool(options.workers) as pool:
        results = dict(pool.map(one_seed, jobs, chunksize=1))

    if options.per_seed:
        for seed in seeds:
            print(f'seed {seed}: ' + ', '.join(f'{rule} {results[seed][rule][0]}' for rule in options.rules))
    print(f'wave of 16 replies after noise, seeds {seeds[0]} to {seeds[-1]} ({len(seeds)} seeds), '
          f'{options.samples} samples')
    base = np.array([results[seed]['1.0'][0] for seed in seeds])
    for rule in options.rules:
        rows = [results[seed][rule] for seed in seeds]
        decoded = sum(row[0] for row in rows)
        miller2 = sum(row[1] for row in rows)
        replies = sum(row[2] for row in rows)
        miller2_replies = sum(row[3] for row in rows)
        lost = [seed for seed, row in zip(seeds, rows) if row[0] < row[2]]
        extra = sum(row[5] for row in rows)
        difference = np.array([row[0] for row in rows]) - base
        half = t95(freedom) * difference.std(ddof=1) / np.sqrt(len(seeds)) * len(seeds)
        print(f'  {rule:6s} {decoded} of {replies} decoded, Miller-2 {miller2} of {miller2_replies}, '
              f'a reply lost in {len(lost)} seeds, difference from 1.0 {difference.sum():+d} '
              f'(95% interval {difference.sum() - half:+.1f} to {difference.sum() + half:+.1f}), '
              f'{extra} extra records')
        if lost:
            print(f'         seeds with a loss: {" ".join(map(str, lost))}')
    sys.stdout.flush()


if __name__ == '__main__':
    main()
