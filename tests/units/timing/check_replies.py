#!/usr/bin/env python3
"""Decode the metric words of a testbench log and compare them with the replies sent.

Usage: check_replies.py LOG REPLIES_JSON. Exits 1 on any missed, wrong or extra reply.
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
    """Complete replies per channel as (end time in us, words), and the count cut short."""
    open_words = {}
    complete = {}
    cut = 0
    with open(log_path) as handle:
        for line in handle:
            if not line.startswith('METRIC '):
                continue
            _, channel, word, time_us = line.split()
            channel = int(channel)
            word = int(word, 16)
            if word & FIRST:
                if open_words.get(channel):
                    cut += 1
                open_words[channel] = []
            if channel not in open_words:
                raise SystemExit(f'channel {channel}: metric word before the first step')
            open_words[channel].append(word)
            if word & LAST:
                complete.setdefault(channel, []).append((float(time_us), open_words.pop(channel)))
    cut += sum(1 for words in open_words.values() if words)
    return complete, cut


def main():
    log_path, replies_path = sys.argv[1:3]
    with open(replies_path) as handle:
        description = json.load(handle)
    complete, cut = segments(log_path)
    good = 0
    failures = []
    for channel, replies in sorted(description['replies'].items(), key=lambda item: int(item[0])):
        found = list(complete.get(int(channel), []))
        for number, reply in enumerate(replies):
            sent = reply['bits'][:MAX_STEPS]
            match = [item for item in found if reply['start_us'] < item[0] <= reply['end_us'] + 60]
            if not reply['decodable']:
                for item in match:
                    found.remove(item)
                continue
            if not match:
                failures.append(f'channel {channel} reply {number}: MISS')
                continue
            found.remove(match[0])
            words = match[0][1]
            bits = decoder.decode(words)
            truncated = bool(words[-1] & TRUNCATED)
            if bits == sent and truncated == (len(reply['bits']) > MAX_STEPS):
                good += 1
            else:
                errors = sum(a != b for a, b in zip(bits, sent)) + abs(len(bits) - len(sent))
                failures.append(f'channel {channel} reply {number}: WRONG ({errors} bit errors)')
        for time_us, words in found:
            failures.append(f'channel {channel}: EXTRA reply of {len(words)} steps ending at {time_us:.0f} us')
    for channel in complete:
        if str(channel) not in description['replies']:
            for time_us, words in complete[channel]:
                failures.append(f'channel {channel}: EXTRA reply of {len(words)} steps ending at {time_us:.0f} us')
    expected = sum(reply['decodable'] for replies in description['replies'].values() for reply in replies)
    for line in failures:
        print(line)
    print(f'decoded {good} of {expected} replies, {cut} cut short, {len(failures)} failures')
    sys.exit(1 if failures else 0)


if __name__ == '__main__':
    main()
