#!/usr/bin/env python3
"""Decode the metric words of a testbench log and compare them with the replies sent.

Usage: check_replies.py LOG REPLIES_JSON [LISTED]. Exits 1 on any missed, wrong or extra reply,
record started before its reply or word sent after a reply's cut that LISTED (lines of run name
and failure, as printed) does not name.
"""

import json
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', '..', 'model'))
import decoder  # noqa: E402

FIRST = 1 << 52
LAST = 1 << 53
TRUNCATED = 1 << 57
MAX_STEPS = 128


def segments(log_path):
    """Complete replies per channel as (end time in us, words, start time in us), the times of
    every word per channel, and the count cut short."""
    open_words = {}
    open_start = {}
    complete = {}
    times = {}
    cut = 0
    with open(log_path) as handle:
        for line in handle:
            if not line.startswith('METRIC '):
                continue
            _, channel, word, time_us = line.split()
            channel = int(channel)
            word = int(word, 16)
            times.setdefault(channel, []).append(float(time_us))
            if word & FIRST:
                if open_words.get(channel):
                    cut += 1
                open_words[channel] = []
                open_start[channel] = float(time_us)
            if channel not in open_words:
                raise SystemExit(f'channel {channel}: metric word before the first step')
            open_words[channel].append(word)
            if word & LAST:
                complete.setdefault(channel, []).append((float(time_us), open_words.pop(channel),
                                                         open_start[channel]))
    cut += sum(1 for words in open_words.values() if words)
    return complete, times, cut


def listed_failures(path, run):
    if not path:
        return set()
    listed = set()
    with open(path) as handle:
        for line in handle:
            line = line.split('#')[0].strip()
            if line.startswith(run + ' '):
                listed.add(line[len(run) + 1:].strip())
    return listed


def main():
    log_path, replies_path = sys.argv[1:3]
    run = os.path.basename(replies_path).split('.')[0]
    listed = listed_failures(sys.argv[3] if len(sys.argv) > 3 else None, run)
    with open(replies_path) as handle:
        description = json.load(handle)
    complete, times, cut = segments(log_path)
    good = 0
    failures = []
    for channel, replies in sorted(description['replies'].items(), key=lambda item: int(item[0])):
        found = list(complete.get(int(channel), []))
        for number, reply in enumerate(replies):
            length = reply.get('length', len(reply['bits']))
            sent = reply['bits'][:min(length, MAX_STEPS)]
            match = [item for item in found if reply['start_us'] < item[0] <= reply['end_us'] + 60]
            if not reply['decodable']:
                for item in match:
                    found.remove(item)
                continue
            if not match:
                failures.append(f'channel {channel} reply {number}: MISS')
                continue
            found.remove(match[0])
            end_us, words, start_us = match[0]
            bits = decoder.decode(words)
            truncated = bool(words[-1] & TRUNCATED)
            if bits == sent and truncated == (length > MAX_STEPS):
                good += 1
            else:
                errors = sum(a != b for a, b in zip(bits, sent)) + abs(len(bits) - len(sent))
                failures.append(f'channel {channel} reply {number}: WRONG ({errors} bit errors)')
            if start_us <= reply['start_us']:
                failures.append(f'channel {channel} reply {number}: STARTED at {start_us:.0f} us, '
                                f'before the reply')

            # After the cut the channel follows the reply to its end and sends nothing
            if len(reply['bits']) > MAX_STEPS:
                tail = [time for time in times[int(channel)] if end_us < time <= reply['end_us'] + 60]
                if tail:
                    failures.append(f'channel {channel} reply {number}: {len(tail)} words after the cut')
        for time_us, words, _ in found:
            failures.append(f'channel {channel}: EXTRA reply of {len(words)} steps ending at {time_us:.0f} us')
    for channel in complete:
        if str(channel) not in description['replies']:
            for time_us, words, _ in complete[channel]:
                failures.append(f'channel {channel}: EXTRA reply of {len(words)} steps ending at {time_us:.0f} us')
    expected = sum(reply['decodable'] for replies in description['replies'].values() for reply in replies)
    known = [line for line in failures if line in listed]
    for line in failures:
        print(line + (' (listed)' if line in known else ''))
    print(f'decoded {good} of {expected} replies, {cut} cut short, {len(failures) - len(known)} failures, '
          f'{len(known)} listed')
    sys.exit(1 if len(failures) > len(known) else 0)


if __name__ == '__main__':
    main()
