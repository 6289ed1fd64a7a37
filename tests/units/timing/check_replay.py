#!/usr/bin/env python3
"""Compare the replay engine's events in a testbench log with the model, and check the outcome
that the specification states for the run.

Usage: check_replay.py LOG REPLIES_JSON [LISTED]. Prints one line per finding and exits 1 on a
failure that LISTED does not name (as "RUN outcome: TEXT").
"""

import json
import os
import re
import sys

REPLAY_DEPTH = 96
REPLAY_LAG = 17
FM0_WAVE = (250, 450)
MILLER_WAVE = (600, 1000)

# A replay counts for a reply of replay_16 when the engine takes the channel once the pilot
# count's window holds only the reply and hands it back before the preamble ends
PILOT_HALF_BITS = {0: 18, 1: 19}
PREAMBLE_HALF_BITS = {0: 36, 1: 44}

# Highest busy share of the engine, in percent, with noise alone on all 16 channels at 250 kHz
BUSY_LIMIT = {'FM0': 47.0, 'Miller-2': 96.0}


def events(log_path):
    takes, handbacks, clears, busy = [], [], [], []
    summary = None
    with open(log_path) as handle:
        for line in handle:
            found = re.match(r'REPLAY take (\d+) at sample (\d+), pending ([0-9a-f]+), last served (\d+), ([\d.]+)', line)
            if found:
                channel, written, pending, last, time = found.groups()
                takes.append((int(channel), int(written), int(pending, 16), int(last), float(time)))
            # The simulator pads 'kept' to the width of 'taken'
            found = re.match(r'REPLAY handback (\d+) at sample (\d+), state +(\w+), ([\d.]+)', line)
            if found:
                handbacks.append((int(found[1]), int(found[2]), found[3], float(found[4])))
            found = re.match(r'REPLAY after clear: busy (\d), pending ([0-9a-f]+), ([\d.]+)', line)
            if found:
                clears.append((int(found[1]), int(found[2], 16), float(found[3])))
            found = re.match(r'REPLAY busy in (\d+) of (\d+) samples', line)
            if found:
                busy.append([int(found[1]), int(found[2])])
            found = re.match(r'REPLAYS started (\d+), handed back (\d+), taken (\d+), pending in (\d+) cycles', line)
            if found:
                summary = tuple(int(value) for value in found.groups())
    return takes, handbacks, clears, busy, summary


def reply_half_bits(encoding, length):
    """Pilot, preamble, data and the dummy 1, two half-bits a bit."""
    return 2 * ((12 if encoding == 0 else 16) + 6 + length + 1)


def in_wave(time, wave):
    return wave[0] <= time < wave[1]


def main():
    log_path, replies_path = sys.argv[1:3]
    run = os.path.basename(replies_path).split('.')[0]
    listed = set()
    if len(sys.argv) > 3:
        with open(sys.argv[3]) as handle:
            for line in handle:
                line = line.split('#')[0].strip()
                if line.startswith(run + ' outcome: '):
                    listed.add(line[len(run) + len(' outcome: '):])
    with open(replies_path) as handle:
        description = json.load(handle)
    model = description['replays']
    takes, handbacks, clears, busy, summary = events(log_path)
    failures = []
    notes = []
    if summary is None:
        print('no replay summary in the log')
        sys.exit(1)
    started, handed, taken, pending_cycles = summary

    # Every run: counts as the model gives them, and no request before a full history
    if started != model['started'] or taken != model['taken']:
        failures.append(f'{started} replays started and {taken} states taken, model gives '
                        f'{model["started"]} and {model["taken"]}')
    for channel, written, _, _, time in takes:
        if written < REPLAY_DEPTH:
            failures.append(f'channel {channel} taken at {time:.1f} us with {written} samples written')
    notes.append(f'{started} started, {handed} handed back, {taken} taken, model {model}')
    if busy != description['busy']:
        failures.append(f'engine busy in {busy} samples between clears, model gives {description["busy"]}')

    if run == 'replay_busy':
        if len(busy) != 2:
            failures.append(f'{len(busy)} busy counts in the log, 2 expected')
        for (samples, total), (model_samples, _), name in zip(busy, description['busy'], ('FM0', 'Miller-2')):
            share = 100 * samples / max(total, 1)
            notes.append(f'{name} 250 kHz noise: engine busy in {samples} of {total} samples '
                         f'({share:.1f}%), model {model_samples}')
            if total == 0 or share > BUSY_LIMIT[name]:
                failures.append(f'{name} 250 kHz noise: engine busy {share:.1f}% of the time, '
                                f'limit {BUSY_LIMIT[name]:.0f}%')

    if run == 'replay_slow':
        if pending_cycles:
            failures.append(f'a request was pending in {pending_cycles} cycles')
        else:
            notes.append('no request was ever pending')
    if run == 'replay_16':
        for channel, _, pending, last, time in takes:
            order = [(last + turn) % 16 for turn in range(1, 17)]
            first = next(number for number in order if pending >> number & 1)
            if first != channel:
                failures.append(f'channel {channel} served at {time:.1f} us, {first} was next in turn')
        # The first reply of each channel is FM0 and the second Miller-2. A channel's sample
        # count is its frame number, since no channel is cleared or disabled in this run.
        covered = {0: 0, 1: 0}
        for channel, written, *_ in takes:
            for encoding, reply in enumerate(description['replies'][str(channel)]):
                duration = reply['end_us'] - reply['start_us']
                half_bit = duration / reply_half_bits(encoding, len(reply['bits']))
                pilot = reply['start_us'] + PILOT_HALF_BITS[encoding] * half_bit
                preamble = reply['start_us'] + PREAMBLE_HALF_BITS[encoding] * half_bit
                back = [sample for number, sample, *_ in handbacks
                        if number == channel and sample == written + REPLAY_LAG]
                if written - 1 >= pilot and back and back[0] - 1 < preamble:
                    covered[encoding] += 1
        notes.append(f'{covered[0]} FM0 and {covered[1]} Miller-2 replays taken on a reply\'s pilot and '
                     f'handed back before its preamble ends')
        if covered[0] < 1 or covered[1] < 5:
            failures.append(f'{covered[0]} FM0 and {covered[1]} Miller-2 replays handed back before '
                            f'their preambles end, at least 1 and 5 stated')
    if run == 'replay_drop':
        for name, wave in (('FM0', FM0_WAVE), ('Miller-2', MILLER_WAVE)):
            served = sum(1 for *_, time in takes if in_wave(time, wave))
            back = sum(1 for *_, time in handbacks if in_wave(time, wave))
            notes.append(f'{name} wave: {served} served, {back} handed back')
            if served <= back:
                failures.append(f'no {name} replay was dropped')
    if run == 'replay_reset':
        for _, _, time in clears:
            last = [take for take in takes if take[4] < time]
            if last:
                frames = time - last[-1][4]
                notes.append(f'clear {frames:.1f} us after the engine took channel {last[-1][0]}')
    if run == 'replay_fill':
        for channel, written, _, _, time in takes:
            for reply in description['replies'][str(channel)]:
                if reply['start_us'] <= time <= reply['end_us']:
                    notes.append(f'channel {channel} taken during its reply, at its sample {written}')
                    if written < REPLAY_DEPTH:
                        failures.append(f'channel {channel} taken during its reply with a fill count of {written}')
    if run == 'replay_handback' and not handbacks:
        failures.append('no hand-back')

    for line in notes:
        print(line)
    for line in failures:
        print(('listed ' if line in listed else 'FAIL ') + line)
    sys.exit(1 if set(failures) - listed else 0)


if __name__ == '__main__':
    main()
