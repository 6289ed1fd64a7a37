"""Decoder reference: path-metric arithmetic, add-compare-select, traceback and CRC.

The arithmetic is bit-accurate to the engines. Scheduling (queues, engines, slots) is
behavioural and only decides which records exist, not when they come out.
"""

import random

# Metric word fields
FIRST_BIT = 52
LAST_BIT = 53
MILLER_BIT = 54
START_LSB = 55
TRUNCATED_BIT = 57

METRIC_MIN = -4096
METRIC_MAX = 4095
MAX_STEPS = 128
START_OTHER = -8192

CRC_POLY = 0x1021
CRC_PRESET = 0xFFFF
CRC_RESIDUE = 0x1D0F

# Predecessors (first, second) of S1..S4, states numbered 0..3
PREDECESSORS = {
    0: ((1, 3), (1, 3), (0, 2), (0, 2)),
    1: ((2, 3), (0, 2), (1, 3), (0, 1)),
}

# Data bit carried by each state
STATE_BIT = {
    0: (1, 0, 0, 1),
    1: (0, 1, 1, 0),
}

# Half-bit levels of each state
STATE_LEVELS = ((1, 1), (1, -1), (-1, 1), (-1, -1))


def wrap16(value):
    return value & 0xFFFF


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def saturate(value):
    return max(METRIC_MIN, min(METRIC_MAX, value))


# Metric words

def pack_metric(metrics, first=False, last=False, miller=False, start=0, truncated=False):
    word = 0
    for index, metric in enumerate(metrics):
        word |= (metric & 0x1FFF) << (13 * index)
    word |= int(first) << FIRST_BIT
    word |= int(last) << LAST_BIT
    word |= int(miller) << MILLER_BIT
    word |= (start & 3) << START_LSB
    word |= int(truncated) << TRUNCATED_BIT
    return word


def unpack_metric(word):
    metrics = []
    for index in range(4):
        field = (word >> (13 * index)) & 0x1FFF
        metrics.append(field - 0x2000 if field & 0x1000 else field)
    return {
        "metrics": metrics,
        "first": (word >> FIRST_BIT) & 1,
        "last": (word >> LAST_BIT) & 1,
        "miller": (word >> MILLER_BIT) & 1,
        "start": (word >> START_LSB) & 3,
        "truncated": (word >> TRUNCATED_BIT) & 1,
    }


# Engine arithmetic

def later_or_equal(a, b):
    """Modulo-2^16 compare: a wins ties and whenever a - b is not negative."""
    return signed16(a - b) >= 0


def start_metrics(start):
    return [0 if state == start else wrap16(START_OTHER) for state in range(4)]


def add_compare_select(path, metrics, miller):
    """One trellis step. Returns the new path metrics and the four decision bits."""
    new_path = []
    decisions = 0
    for state in range(4):
        first, second = PREDECESSORS[miller][state]
        if later_or_equal(path[first], path[second]):
            survivor = path[first]
        else:
            survivor = path[second]
            decisions |= 1 << state
        new_path.append(wrap16(survivor + metrics[state]))
    return new_path, decisions


def path_spread(path):
    reference = path[0]
    offsets = [signed16(value - reference) for value in path]
    return max(offsets) - min(offsets)


def best_state(path):
    low = 0 if later_or_equal(path[0], path[1]) else 1
    high = 2 if later_or_equal(path[2], path[3]) else 3
    return low if later_or_equal(path[low], path[high]) else high


def crc16_step(crc, bit):
    feedback = ((crc >> 15) & 1) ^ bit
    crc = (crc << 1) & 0xFFFF
    return crc ^ CRC_POLY if feedback else crc


def crc16_bits(bits):
    crc = CRC_PRESET
    for bit in bits:
        crc = crc16_step(crc, bit)
    return crc


def crc16_append(bits):
    """Bits followed by their ones' complemented CRC-16, as a tag sends them."""
    crc = crc16_bits(bits) ^ 0xFFFF
    return list(bits) + [(crc >> (15 - index)) & 1 for index in range(16)]


