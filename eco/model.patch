diff -ruN a/model/timing.py b/model/timing.py
--- a/model/timing.py
+++ b/model/timing.py
@@ -25,8 +25,8 @@
 FREQUENCY_SHIFT_DATA = 6
 
 
-# Replay of the stored samples: request at this pilot count, passes over this many samples,
-# hand-back at the REPLAY_LAG-th sample of the channel after the engine takes it
+# Replay of the stored samples: request at this pilot count (expiring below it), passes over this
+# many samples, hand-back at the REPLAY_LAG-th sample of the channel after the engine takes it
 REPLAY_PILOT = 4
 REPLAY_DEPTH = 96
 REPLAY_LAG = 17
@@ -360,6 +360,11 @@
 class TimingUnit:
     """All 16 channels and the replay engine, stepped sample by sample in arrival order."""
 
+    # A pending request expires at a write-back of its channel that leaves the pilot count below
+    # this level. REPLAY_PILOT is the rule of release 1.1; 0 gives release 1.0's requests, which
+    # wait until taken whatever the pilot count, and 1 lets them expire at a count of 0 alone.
+    expire_below = REPLAY_PILOT
+
     def __init__(self):
         self.channels = [ChannelTiming() for _ in range(16)]
         self.configs = [(0, 0, 0)] * 16
@@ -433,6 +438,10 @@
               and replay_allowed(channel.encoding, channel.blf)
               and not (self.served and self.served[0] == number)):
             self.pending |= 1 << number
+        elif channel.pilot < self.expire_below:
+            # A request expires when its channel's pilot count falls below REPLAY_PILOT again
+            # before the engine takes it (release 1.0 kept it until taken, data or idle)
+            self.pending &= ~(1 << number)
         return word
 
 
diff -ruN a/tests/units/timing/rates.py b/tests/units/timing/rates.py
--- a/tests/units/timing/rates.py
+++ b/tests/units/timing/rates.py
@@ -1,8 +1,13 @@
 #!/usr/bin/env python3
 """Decode rates of the timing model over many single replies, and false replies in noise.
 
-Usage: rates.py [--noise 0.34 0.5] [--count 240] [--first 0] [--offsets -0.05 0 0.05]
-                [--seconds 2] [--workers 3]
+Usage: rates.py [--noise 0.34 0.5] [--count 240] [--first 0 500 1000] [--offsets -0.05 0 0.05]
+                [--seconds 2] [--busy 0.1] [--portal] [--expire-below 4 | --requests-1-0]
+                [--no-replay] [--rules 1.0 below zero none] [--workers 3]
+
+With --rules, every reply runs under each named rule for pending replay requests (as in
+waves.py), and each rule's count is given with its difference from release 1.0 and a 95%
+interval on it, paired reply by reply.
 """
 
 import argparse
@@ -27,6 +32,10 @@
     'Miller-8 40 kHz': (3, 40),
 }
 OFFSETS = (-0.05, 0.0, 0.05)
+
+# Rules for pending replay requests: the level below which a request expires, or None for no replay
+RULES = {'1.0': 0, 'below': timing.REPLAY_PILOT, 'zero': 1, 'none': None}
+KEPT_PILOT = timing.REPLAY_PILOT
 LENGTHS = (16, 128)
 AMPLITUDE = 2000.0
 
@@ -45,8 +54,13 @@
 
 
 def one_reply(job):
-    """Offset, polarity and length cycle with the index, so every count covers all of them."""
-    name, index, noise, offsets = job
+    """Offset, polarity and length cycle with the index, so every count covers all of them.
+    With portal set, channels 1 to 15 hold noise alone under the same configuration and share
+    the replay engine with the reply on channel 0."""
+    name, index, noise, offsets, portal, rule = job
+    if rule is not None:
+        timing.TimingUnit.expire_below = RULES[rule] or 0
+        timing.REPLAY_PILOT = KEPT_PILOT if RULES[rule] is not None else 32
     encoding, khz = CASES[name]
     rng = np.random.default_rng([index, encoding, khz, int(noise * 1000)])
     offset = offsets[index % len(offsets)]
