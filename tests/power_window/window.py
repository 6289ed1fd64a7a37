#!/usr/bin/env python3
"""Share of the workload run's power window in which the engines trace back together.

Builds the chip testbench under probe.sv, runs the workload case and reads the window from the
bench's figures, or takes it from --window. Fails when fewer than --least of the window's time
has two or more engines tracing back, or when the run or its figures are missing.
"""

import argparse
import json
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, '..', '..'))
KIT = os.path.join(os.environ.get('PDK_ROOT', '/opt/pdk'), 'ihp-sg13g2', 'libs.ref')
MODELS = [f'{KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_{size}_c2_bm_bist.v'
          for size in ('256x32', '256x64', '64x64')] + [
    f'{KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v',
    f'{KIT}/sg13g2_io/verilog/sg13g2_io.v',
    f'{KIT}/sg13g2_stdcell/verilog/sg13g2_udp.v',
    f'{KIT}/sg13g2_stdcell/verilog/sg13g2_stdcell.v']
ENGINES = 3


def build(work, threads):
    top = open(os.path.join(ROOT, 'rtl', 'edgerton_rx.sv')).read()
    if f'localparam int NUM_ENGINES = {ENGINES};' not in top:
        sys.exit(f'window.py: the probe watches {ENGINES} engines, and the chip builds another count')
    with open(os.path.join(ROOT, 'design.json')) as handle:
        files = [os.path.join(ROOT, name) for name in json.load(handle)['files']]
    command = (['verilator', '--binary', '--timing', '-j', str(threads), '-Wno-fatal', '-Wno-lint',
                '-Wno-style', '-Wno-UNOPTFLAT', '-Wno-MULTIDRIVEN', '+define+FUNCTIONAL', '-DUNIT_DELAY=',
                '--timescale', '1ns/1ps', '--top-module', 'power_probe', '--Mdir', os.path.join(work, 'obj'),
                '-o', 'power_probe', f'-I{ROOT}/rtl', f'-I{ROOT}/rtl/lib', f'-I{ROOT}/tb']
               + MODELS + files + [os.path.join(ROOT, 'tb', 'edgerton_rx_tb.sv'), os.path.join(HERE, 'probe.sv')])
    with open(os.path.join(work, 'build.log'), 'w') as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            sys.exit(f'window.py: the probe testbench did not build; see {work}/build.log')
    return os.path.join(work, 'obj', 'power_probe')


def shares(changes, start, stop):
    """Time shares of the window with two or more, and with every engine tracing back."""
    together = every = 0.0
    for (time, count), (after, _) in zip(changes, changes[1:] + [(stop, 0)]):
        low, high = max(start, time), min(stop, after)
        if high > low:
            together += (high - low) * (count >= 2)
            every += (high - low) * (count == ENGINES)
    return together / (stop - start), every / (stop - start)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--work', default=os.path.join(ROOT, 'build', 'power_window'))
    parser.add_argument('--threads', type=int, default=4)
    parser.add_argument('--log', help='a log of an earlier probe run, read instead of running')
    parser.add_argument('--window', nargs=2, type=float, metavar=('FROM_NS', 'TO_NS'))
    parser.add_argument('--least', type=float, default=0.9)
    args = parser.parse_args()

    if args.log:
        text = open(args.log).read()
    else:
        os.makedirs(args.work, exist_ok=True)
        bench = build(args.work, args.threads)
        result = subprocess.run([bench, '+test=workload', f'+cases={ROOT}/tests/cases/'],
                                capture_output=True, text=True)
        text = result.stdout + result.stderr
        with open(os.path.join(args.work, 'workload.log'), 'w') as handle:
            handle.write(text)
    if 'BENCH PASS' not in text:
        sys.exit('window.py: the workload run did not pass')

    figures = dict(re.findall(r'^FIGURE (power_from_ns|power_to_ns) (\d+)$', text, re.M))
    if args.window:
        start, stop = args.window
    elif len(figures) == 2:
        start, stop = float(figures['power_from_ns']), float(figures['power_to_ns'])
    else:
        sys.exit('window.py: the run printed no power window')
    changes = [(float(time), int(count)) for time, count in re.findall(r'^TRACING (\d+) (\d+)$', text, re.M)]
    if not changes or stop <= start:
        sys.exit('window.py: no traceback or an empty window')

    traced = [time for time, count in changes if count > 0]
    together, every = shares(changes, start, stop)
    print(f'window {start / 1000:.3f} to {stop / 1000:.3f} us ({(stop - start) / 1000:.2f} us); '
          f'tracebacks from {traced[0] / 1000:.3f} to {changes[-1][0] / 1000:.3f} us')
    print(f'two or more engines tracing back {together:.1%} of the window, all {ENGINES} {every:.1%}')
    if together < args.least:
        print(f'FAIL: under {args.least:.0%}')
        return 1
    print('PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
