"""Timing unit model: projected samples to metric words, bit-accurate to rtl/timing_unit.sv."""

PHASE_PERIOD = 256000
PHASE_HALF = 128000

MODE_IDLE = 0
MODE_SEARCH = 1
MODE_DATA = 2
# Data bits after the cut at MAX_STEPS, followed to the dummy 1 without metric words
MODE_TAIL = 3

# Pilot tail and preamble as half-bit signs, oldest first (1 = positive)
FM0_PATTERN = [1, 0, 1, 0, 1, 1, 0, 1, 0, 0, 1, 0, 0, 0, 1, 1]
MILLER_PATTERN = [0, 0, 1, 1, 0, 0, 0, 1, 1, 1, 1, 0, 0, 1, 1, 0]

PILOT_NEEDED_FM0 = 6
PILOT_NEEDED_MILLER = 14

# A write held off by the pilot count is taken anyway after five ticks of a shared epoch of
# 2^16 core cycles. The age is 0 while a channel does not wait, 1 plus the ticks while it does.
EPOCH_CYCLES = 1 << 16
AGE_OVERDUE = 6

# FM0 pattern score: 16 half-bits, 0 to 3 each, inverted pattern at the low end
SCORE_NEEDED = 43

# Loop gains as right shifts
PHASE_SHIFT_SEARCH = 2
PHASE_SHIFT_LOCKED = 3
PHASE_SHIFT_DATA = 3
FREQUENCY_SHIFT_SEARCH = 5
FREQUENCY_SHIFT_DATA = 6


# Replay of the stored samples: request at this pilot count (expiring below it), passes over this
# many samples, hand-back at the REPLAY_LAG-th sample of the channel after the engine takes it
REPLAY_PILOT = 4
REPLAY_DEPTH = 96
REPLAY_LAG = 17
ESTIMATE_SHIFT = 6
HISTORY = 112

# The hand-back sample takes the engine's state only when its pilot count is this much higher
REPLAY_MARGIN = 2

MAX_STEPS = 128

# Amplitude average: quick to rise, slow to fall
AMPLITUDE_ATTACK = 2
AMPLITUDE_DECAY = 3


def pattern_word(bits):
    word = 0
    for bit in bits:
        word = (word << 1) | bit
    return word


FM0_WORD = pattern_word(FM0_PATTERN)
MILLER_WORD = pattern_word(MILLER_PATTERN)