@@ -56,7 +70,23 @@
     lead = 250 + rng.uniform(0, 50)
     samples = signals.projected_reply(encoding, khz * (1 + offset), bits, AMPLITUDE, noise,
                                       polarity, lead, 60, rng)
-    found = replies(timing.timing([int(value) for value in samples], encoding, khz // 2, length))
+    if portal:
+        others = np.random.default_rng([index, encoding, khz, 99])
+        noises = [signals.channel_samples([], len(samples), AMPLITUDE, noise, others)[:len(samples)]
+                  for _ in range(15)]
+        unit = timing.TimingUnit()
+        for number in range(16):
+            unit.configure(number, (encoding, khz // 2, length))
+        words = []
+        for frame, value in enumerate(samples):
+            word = unit.step(0, int(value))
+            if word is not None:
+                words.append(word)
+            for number in range(1, 16):
+                unit.step(number, int(noises[number - 1][frame]))
+        found = replies(words)
+    else:
+        found = replies(timing.timing([int(value) for value in samples], encoding, khz // 2, length))
     if not found:
         return name, 'missed'
     if len(found) > 1:
@@ -83,21 +113,92 @@
     return name, starts, unit.replays['started']
 
 
+def noise_busy(job):
+    """16 channels of noise alone under one configuration, a sample of each in turn per frame:
+    the share of samples during which the replay engine is busy (from the take to the hand-back
+    or drop), and the replays started."""
+    name, seconds = job
+    encoding, khz = CASES[name]
+    rngs = [np.random.default_rng([encoding, khz, 16, number]) for number in range(16)]
+    kernel = signals.channel_filter()
+    unit = timing.TimingUnit()
+    for number in range(16):
+        unit.configure(number, (encoding, khz // 2, 16))
+    busy = 0
+    frames = 0
+    block = 10000
+    for _ in range(max(1, int(seconds * 1e6 / block))):
+        streams = []
+        for rng in rngs:
+            wide = rng.standard_normal(block * signals.DECIMATION)
+            narrow = np.convolve(wide, kernel, mode='same')[::signals.DECIMATION]
+            streams.append(np.round(narrow / np.std(narrow) * 1000).astype(int).tolist())
+        for frame in range(block):
+            for number in range(16):
+                unit.step(number, streams[number][frame])
+                busy += unit.served is not None
+        frames += block
+    return name, busy / (16 * frames), unit.replays
+
+
+def compare_rules(pool, options, noise):
+    """Each reply under every rule, with the difference from 1.0 and its 95% interval, paired
+    reply by reply (normal approximation, as the counts are in the hundreds)."""
+    indices = [index for first in options.first for index in range(first, first + options.count)]
+    jobs = [(name, index, noise, options.offsets, options.portal, rule) for name in options.cases
+            for index in indices for rule in options.rules]
+    outcome = pool.map(one_reply, jobs, chunksize=4)
+    good = {(job[0], job[1], job[5]): result == 'good' for job, (_, result) in zip(jobs, outcome)}
+    print(f'noise {noise}' + (', portal' if options.portal else ''))
+    for name in options.cases:
+        for rule in options.rules:
+            mine = np.array([good[name, index, rule] for index in indices], dtype=int)
+            line = f'  {name:18s} {rule:6s} {mine.sum():4d} of {len(mine)} decoded'
+            if '1.0' in options.rules and rule != '1.0':
+                difference = mine - np.array([good[name, index, '1.0'] for index in indices], dtype=int)
+                half = 1.96 * difference.std(ddof=1) * np.sqrt(len(difference)) if len(difference) > 1 else 0.0
+                line += (f', difference from 1.0 {difference.sum():+d} (95% interval '
+                         f'{difference.sum() - half:+.1f} to {difference.sum() + half:+.1f})')
+            print(line)
+
+
 def main():
     parser = argparse.ArgumentParser()
     parser.add_argument('--noise', type=float, nargs='+', default=[0.34, 0.5])
     parser.add_argument('--count', type=int, default=240)
-    parser.add_argument('--first', type=int, default=0)
+    parser.add_argument('--first', type=int, nargs='+', default=[0],
+                        help='first index of each set of --count replies')
     parser.add_argument('--offsets', type=float, nargs='+', default=list(OFFSETS))
     parser.add_argument('--cases', nargs='+', default=list(CASES))
     parser.add_argument('--seconds', type=float, default=2.0)
+    parser.add_argument('--busy', type=float, default=0.0,
+                        help='seconds of noise alone on 16 channels at once, for the engine\'s busy share')
+    parser.add_argument('--portal', action='store_true',
+                        help='each reply on channel 0 with noise alone on channels 1 to 15')
+    parser.add_argument('--requests-1-0', action='store_true',
+                        help='release 1.0\'s requests, which do not expire (as --expire-below 0)')
+    parser.add_argument('--expire-below', type=int, default=None,
+                        help='pending requests expire at a write-back that leaves the pilot count below this '
+                             '(default REPLAY_PILOT; 1 expires them at a count of 0 alone)')
+    parser.add_argument('--no-replay', action='store_true', help='the live loop alone: no request is raised')
+    parser.add_argument('--rules', nargs='+', choices=list(RULES),
+                        help='run every reply under each of these rules and compare them with 1.0')
     parser.add_argument('--workers', type=int, default=3)
     options = parser.parse_args()
+    if options.requests_1_0:
+        timing.TimingUnit.expire_below = 0
+    if options.expire_below is not None:
+        timing.TimingUnit.expire_below = options.expire_below
+    if options.no_replay:
+        timing.REPLAY_PILOT = 32
 
     with Pool(options.workers) as pool:
         for noise in options.noise:
-            jobs = [(name, index, noise, options.offsets) for name in options.cases
-                    for index in range(options.first, options.first + options.count)]
+            if options.rules:
+                compare_rules(pool, options, noise)
+                continue
+            jobs = [(name, index, noise, options.offsets, options.portal, None) for name in options.cases
+                    for first in options.first for index in range(first, first + options.count)]
             outcome = pool.map(one_reply, jobs, chunksize=4)
             print(f'noise {noise}')
             for name in options.cases:
@@ -109,6 +210,11 @@
             print(f'noise alone, {options.seconds} s a case')
             for name, starts, replays in pool.map(noise_only, [(name, options.seconds) for name in options.cases]):
                 print(f'  {name:18s} {starts} false replies, {replays} replays')
+        if options.busy > 0:
+            print(f'noise alone on 16 channels, {options.busy} s a case')
+            for name, share, replays in pool.map(noise_busy, [(name, options.busy) for name in options.cases]):
+                print(f'  {name:18s} engine busy {100 * share:.1f}% of the time, {replays["started"]} replays, '
+                      f'{replays["taken"]} taken, {replays["dropped"]} dropped')
 
 
 if __name__ == '__main__':
diff -ruN a/tests/units/timing/waves.py b/tests/units/timing/waves.py
--- a/tests/units/timing/waves.py
+++ b/tests/units/timing/waves.py
@@ -0,0 +1,234 @@
+#!/usr/bin/env python3
+"""Replies decoded in a wave of 16 after noise, under each rule for pending replay requests.
+
+Usage: waves.py [--samples chip] [--first 101] [--count 96] [--rules 1.0 below zero none]
+                [--workers 8] [--work build/timing/waves] [--bench FILE] [--per-seed]
+
+Each seed builds the wave of tests/gen_cases.py (wave_run). With --samples chip, the default,
+the chip testbench runs the wave on the RTL under wave_probe.sv, which prints every projected
+sample that reaches the timing unit, and the timing model decodes those samples under each
+rule. The samples are the same under every rule, since the units before the timing unit do not
+depend on it. With --samples model the models of every unit of the chip make the samples from
+the ADC words, starting CHIP_SKIP samples in as the chip's filter bank does; some of them
+differ from the chip's, and in noise that changes which requests are raised. Seeds are taken in
+order from --first. The rules are:
+
+  1.0    release 1.0: a pending request waits until the engine takes it
+  below  a pending request expires at a write-back that leaves the pilot count below REPLAY_PILOT
+  zero   a pending request expires at a write-back that leaves the pilot count at 0
+  none   no replay: the live loop alone
+
+For each rule the script prints the replies decoded of all replies, the Miller-2 ones, the
+seeds that lost a reply, and the difference from release 1.0 with a 95% interval. The interval
+is Student's t over the per-seed differences, since each seed's wave is decoded under every
+rule and the differences are paired.
+"""
+
+import argparse
+import contextlib
+import io
+import os
+import pathlib
+import subprocess
+import sys
+from multiprocessing import Pool
+
+import numpy as np
+
+HERE = os.path.dirname(os.path.abspath(__file__))
+ROOT = os.path.join(HERE, '..', '..', '..')
+sys.path.insert(0, os.path.join(ROOT, 'tests'))
+sys.path.insert(0, os.path.join(ROOT, 'model'))
+import adc  # noqa: E402
+import decoder  # noqa: E402
+import gen_cases  # noqa: E402
+import tag  # noqa: E402
+import timing  # noqa: E402
+
+KIT = os.path.join(os.environ.get('PDK_ROOT', '/opt/pdk'), 'ihp-sg13g2', 'libs.ref')
+MODELS = [f'{KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_{size}_c2_bm_bist.v'
+          for size in ('256x32', '256x64', '64x64')] + [
+    f'{KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v',
+    f'{KIT}/sg13g2_io/verilog/sg13g2_io.v',
+    f'{KIT}/sg13g2_stdcell/verilog/sg13g2_udp.v',
+    f'{KIT}/sg13g2_stdcell/verilog/sg13g2_stdcell.v']
+CORE_PERIOD_NS = 7.352
+
+RULES = {'1.0': 0, 'below': timing.REPLAY_PILOT, 'zero': 1, 'none': None}
+
+# Two-sided 95% points of Student's t for the degrees of freedom that the counts allow
+T95 = {15: 2.131, 31: 2.040, 47: 2.012, 63: 1.998, 95: 1.985, 127: 1.979, 191: 1.973}
+
+
+def t95(freedom):
+    if freedom in T95:
+        return T95[freedom]
+    raise SystemExit(f'waves.py: no 95% point of t for {freedom} degrees of freedom; '
+                     f'use a count of {", ".join(str(key + 1) for key in T95)}')
+
+
+def build_bench(work):
+    """The chip testbench under wave_probe.sv, built from this tree's design files."""
+    with open(os.path.join(ROOT, 'design.json')) as handle:
+        design = __import__('json').load(handle)
+    root = os.path.abspath(ROOT)
+    files = [os.path.join(root, name.split('/src/', 1)[1] if '/src/' in name else name)
+             for name in design['files']]
+    objects = os.path.join(work, 'obj')
+    command = (['verilator', '--binary', '--timing', '-j', '4', '-Wno-fatal', '-Wno-lint', '-Wno-style',
+                '-Wno-UNOPTFLAT', '-Wno-MULTIDRIVEN', '+define+FUNCTIONAL', '-DUNIT_DELAY=',
+                '--timescale', '1ns/1ps', '--top-module', 'wave_probe', '--Mdir', objects,
+                '-o', 'wave_probe', f'-I{root}/rtl', f'-I{root}/rtl/lib', f'-I{root}/tb']
+               + MODELS + files + [f'{root}/tb/edgerton_rx_tb.sv', os.path.join(HERE, 'wave_probe.sv')])
+    with open(os.path.join(work, 'build.log'), 'w') as log:
+        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
+            raise SystemExit(f'waves.py: the testbench did not build; see {work}/build.log')
+    return os.path.join(objects, 'wave_probe')
+
+
+def chip_samples(run, bench, folder):
+    """Rows of (channel, sample, enables), or None for a clear, from the chip bench's run."""
+    folder.mkdir(parents=True, exist_ok=True)
+    gen_cases.CASES = folder
+    with contextlib.redirect_stdout(io.StringIO()):
+        run.stimulus.write(noise_rms=0.5, peak=1700)
+        run.write()
+        gen_cases.coefficients()
+    result = subprocess.run([bench, f'+test={run.name}', f'+cases={folder}/',
+                             f'+period_ns={CORE_PERIOD_NS}'], capture_output=True, text=True)
+    (folder / 'bench.log').write_text(result.stdout + result.stderr)
+    if 'BENCH PASS' not in result.stdout and 'BENCH FAIL' not in result.stdout:
+        raise RuntimeError(f'waves.py: the bench ended with no result; see {folder}/bench.log')
+    rows = []
+    for line in result.stdout.splitlines():
+        if line.startswith('TSAMPLE'):
+            _, channel, sample, enables = line.split()
+            rows.append((int(channel), int(sample), int(enables)))
+        elif line.startswith('TCLEAR'):
+            rows.append(None)
+    if not rows:
+        raise RuntimeError(f'waves.py: no projected samples in {folder}/bench.log')
+    return rows
+
+
+def decode_rows(run, rows):
+    """Decoded bits of each channel's replies, from the chip's samples, under the current rule."""
+    unit = timing.TimingUnit()
+    for number, (word, length, *_) in run.configs.items():
+        unit.configure(number, (word >> 5 & 3, word >> 8, length))
+    found = {number: [] for number in range(16)}
+    current = {number: [] for number in range(16)}
+    enabled = 0
+    for row in rows:
+        if row is None:
+            unit.clear()
+            enabled = 0
+            continue
+        number, sample, enables = row
+        for other in range(16):
+            if enabled >> other & 1 and not enables >> other & 1:
+                unit.disable(other)
+        enabled = enables
+        word = unit.step(number, sample)
+        if word is None:
+            continue
+        if word >> decoder.FIRST_BIT & 1:
+            current[number] = []
+        current[number].append(word)
+        if word >> decoder.LAST_BIT & 1:
+            found[number].append(decoder.decode(current[number]))
+    return found, unit.replays
+
+
+def outcomes_of(run, found):
+    """As gen_cases.check_run: each expected record decoded or not, and the records left over."""
+    outcomes = []
+    for record in adc.expected_records(run.mapping, list(run.stimulus.channels.values())):
+        if record.end >= run.stop:
+            continue
+        bits = record.reply.data[:adc.RECORD_BITS]
+        if bits in found[record.channel]:
+            found[record.channel].remove(bits)
+            outcomes.append((record, 'decoded'))
+        else:
+            outcomes.append((record, 'missed or wrong'))
+    return outcomes, sum(len(left) for left in found.values())
+
+
+def one_seed(job):
+    """Per rule: replies decoded, Miller-2 replies decoded, replies, Miller-2 replies, replays
+    started and records left over."""
+    seed, samples, bench, work = job
+    run = gen_cases.wave_run(seed)
+    miller2 = {number for number in range(16) if gen_cases.wave_encoding(number) == tag.MILLER2}
+    rows = chip_samples(run, bench, pathlib.Path(work) / f'seed{seed}') if samples == 'chip' else None
+    result = {}
+    for rule, level in RULES.items():
+        timing.TimingUnit.expire_below = level if level is not None else 0
+        if rows is None:
+            outcomes, replays, extra = gen_cases.check_run(run, level is not None, gen_cases.CHIP_SKIP)
+        else:
+            kept = timing.REPLAY_PILOT
+            if level is None:
+                timing.REPLAY_PILOT = 32
+            try:
+                found, replays = decode_rows(run, rows)
+            finally:
+                timing.REPLAY_PILOT = kept
+            outcomes, extra = outcomes_of(run, found)
+        decoded = [record.channel for record, outcome in outcomes if outcome == 'decoded']
+        result[rule] = (len(decoded), sum(channel in miller2 for channel in decoded),
+                        len(outcomes), sum(record.channel in miller2 for record, _ in outcomes),
+                        replays['started'], extra)
+    return seed, result
+
+
+def main():
+    parser = argparse.ArgumentParser()
+    parser.add_argument('--first', type=int, default=gen_cases.WAVE_SEEDS[0])
+    parser.add_argument('--count', type=int, default=len(gen_cases.WAVE_SEEDS))
+    parser.add_argument('--rules', nargs='+', default=list(RULES), choices=list(RULES))
+    parser.add_argument('--samples', choices=('chip', 'model'), default='chip')
+    parser.add_argument('--work', default=os.path.join(ROOT, 'build', 'timing', 'waves'))
+    parser.add_argument('--bench', help='the probe testbench that an earlier run built, not built again')
+    parser.add_argument('--workers', type=int, default=8)
+    parser.add_argument('--per-seed', action='store_true', help='a line for each seed')
+    options = parser.parse_args()
+    freedom = options.count - 1
+    t95(freedom)
+
+    seeds = range(options.first, options.first + options.count)
+    work = os.path.abspath(options.work)
+    os.makedirs(work, exist_ok=True)
+    bench = (options.bench or build_bench(work)) if options.samples == 'chip' else None
+    jobs = [(seed, options.samples, bench, work) for seed in seeds]
+    with Pool(options.workers) as pool:
+        results = dict(pool.map(one_seed, jobs, chunksize=1))
+
+    if options.per_seed:
+        for seed in seeds:
+            print(f'seed {seed}: ' + ', '.join(f'{rule} {results[seed][rule][0]}' for rule in options.rules))
+    print(f'wave of 16 replies after noise, seeds {seeds[0]} to {seeds[-1]} ({len(seeds)} seeds), '
+          f'{options.samples} samples')
+    base = np.array([results[seed]['1.0'][0] for seed in seeds])
+    for rule in options.rules:
+        rows = [results[seed][rule] for seed in seeds]
+        decoded = sum(row[0] for row in rows)
+        miller2 = sum(row[1] for row in rows)
+        replies = sum(row[2] for row in rows)
+        miller2_replies = sum(row[3] for row in rows)
+        lost = [seed for seed, row in zip(seeds, rows) if row[0] < row[2]]
+        extra = sum(row[5] for row in rows)
+        difference = np.array([row[0] for row in rows]) - base
+        half = t95(freedom) * difference.std(ddof=1) / np.sqrt(len(seeds)) * len(seeds)
+        print(f'  {rule:6s} {decoded} of {replies} decoded, Miller-2 {miller2} of {miller2_replies}, '
+              f'a reply lost in {len(lost)} seeds, difference from 1.0 {difference.sum():+d} '
+              f'(95% interval {difference.sum() - half:+.1f} to {difference.sum() + half:+.1f}), '
+              f'{extra} extra records')
+        if lost:
+            print(f'         seeds with a loss: {" ".join(map(str, lost))}')
+    sys.stdout.flush()
+
+
+if __name__ == '__main__':
+    main()
diff -ruN a/tests/units/timing/wave_probe.sv b/tests/units/timing/wave_probe.sv
--- a/tests/units/timing/wave_probe.sv
+++ b/tests/units/timing/wave_probe.sv
@@ -0,0 +1,15 @@
+// Top of the chip testbench for tests/units/timing/waves.py --samples chip. It prints every
+// projected sample that reaches the timing unit, with its channel and the channel enables, and
+// every clear of the timing unit, so that the timing model can be run on the chip's own samples.
+module wave_probe;
+  edgerton_rx_tb bench ();
+
+  always @(posedge bench.clk_core) begin
+    if (bench.dut.u_core.u_timing.proj_valid)
+      $display("TSAMPLE %0d %0d %0d", bench.dut.u_core.u_timing.proj_channel,
+               $signed(bench.dut.u_core.u_timing.proj_sample),
+               bench.dut.u_core.u_timing.channel_enable);
+    if (bench.dut.u_core.u_timing.clear)
+      $display("TCLEAR");
+  end
+endmodule