def decode(words):
    """Viterbi decode of one reply's metric words, as an engine does it."""
    steps = [unpack_metric(word) for word in words]
    path = None
    history = []
    for step in steps:
        if step["first"] or path is None:
            path = start_metrics(step["start"])
        path, decisions = add_compare_select(path, step["metrics"], step["miller"])
        assert path_spread(path) < 1 << 15
        history.append(decisions)
    miller = steps[-1]["miller"]
    state = best_state(path)
    bits = [0] * len(history)
    for index in range(len(history) - 1, -1, -1):
        bits[index] = STATE_BIT[miller][state]
        state = PREDECESSORS[miller][state][(history[index] >> state) & 1]
    return bits


def record_words(bits, channel, truncated, aborted=False, sequence=0):
    length = len(bits)
    data = [0, 0, 0, 0]
    for index, bit in enumerate(bits):
        data[index // 32] |= bit << (31 - index % 32)
    crc_good = int(length > 16 and crc16_bits(bits) == CRC_RESIDUE)
    status = length | (channel << 8) | (crc_good << 12) | (int(truncated) << 13)
    status |= (int(aborted) << 14) | ((sequence & 0xFF) << 16)
    return data + [status]


def decode_record(words, channel):
    bits = decode(words)
    truncated = unpack_metric(words[-1])["truncated"]
    return record_words(bits, channel, truncated)


# Tag symbols and branch metrics

def encode_states(bits, start, miller):
    """Trellis state of every data bit, from the state of the last preamble bit."""
    states = []
    state = start
    for bit in bits:
        candidates = [next_state for next_state in range(4)
                      if STATE_BIT[miller][next_state] == bit
                      and state in PREDECESSORS[miller][next_state]]
        assert len(candidates) == 1
        state = candidates[0]
        states.append(state)
    return states


def symbol_metrics(states, miller, factor, samples_per_half, amplitude, noise, rng):
    """Branch metrics from a sampled, noisy symbol stream, correlated half-bit by half-bit."""
    words = []
    samples_per_bit = 2 * samples_per_half
    for state in states:
        halves = []
        for half, level in enumerate(STATE_LEVELS[state]):
            total = 0.0
            for sample in range(samples_per_half):
                position = half * samples_per_half + sample
                carrier = 1
                if miller:
                    carrier = 1 if (position * 2 * factor // samples_per_bit) % 2 == 0 else -1
                value = amplitude * level * carrier + rng.gauss(0.0, noise)
                total += round(value) * carrier
            halves.append(int(total))
        first_half, second_half = halves
        metrics = [first_half + second_half, first_half - second_half,
                   -first_half + second_half, -first_half - second_half]
        words.append([saturate(metric) for metric in metrics])
    return words


def reply_words(metrics, start, miller, truncated):
    words = []
    for index, step in enumerate(metrics):
        last = index == len(metrics) - 1
        words.append(pack_metric(step, first=index == 0, last=last, miller=miller,
                                 start=start, truncated=truncated and last))
    return words


def make_reply(rng, length, kind, crc_good=True, noise_ratio=0.5):
    """Metric words of one reply: kind is 'random', 'fm0', 'm2', 'm4' or 'm8'."""
    miller = int(kind not in ("random", "fm0"))
    factor = {"m2": 2, "m4": 4, "m8": 8}.get(kind, 1)
    if length > 16:
        bits = crc16_append([rng.getrandbits(1) for _ in range(length - 16)])
        if not crc_good:
            bits[-1 - rng.randrange(16)] ^= 1
    else:
        bits = [rng.getrandbits(1) for _ in range(length)]
    truncated = length > MAX_STEPS
    bits = bits[:MAX_STEPS]
    start = rng.choice((1, 2) if miller else (0, 3))
    if kind == "random":
        metrics = [[rng.randint(METRIC_MIN, METRIC_MAX) for _ in range(4)] for _ in bits]
    else:
        samples_per_half = 2 if kind == "fm0" else 2 * factor
        amplitude = 3000 // (2 * samples_per_half)
        states = encode_states(bits, start, miller)
        metrics = symbol_metrics(states, miller, factor, samples_per_half, amplitude,
                                 amplitude * noise_ratio, rng)
    return reply_words(metrics, start, miller, truncated)