def wrap(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def saturate(value, width):
    top = (1 << (width - 1)) - 1
    return max(-top - 1, min(top, value))


def leading_one(value):
    return value.bit_length() - 1 if value > 0 else 0


class ChannelTiming:
    """State of one channel, stepped once per projected sample."""

    def __init__(self):
        self.mode = MODE_IDLE
        self.estimate = False
        self.hold_offset = False

    def restart(self, encoding, blf, length):
        self.encoding = encoding
        self.blf = blf
        self.length = length
        self.phase = 0
        self.offset = 0
        self.first_half = 0
        self.second_half = 0
        self.last_half = 0
        self.first_count = 0
        self.second_count = 0
        self.last_count = 0
        self.decision = 0
        self.parity = 0
        self.amplitude = 0
        self.half_sum = 0
        self.chip_count = 0
        self.confidence = 0
        self.subcarrier_sign = 0
        self.window = 0
        self.pilot = 0
        self.first_metric = 0
        self.bit_half = 0
        self.bit_count = 0
        self.polarity = 0
        self.mode = MODE_SEARCH

    def disable(self):
        self.mode = MODE_IDLE

    def step(self, sample, encoding, blf, length):
        """Take one sample with the live configuration; return a metric word or None."""
        self.take(encoding, blf, length)
        return self.advance(sample)

    def hold_level(self):
        return PILOT_NEEDED_MILLER if self.encoding != 0 else PILOT_NEEDED_FM0

    def take(self, encoding, blf, length, overdue=False):
        """Take the registers' configuration before a sample; True when the search restarts."""
        if self.mode == MODE_IDLE:
            self.restart(encoding, blf, length)
            return False
        if self.mode != MODE_SEARCH or (self.pilot >= self.hold_level() and not overdue):
            return False
        if (encoding, blf) != (self.encoding, self.blf):
            # The loop's phase, frequency, amplitude and alignment belong to the old bit rate
            self.restart(encoding, blf, length)
            return True
        self.length = length
        return False

    def advance(self, sample):
        """One sample under the configuration held."""
        searching = self.mode == MODE_SEARCH
        miller = self.encoding != 0
        factor_log = self.encoding

        # Accumulate into the chip halves
        if self.phase < PHASE_HALF:
            self.first_half = wrap(self.first_half + sample, 20)
            self.first_count = min(self.first_count + 1, 15)
        else:
            self.second_half = wrap(self.second_half + sample, 20)
            self.second_count = min(self.second_count + 1, 15)

        # Advance the phase
        nominal = self.blf << 10
        phase = self.phase + nominal + self.offset
        if phase < PHASE_PERIOD:
            self.phase = wrap(phase, 20)
            return None
        phase -= PHASE_PERIOD

        # Chip end
        chip = wrap(self.first_half + self.second_half, 21)
        decision = 1 if chip >= 0 else 0
        across = self.last_half + self.first_half
        error = across if self.decision else ~across
        transition = decision != self.decision
        ratio = self.ratio(error)

        # Phase and frequency correction
        frequency = nominal + self.offset
        # The window is centred between the samples either side of the boundary only
        # when both halves hold as many samples, so the count difference is taken out.
        skew = 1 + max(-1, min(1, self.last_count - self.first_count))
        delta = (ratio << 9) + phase - ((frequency * skew) >> 1)
        pilot_like = self.pilot_like()
        if self.estimate:
            phase_shift = PHASE_SHIFT_SEARCH
            frequency_shift = ESTIMATE_SHIFT
        elif searching:
            phase_shift = PHASE_SHIFT_LOCKED if pilot_like else PHASE_SHIFT_SEARCH
            frequency_shift = FREQUENCY_SHIFT_SEARCH
        else:
            phase_shift = PHASE_SHIFT_DATA
            frequency_shift = FREQUENCY_SHIFT_DATA
        if transition:
            phase -= delta >> phase_shift
        limit = self.blf << 7
        if transition and (pilot_like or not searching or self.estimate):
            step = delta >> (frequency_shift + 8 - leading_one(self.blf))
            self.offset = max(-limit, min(limit, self.offset - step))
        elif searching and self.pilot == 0 and not self.hold_offset:
            self.offset -= self.offset >> 3
        self.phase = wrap(phase, 20)

        # Amplitude average
        amplitude = self.amplitude
        if searching:
            magnitude = min(abs(chip), (1 << 20) - 1)
            rate = AMPLITUDE_ATTACK if magnitude > self.amplitude else AMPLITUDE_DECAY
            self.amplitude = self.amplitude - (self.amplitude >> rate) + (magnitude >> rate)

        self.last_half = self.second_half
        self.last_count = self.second_count
        self.first_half = 0
        self.second_half = 0
        self.first_count = 0
        self.second_count = 0
        self.decision = decision

        # Remove the subcarrier
        subcarrier_chip = ~chip if (miller and self.parity) else chip
        self.parity ^= 1
        sign = 1 if subcarrier_chip >= 0 else 0
        flip = sign != self.subcarrier_sign
        self.subcarrier_sign = sign
        last_chip = (1 << factor_log) - 1

        # Half-bit alignment for Miller
        if miller and searching and flip:
            if self.chip_count == 0:
                self.confidence = min(self.confidence + 1, 3)
            elif self.confidence == 0:
                self.half_sum = wrap(subcarrier_chip, 24)
                self.chip_count = 1
                return None
            else:
                self.confidence -= 1

        if not miller:
            return self.half_bit(subcarrier_chip, amplitude)
        half_sum = wrap(self.half_sum + subcarrier_chip, 24)
        if self.chip_count != last_chip:
            self.half_sum = wrap(half_sum, 24)
            self.chip_count += 1
            return None
        self.half_sum = 0
        self.chip_count = 0
        return self.half_bit(half_sum, amplitude)

    def pilot_like(self):
        """The last four half-bits follow the pilot."""
        window = self.window
        if self.encoding == 0:
            return (window & 0xF) in (0x5, 0xA)
        return ((window ^ (window >> 2)) & 3) == 3

    def ratio(self, error):
        """Error over the chip amplitude, 8 fraction bits, from the leading one and two more bits."""
        scale = leading_one(self.amplitude)
        mantissa = (self.amplitude >> (scale - 2)) & 3 if scale >= 2 else 0
        coarse = saturate((error << 8) >> scale, 12)
        weight = (16, 13, 11, 9)[mantissa]
        return saturate((coarse * weight) >> 4, 10)

    def half_bit(self, value, amplitude):
        sign = 1 if value >= 0 else 0
        miller = self.encoding != 0

        if self.mode == MODE_SEARCH:
            # FM0 keeps a weak flag for each of the last 18 half-bits in the half-bit sum
            magnitude = value if value >= 0 else ~value
            weak = 1 if magnitude < amplitude >> 1 else 0
            if not miller:
                self.half_sum = ((self.half_sum << 1) | weak) & 0x3FFFF
            self.window = ((self.window << 1) | sign) & 0x7FFFF
            older = (self.window >> 18) & 1 if miller else (self.window >> 17) & 1
            leaving = (self.window >> 16) & 1
            # An FM0 pair counts only when both half-bits are strong
            counted = miller or not (self.half_sum >> 16) & 3
            if leaving != older:
                if counted:
                    self.pilot = min(self.pilot + 1, 31)
            else:
                self.pilot = max(self.pilot - 2, 0)
            recent = self.window & 0xFFFF
            if miller:
                needed = PILOT_NEEDED_MILLER
                match = recent == MILLER_WORD
                inverted = recent == MILLER_WORD ^ 0xFFFF
            else:
                needed = PILOT_NEEDED_FM0
                score = self.score(recent, self.half_sum & 0xFFFF)
                match = score >= SCORE_NEEDED
                inverted = score <= 48 - SCORE_NEEDED
            if self.pilot >= needed and (match or inverted) and not self.estimate:
                self.polarity = 0 if match else 1
                self.mode = MODE_DATA
                self.bit_half = 0
                self.bit_count = 0
            return None

        value >>= self.metric_shift()
        if self.bit_half == 0:
            self.first_metric = value
            self.bit_half = 1
            return None
        self.bit_half = 0
        if self.mode == MODE_TAIL:
            self.bit_count += 1
            if self.bit_count > self.length:
                self.end_reply()
            return None
        word = self.metric(self.first_metric, value)
        self.bit_count += 1
        if word >> 57 & 1:
            self.mode = MODE_TAIL
        elif word >> 53 & 1:
            self.end_reply()
        return word

    def end_reply(self):
        self.mode = MODE_SEARCH
        self.window = 0
        self.pilot = 0
        self.confidence = 0
        self.half_sum = 0

    @staticmethod
    def score(signs, weak):
        """Soft agreement with the FM0 pattern: 3 or 2 for a strong or weak match, 0 or 1 otherwise."""
        total = 0
        for index in range(16):
            agree = ((signs ^ ~FM0_WORD) >> index) & 1
            soft = (weak >> index) & 1
            total += (2 + (1 - soft)) if agree else soft
        return total

    def metric_shift(self):
        return max(leading_one(self.amplitude) + self.encoding - 8, 0)

    def metric(self, first, second):
        total = first + second
        difference = first - second
        branch = [saturate(total, 13), saturate(difference, 13),
                  saturate(-difference, 13), saturate(-total, 13)]
        word = 0
        for index, value in enumerate(branch):
            word |= (value & 0x1FFF) << (13 * index)
        step = self.bit_count
        if step == 0:
            word |= 1 << 52
            if self.encoding == 0:
                start = 3 if self.polarity else 0
            else:
                start = 2 if self.polarity else 1
            word |= start << 55
        last_length = step + 1 == self.length
        last_cut = step + 1 == MAX_STEPS
        if last_length or last_cut:
            word |= 1 << 53
        if last_cut and self.length > MAX_STEPS:
            word |= 1 << 57
        if self.encoding != 0:
            word |= 1 << 54
        return word


# Loop state that the hand-back sample takes from the engine
LOOP_FIELDS = ('phase', 'offset', 'first_half', 'second_half', 'last_half', 'first_count',
               'second_count', 'last_count', 'decision', 'parity', 'amplitude', 'half_sum',
               'chip_count', 'confidence', 'subcarrier_sign', 'window', 'pilot')


def replay_allowed(encoding, blf):
    """A half-bit of at most 8 samples, so that the replay's passes span the pilot count."""
    return (blf << 2) >= (250 << encoding)


def replay(history, start, end, config):
    """Both passes over history[start:...]: the loop after history[end - 1], or None if pass 2 found the preamble."""
    first = ChannelTiming()
    first.restart(*config)
    first.estimate = True
    first.hold_offset = True
    for sample in history[start:start + REPLAY_DEPTH]:
        first.advance(sample)
    second = ChannelTiming()
    second.restart(*config)
    second.offset = first.offset
    second.hold_offset = True
    for sample in history[start:end]:
        second.advance(sample)
        if second.mode != MODE_SEARCH:
            return None
    return second


class TimingUnit:
    """All 16 channels and the replay engine, stepped sample by sample in arrival order."""

    # A pending request expires at a write-back of its channel that leaves the pilot count below
    # this level. REPLAY_PILOT is the rule of release 1.1; 0 gives release 1.0's requests, which
    # wait until taken whatever the pilot count, and 1 lets them expire at a count of 0 alone.
    expire_below = REPLAY_PILOT

    def __init__(self):
        self.channels = [ChannelTiming() for _ in range(16)]
        self.configs = [(0, 0, 0)] * 16
        self.held = [(0, 0, 0)] * 16
        self.ages = [0] * 16
        self.history = [[] for _ in range(16)]
        self.pending = 0
        self.served = None
        self.served_last = 15
        self.replays = {'started': 0, 'taken': 0, 'kept': 0, 'dropped': 0}

    def configure(self, number, config):
        self.configs[number] = config

    def tick(self):
        """One tick of the epoch, which the caller places among the samples by core cycle."""
        self.ages = [age + (0 < age < AGE_OVERDUE) for age in self.ages]

    def disable(self, number):
        self.channels[number].disable()
        self.history[number] = []
        self.pending &= ~(1 << number)
        if self.served and self.served[0] == number:
            self.served = None
            self.replays['dropped'] += 1

    def clear(self):
        for number in range(16):
            self.disable(number)

    def stop(self):
        """A stop of the receive path, which acts as a disable of every channel."""
        for number in range(16):
            self.disable(number)

    def fill(self, number):
        return min(len(self.history[number]), HISTORY)

    def step(self, number, sample):
        channel = self.channels[number]
        history = self.history[number]
        index = len(history)
        history.append(sample)
        restarted = channel.take(*self.configs[number], overdue=self.ages[number] == AGE_OVERDUE)
        waiting = (channel.mode == MODE_SEARCH
                   and (channel.encoding, channel.blf, channel.length) != self.configs[number])
        self.ages[number] = max(self.ages[number], 1) if waiting else 0

        # Hand-back in cycle 6
        if self.served and self.served[0] == number and index == self.served[2]:
            _, start, end, config = self.served
            self.served = None
            state = replay(history, start, end, config)
            if state is None or channel.mode != MODE_SEARCH or restarted:
                self.replays['dropped'] += 1
            else:
                taken = state.pilot >= channel.pilot + REPLAY_MARGIN
                if taken:
                    for field in LOOP_FIELDS:
                        setattr(channel, field, getattr(state, field))
                self.replays['taken' if taken else 'kept'] += 1

        # The engine takes the next pending channel in cycle 7
        if self.served is None and self.pending:
            for turn in range(1, 17):
                chosen = (self.served_last + turn) % 16
                if self.pending >> chosen & 1:
                    break
            self.pending &= ~(1 << chosen)
            self.served_last = chosen
            written = len(self.history[chosen])
            self.served = (chosen, written - REPLAY_DEPTH, written + REPLAY_LAG - 1,
                           self.held[chosen])
            self.replays['started'] += 1

        before = channel.pilot if channel.mode == MODE_SEARCH else 0
        word = channel.advance(sample)
        self.held[number] = (channel.encoding, channel.blf, channel.length)

        # Requests and drops after the write-back
        if channel.mode != MODE_SEARCH or restarted:
            self.pending &= ~(1 << number)
            if self.served and self.served[0] == number:
                self.served = None
                self.replays['dropped'] += 1
        elif (before < REPLAY_PILOT <= channel.pilot and self.fill(number) >= REPLAY_DEPTH
              and replay_allowed(channel.encoding, channel.blf)
              and not (self.served and self.served[0] == number)):
            self.pending |= 1 << number
        elif channel.pilot < self.expire_below:
            # A request expires when its channel's pilot count falls below REPLAY_PILOT again
            # before the engine takes it (release 1.0 kept it until taken, data or idle)
            self.pending &= ~(1 << number)
        return word


def timing(samples, encoding, blf, length, replay_on=True):
    """Metric words for one channel's samples under a fixed configuration."""
    unit = TimingUnit()
    unit.configure(0, (encoding, blf, length))
    words = []
    for sample in samples:
        word = unit.step(0, sample) if replay_on else unit.channels[0].step(sample, encoding, blf, length)
        if word is not None:
            words.append(word)
    return words
