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
@@ -360,6 +360,9 @@
 class TimingUnit:
     """All 16 channels and the replay engine, stepped sample by sample in arrival order."""
 
+    # False gives release 1.0's requests, which wait until taken whatever the pilot count
+    expiry = True
+
     def __init__(self):
         self.channels = [ChannelTiming() for _ in range(16)]
         self.configs = [(0, 0, 0)] * 16
@@ -433,6 +436,10 @@
               and replay_allowed(channel.encoding, channel.blf)
               and not (self.served and self.served[0] == number)):
             self.pending |= 1 << number
+        elif channel.pilot < REPLAY_PILOT and self.expiry:
+            # A request expires when its channel's pilot count falls below REPLAY_PILOT again
+            # before the engine takes it (release 1.0 kept it until taken, data or idle)
+            self.pending &= ~(1 << number)
         return word
 
 
--- a/tests/units/timing/rates.py
+++ b/tests/units/timing/rates.py
@@ -2,7 +2,8 @@
 """Decode rates of the timing model over many single replies, and false replies in noise.
 
 Usage: rates.py [--noise 0.34 0.5] [--count 240] [--first 0] [--offsets -0.05 0 0.05]
-                [--seconds 2] [--workers 3]
+                [--seconds 2] [--busy 0.1] [--portal] [--requests-1-0]
+                [--workers 3]
 """
 
 import argparse
@@ -45,8 +46,10 @@
 
 
 def one_reply(job):
-    """Offset, polarity and length cycle with the index, so every count covers all of them."""
-    name, index, noise, offsets = job
+    """Offset, polarity and length cycle with the index, so every count covers all of them.
+    With portal set, channels 1 to 15 hold noise alone under the same configuration and share
+    the replay engine with the reply on channel 0."""
+    name, index, noise, offsets, portal = job
     encoding, khz = CASES[name]
     rng = np.random.default_rng([index, encoding, khz, int(noise * 1000)])
     offset = offsets[index % len(offsets)]
@@ -56,7 +59,23 @@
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
@@ -83,6 +102,34 @@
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
 def main():
     parser = argparse.ArgumentParser()
     parser.add_argument('--noise', type=float, nargs='+', default=[0.34, 0.5])
@@ -91,12 +138,20 @@
     parser.add_argument('--offsets', type=float, nargs='+', default=list(OFFSETS))
     parser.add_argument('--cases', nargs='+', default=list(CASES))
     parser.add_argument('--seconds', type=float, default=2.0)
+    parser.add_argument('--busy', type=float, default=0.0,
+                        help='seconds of noise alone on 16 channels at once, for the engine\'s busy share')
+    parser.add_argument('--portal', action='store_true',
+                        help='each reply on channel 0 with noise alone on channels 1 to 15')
+    parser.add_argument('--requests-1-0', action='store_true',
+                        help='release 1.0\'s requests, which do not expire')
     parser.add_argument('--workers', type=int, default=3)
     options = parser.parse_args()
+    if options.requests_1_0:
+        timing.TimingUnit.expiry = False
 
     with Pool(options.workers) as pool:
         for noise in options.noise:
-            jobs = [(name, index, noise, options.offsets) for name in options.cases
+            jobs = [(name, index, noise, options.offsets, options.portal) for name in options.cases
                     for index in range(options.first, options.first + options.count)]
             outcome = pool.map(one_reply, jobs, chunksize=4)
             print(f'noise {noise}')
@@ -109,6 +164,11 @@
             print(f'noise alone, {options.seconds} s a case')
             for name, starts, replays in pool.map(noise_only, [(name, options.seconds) for name in options.cases]):
                 print(f'  {name:18s} {starts} false replies, {replays} replays')
+        if options.busy > 0:
+            print(f'noise alone on 16 channels, {options.busy} s a case')
+            for name, share, replays in pool.map(noise_busy, [(name, options.busy) for name in options.cases]):
+                print(f'  {name:18s} engine busy {100 * share:.1f}% of the time, {replays["started"]} replays, '
+                      f'{replays["taken"]} taken, {replays["dropped"]} dropped')
 
 
 if __name__ == '__main__':
