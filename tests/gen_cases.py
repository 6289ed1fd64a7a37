#!/usr/bin/env python3
"""Write the testbench stimulus and expected records into tests/cases."""

import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import adc  # noqa: E402
import channel as channel_model  # noqa: E402
import decoder  # noqa: E402
import pfb  # noqa: E402
import prototype  # noqa: E402
import tag  # noqa: E402
import timing  # noqa: E402

CASES = ROOT / "tests" / "cases"
BANNER = "// Written by tests/gen_cases.py, do not edit\n"
MAGIC = 0xED520001
US = 16

EXPECT = 1
ABORTABLE = 2
DROPPED = 3
CUT = 4
OPTIONAL = 5

BLF_CODE = {250: 125, 200: 100, 160: 80, 80: 40, 40: 20}

# Tags are limited to their channel's 1 MHz. Unfiltered, the odd harmonics of a square
# subcarrier land in other channels (the third of a Miller-4 tag at 250 kHz, 1 MHz
# away, falls on a channel's own subcarrier), which the channel model leaves out.
CHANNEL_BANDWIDTH = 1.0e6

# one bit longer than a record holds, so the chip cuts it and sets the truncated bit
TRUNCATED_LENGTH = 129

# A channel needs 200 us of carrier after it is enabled, and the stream starts as
# receiving is enabled.
LEAD = 215

# least carrier-only time between two replies on one bin, in us
REPLY_GAP = 10

# Miller 8 at 40 kHz takes 200 us a bit, so these replies are kept to the pilot,
# preamble and one data bit, at the offset that shortens them, to hold the bench
# inside its time budget.
SLOW_LENGTH = 1
SLOW_OFFSET = 0.05


def samples(microseconds):
    return int(round(microseconds * US))


class Stimulus:
    """One ADC sample file, shared by the runs that name it."""

    def __init__(self, name, duration_us, seed):
        self.name = name
        self.count = samples(duration_us) // 32 * 32
        self.seed = seed
        self.random = np.random.default_rng(seed)
        self.channels = {}

    def channel(self, bin_index, carrier_ratio, amplitude):
        if bin_index not in self.channels:
            phase = self.random.uniform(0, 2 * np.pi)
            carrier = carrier_ratio * amplitude * np.exp(1j * phase)
            self.channels[bin_index] = adc.Channel(bin_index, carrier)
        return self.channels[bin_index]

    def reply(self, bin_index, encoding, nominal_khz, offset, length, start_us,
              amplitude, carrier_ratio=3.0, corrupt=False, end_us=None):
        channel = self.channel(bin_index, carrier_ratio, amplitude)
        data = tag.random_payload(self.random, length)
        if corrupt:
            data[-3] ^= 1
        link_frequency = nominal_khz * 1e3 * (1.0 + offset)
        probe = tag.Reply(bin_index, encoding, link_frequency, data, 0.0, 1.0, 0.0)
        if end_us is not None:
            start = samples(end_us) - probe.end
        else:
            start = samples(start_us) + self.random.uniform(0.0, 1.0)
        phase = self.random.uniform(0, 2 * np.pi)
        reply = tag.Reply(bin_index, encoding, link_frequency, data, start,
                          amplitude, phase)
        for other in channel.replies:
            assert (reply.start > other.end + samples(REPLY_GAP)
                    or reply.end + samples(REPLY_GAP) < other.start), (self.name, bin_index)
        channel.replies.append(reply)
        return reply

    def compose(self, noise_rms, peak=None, quantile=1.0, bandwidth=CHANNEL_BANDWIDTH):
        """The ADC words, kept in words, and the complex signal and gain before quantization."""
        signal, gain = adc.composite(list(self.channels.values()), self.count, noise_rms,
                                     self.seed, peak, quantile, bandwidth)
        self.words = adc.adc_words(signal)
        return signal, gain

    def write(self, noise_rms, peak=None, quantile=1.0, bandwidth=CHANNEL_BANDWIDTH):
        channels = list(self.channels.values())
        signal, gain = self.compose(noise_rms, peak, quantile, bandwidth)
        words = self.words
        for channel in channels:
            for reply in channel.replies:
                assert reply.end + 32 * US < self.count, self.name
        path = CASES / f"{self.name}_adc.hex"
        with open(path, "w") as handle:
            handle.write(BANNER)
            handle.write(f"// {self.count} samples, I in 23:12, Q in 11:0\n")
            handle.write("\n".join(f"{word:06x}" for word in words))
            handle.write("\n")
        peak = int(np.max(np.abs(np.concatenate([signal.real, signal.imag]))))
        print(f"{path.name}: {self.count} samples, peak {peak}, "
              f"clipped {adc.clipped(signal)}, gain {gain:.3f}")


# The chip's filter bank closes its frames on the stream samples that the model's frames
# close on when it starts at this sample. Its channel unit starts from the lead loop, so
# some projected samples still differ from the model's (about 2% late in the miller run,
# most of them in the noise-free strong run), and only the RTL can confirm a choice.
CHIP_SKIP = 29


def signed12(values):
    values = np.asarray(values) & 0xFFF
    return np.where(values >= 2048, values - 4096, values).tolist()


def model_replies(run, replay=True, skip=0):
    """Decoded bits of each reply of a run, through the models of every unit of the chip.

    The chip's frames may start a few samples away from the model's, so skip drops that many
    ADC samples first. With replay false the timing unit never asks for a replay.
    """
    words = np.asarray(run.stimulus.words[skip:])
    bins = [0] * 16
    enable = 0
    unit = timing.TimingUnit()
    for number, (word, length, *_) in run.configs.items():
        bins[number] = word & 31
        enable |= 1 << number
        unit.configure(number, (word >> 5 & 3, word >> 8, length))
    frames = pfb.channelize(signed12(words >> 12), signed12(words), bins, enable)
    channels = channel_model.ChannelUnit()
    found = {number: [] for number in run.configs}
    current = {number: [] for number in run.configs}
    kept = timing.REPLAY_PILOT
    if not replay:
        timing.REPLAY_PILOT = 32
    try:
        for frame in frames:
            for number, sample_i, sample_q in frame:
                word = unit.step(number, channels.push(number, sample_i, sample_q))
                if word is None:
                    continue
                if word >> decoder.FIRST_BIT & 1:
                    current[number] = []
                current[number].append(word)
                if word >> decoder.LAST_BIT & 1:
                    found[number].append(decoder.decode(current[number]))
    finally:
        timing.REPLAY_PILOT = kept
    return found, unit.replays


def check_run(run, replay=True, skip=0):
    """Outcome of every expected record: decoded, missed or wrong, in the order of the records."""
    found, replays = model_replies(run, replay, skip)
    channels = list(run.stimulus.channels.values())
    outcomes = []
    for record in adc.expected_records(run.mapping, channels):
        if record.end >= run.stop:
            continue
        bits = record.reply.data[:adc.RECORD_BITS]
        decoded = found[record.channel]
        if bits in decoded:
            decoded.remove(bits)
            outcomes.append((record, "decoded"))
        else:
            outcomes.append((record, "missed or wrong"))
    extra = sum(len(left) for left in found.values())
    return outcomes, replays, extra


def config_word(bin_index, encoding, nominal_khz):
    return bin_index | encoding << 5 | BLF_CODE[nominal_khz] << 8


class Run:
    """Channel set-up, event times and expected records of one bench run."""

    def __init__(self, name, stimulus, stop_us, events_us=()):
        self.name = name
        self.stimulus = stimulus
        self.stop = samples(stop_us) // 32 * 32
        self.events = [samples(time) for time in events_us] + [0] * 4
        self.configs = {}
        self.mapping = []
        self.flagger = lambda record: EXPECT

    def channel(self, number, bin_index, encoding, nominal_khz, length,
                first_us=0.0, last_us=1e9, later=None, cuts_us=(), cut_length_us=0.0):
        """A cut disables the channel for 5 us, or for cut_length_us when that is given."""
        assert len(cuts_us) <= 2
        self.configs[number] = (config_word(bin_index, encoding, nominal_khz),
                                length, later, [samples(time) for time in cuts_us],
                                samples(cut_length_us))
        self.mapping.append((number, bin_index, samples(first_us), samples(last_us)))

    def cut(self, record):
        """A reply whose channel is disabled while it is under way."""
        cuts, length = self.configs[record.channel][3:]
        length = length or samples(5)
        return any(record.start <= cut + length and cut <= record.end for cut in cuts)

    def write(self):
        channels = list(self.stimulus.channels.values())
        records = [record for record in adc.expected_records(self.mapping, channels)
                   if record.end < self.stop]

        # the bench repeats the 32 samples before the stop, so they must hold carriers only
        for channel in channels:
            for reply in channel.replies:
                assert reply.start > self.stop or reply.end < self.stop - 64, \
                    (self.name, channel.bin_index, reply.start)
        header = (MAGIC << 224 | self.stimulus.count << 192 | len(records) << 160
                  | self.stop << 128 | self.events[0] << 96 | self.events[1] << 64
                  | self.events[2] << 32 | self.events[3])
        lines = [header]
        for number in range(16):
            entry = 0
            if number in self.configs:
                word, length, later, cuts, cut_length = self.configs[number]
                entry = 1 << 24 | length << 16 | word
                if later is not None:
                    entry |= 1 << 56 | later[1] << 48 | later[0] << 32
                for slot, cut in enumerate(cuts):
                    entry |= cut << (64 + 32 * slot)
                entry |= cut_length << 128
            lines.append(entry)
        for record in records:
            words = record.words
            line = (words[0] << 224 | words[1] << 192 | words[2] << 160
                    | words[3] << 128 | record.length << 120 | record.channel << 116
                    | int(record.crc_good) << 115 | int(record.truncated) << 114
                    | self.flagger(record) << 104 | record.start << 64
                    | record.data_end << 32 | record.end)
            lines.append(line)
        path = CASES / f"{self.name}.hex"
        with open(path, "w") as handle:
            handle.write(BANNER)
            handle.write(f"// run {self.name} on {self.stimulus.name}_adc.hex\n")
            handle.write("\n".join(f"{line:064x}" for line in lines))
            handle.write("\n")
        flags = [self.flagger(record) for record in records]
        print(f"{path.name}: {len(records)} replies, flags {flags}")


def workload():
    stimulus = Stimulus("workload", 2760, seed=1)
    generator = np.random.default_rng(11)
    ratios = generator.uniform(1.0, 8.0, 16)
    offsets = generator.permutation(np.linspace(-0.02, 0.02, 16))
    for number in range(16):
        stimulus.reply(2 * number + 1, tag.MILLER4, 250, offsets[number], 128, None,
                       amplitude=1.0, carrier_ratio=ratios[number], end_us=2685)
    stimulus.write(noise_rms=1.0, peak=2047, quantile=0.9999)

    run = Run("workload", stimulus, stop_us=2720)
    for number in range(16):
        run.channel(number, 2 * number + 1, tag.MILLER4, 250, 128)
    run.write()


def fm0():
    stimulus = Stimulus("fm0", 870, seed=2)
    offsets = [-0.05, 0.0, 0.05]
    for number in range(7):
        ratio = 1.0 + number
        offset = offsets[number % 3]
        stimulus.reply(2 * number, tag.FM0, 250, offset, 48,
                       LEAD + stimulus.random.uniform(0, 20), 1.0, ratio)
        stimulus.reply(2 * number, tag.FM0, 250, offsets[(number + 1) % 3], 48,
                       530 + stimulus.random.uniform(0, 15), 1.0, ratio)
    stimulus.reply(14, tag.FM0, 250, 0.05, TRUNCATED_LENGTH, LEAD, 1.0, 8.0)
    for number in range(8, 16):
        stimulus.reply(2 * number, tag.FM0, 40, offsets[number % 3], 4,
                       LEAD + stimulus.random.uniform(0, 10), 1.0, 9.0 - (number - 7))
    stimulus.write(noise_rms=0.5, peak=1700)

    run = Run("fm0", stimulus, stop_us=840)
    for number in range(7):
        run.channel(number, 2 * number, tag.FM0, 250, 48)
    run.channel(7, 14, tag.FM0, 250, TRUNCATED_LENGTH)
    for number in range(8, 16):
        run.channel(number, 2 * number, tag.FM0, 40, 4)
    run.write()


# A third wave of Miller-2 replies at 250 kHz, in the time that the Miller-8 pilots leave
# free, as (bin, offset, start in us). The +5% reply on bin 29 is the one that only the
# history decides. The live loop alone slips chips through its pilot at that offset and
# never holds the Miller half-bit alignment long enough to count 14 pilot half-bits, so
# the preamble is missed. The replay's pass 1 estimates the offset over the 96 stored
# samples and its pass 2 hands back a pilot count at least 2 above the live one, which
# finds the preamble. The set was picked with --check, on which every reply of the run
# decodes with the replay and this one is lost with REPLAY_PILOT out of reach.
HISTORY_REPLIES = [(29, 0.05, 1837.5), (31, -0.05, 2610.4), (23, -0.05, 3395.2)]

# Channels 6 and 7 trade bins, so the history-decided reply is on channel 7. Channel 3
# is disabled from before that reply until after it. Each channel's history row must
# then step on its own samples alone, because the replay on channel 7 reads back the
# pilot from a row that channel 3 leaves idle.
MILLER_BINS = (17, 19, 21, 23, 25, 27, 31, 29)
MILLER_IDLE_US = (1760.0, 800.0)


def miller():
    stimulus = Stimulus("miller", 4840, seed=3)
    offsets = [-0.05, 0.0, 0.05]
    for number in range(8):
        bin_index = (2 * number + 17) % 32
        stimulus.reply(bin_index, tag.MILLER2, 250, offsets[number % 3], 64,
                       LEAD + stimulus.random.uniform(0, 45), 1.0, 1.0 + number)
        stimulus.reply(bin_index, tag.MILLER2, 250, offsets[(number + 2) % 3], 64,
                       1010 + stimulus.random.uniform(0, 50), 1.0, 1.0 + number)
    for number in range(8, 16):
        stimulus.reply(2 * (number - 8) + 1, tag.MILLER8, 40, SLOW_OFFSET,
                       SLOW_LENGTH, LEAD + stimulus.random.uniform(0, 10), 1.0, 16.0 - number)
    for bin_index, offset, start_us in HISTORY_REPLIES:
        stimulus.reply(bin_index, tag.MILLER2, 250, offset, 64, start_us, 1.0)
    stimulus.write(noise_rms=0.5, peak=1700)

    run = Run("miller", stimulus, stop_us=4804)
    idle_start, idle_length = MILLER_IDLE_US
    for number in range(8):
        if number == 3:
            run.channel(number, MILLER_BINS[number], tag.MILLER2, 250, 64,
                        cuts_us=(idle_start,), cut_length_us=idle_length)
        else:
            run.channel(number, MILLER_BINS[number], tag.MILLER2, 250, 64)
    for number in range(8, 16):
        run.channel(number, 2 * (number - 8) + 1, tag.MILLER8, 40, SLOW_LENGTH)

    # Channel 7's first two replies are listed, because the chip loses both with the request
    # expiry. On the chip's own projected samples a replay of noise hands its state to channel
    # 7 at about 210 us, 24 us before the first reply, with an offset of +4.5% against the
    # reply's -5%. The live loop misses that preamble and then holds a pilot count of 25 to 31
    # from about 400 us until after the second reply, whose preamble it misses too. The timing
    # model fed with the samples that reach the chip's timing unit gives the same, and decodes
    # both with release 1.0's requests and with the live loop alone. The model of the whole
    # chip, whose projected samples differ slightly, decodes both with the expiry.
    history_start = samples(HISTORY_REPLIES[0][2])
    run.flagger = lambda record: (OPTIONAL if record.channel == 7 and record.start < history_start
                                  else EXPECT)
    run.write()


# The second reply is slower and drives the ADC about 6 dB into clipping, so that the
# channel's covariance passes 2^27 and the axis CORDIC takes its largest block-scaling
# step. A 250 kHz reply is smoothed too much by the filter bank to get there. On bin 24
# the clipping harmonics fall on bins 8 and 24 alone, and the covariance's size does not
# depend on where the chip's frames start.
#
# The third reply, also at 80 kHz, gives chip sums between 2^14 and 2^15, so bit 14 carries
# most of each positive half-bit. With that bit of the half-bit value stuck at 0 the positive
# half-bits turn weak, the preamble score stays low and the reply is lost. On the RTL this
# held from amplitude 560 to 640 and not at 720. Below about 500 the reply is lost even
# without the fault, because the chip amplitude average still follows the strong reply
# before it, so the amplitude must not be moved without a new check.
def strong():
    stimulus = Stimulus("strong", 1580, seed=4)
    stimulus.reply(7, tag.FM0, 250, 0.0, 128, LEAD, amplitude=1800.0, carrier_ratio=0.1)
    stimulus.reply(24, tag.FM0, 80, 0.0, 8, 815, amplitude=4000.0, carrier_ratio=0.02)
    stimulus.reply(24, tag.FM0, 80, 0.0, 8, 1175, amplitude=600.0, carrier_ratio=0.02)
    stimulus.write(noise_rms=0.0, bandwidth=None)

    run = Run("strong", stimulus, stop_us=1550)
    run.channel(3, 7, tag.FM0, 250, 128)
    run.channel(4, 24, tag.FM0, 80, 8)
    run.write()


def traffic():
    stimulus = Stimulus("traffic", 1000, seed=5)
    for start in (225, 495, 715):
        stimulus.reply(3, tag.FM0, 250, 0.0, 32, start, 1.0, 2.0)
    for start in (LEAD, 490):
        stimulus.reply(8, tag.FM0, 250, 0.05, 48, start, 1.0, 5.0)
    stimulus.reply(14, tag.FM0, 200, 0.05, 32, LEAD, 1.0, 8.0, corrupt=True)
    stimulus.reply(14, tag.FM0, 200, 0.05, 32, 700, 1.0, 8.0)
    stimulus.reply(19, tag.MILLER2, 250, 0.0, 8, LEAD, 1.0, 1.0)
    for start in (218, 500, 775):
        stimulus.reply(27, tag.FM0, 250, -0.05, 16, start, 1.0, 4.0)
    for start in (220, 700):
        stimulus.reply(11, tag.FM0, 250, 0.0, 32, start, 1.0, 3.0)
    for start in (222, 710):
        stimulus.reply(25, tag.FM0, 250, 0.05, 32, start, 1.0, 6.0)
    for start in (230, 560, 712):
        stimulus.reply(6, tag.FM0, 250, 0.0, 16, start, 1.0, 3.0)
    stimulus.write(noise_rms=0.5, peak=1700)

    def channels(run, remap_us=None, cuts_us=(), moved=5):
        run.channel(0, 3, tag.FM0, 250, 32)
        run.channel(1, 8, tag.FM0, 250, 48)
        run.channel(2, 14, tag.FM0, 200, 32)
        run.channel(3, 19, tag.MILLER2, 250, 8)
        run.channel(4, 27, tag.FM0, 250, 16, cuts_us=cuts_us)
        if remap_us is None:
            run.channel(moved, 11, tag.FM0, 250, 32)
        else:
            run.channel(moved, 11, tag.FM0, 250, 32, last_us=remap_us,
                        later=(config_word(25, tag.FM0, 250), 32))
            run.mapping.append((moved, 25, samples(remap_us), samples(1e9)))

    # Channel 4 is disabled for 5 us in the preamble of its second reply. Channels 5 and
    # 7 to 15 all map bin 6 and are disabled in the data of its first reply, which leaves
    # the decoder holding an unfinished reply on each. The host then holds the link from
    # before the second reply's record until after the third reply has ended, so the
    # third needs the other slot.
    run = Run("config", stimulus, stop_us=960, events_us=(480, 380, 690, 870))
    channels(run, remap_us=480, cuts_us=(560,), moved=6)
    for number in (5, *range(7, 16)):
        run.channel(number, 6, tag.FM0, 250, 16, cuts_us=(322,))
    run.flagger = lambda record: OPTIONAL if run.cut(record) else EXPECT
    run.write()

    run = Run("backpressure", stimulus, stop_us=960, events_us=(230, 870))
    channels(run)
    drop_start = samples(705)
    run.flagger = lambda record: (DROPPED if record.channel in (0, 4)
                                  and record.start >= drop_start else EXPECT)
    run.write()

    for name in ("crc_error", "adc_late"):
        run = Run(name, stimulus, stop_us=480)
        channels(run)
        run.write()


def abort():
    stimulus = Stimulus("abort", 1050, seed=6)
    for start in (LEAD, 755):
        stimulus.reply(5, tag.FM0, 250, 0.0, 32, start, 1.0, 3.0)
    for start in (220, 760):
        stimulus.reply(12, tag.FM0, 250, 0.05, 32, start, 1.0, 6.0)
    for start in (LEAD, 755):
        stimulus.reply(21, tag.FM0, 160, -0.05, 16, start, 1.0, 1.5)
    for start in (225, 765):
        stimulus.reply(30, tag.FM0, 250, 0.0, 32, start, 1.0, 7.0)
    for start in (330, 770):
        stimulus.reply(26, tag.FM0, 250, -0.05, 32, start, 1.0, 2.5)
    stimulus.write(noise_rms=0.5, peak=1700)

    abort_sample = samples(465)

    def flag(record):
        if record.end < abort_sample:
            return ABORTABLE
        if record.start < abort_sample:
            return CUT
        return EXPECT

    # The core reset run ends once the chip is set up again, before the third wave.
    for name in ("reset_core", "reset_datapath", "bist"):
        stop = 552 if name == "reset_core" else 1010
        run = Run(name, stimulus, stop_us=stop, events_us=(230, 455, 465))
        run.channel(0, 5, tag.FM0, 250, 32)
        run.channel(1, 12, tag.FM0, 250, 32)
        run.channel(2, 21, tag.FM0, 160, 16)
        run.channel(3, 30, tag.FM0, 250, 32)
        run.channel(4, 26, tag.FM0, 250, 32)
        run.flagger = flag
        run.write()


# Wave of 16 replies at 250 kHz that start within a sample of each other after 700 us of
# noise on every channel: three channels in four carry Miller-2 at -5% or +5% and ask for
# replays, in the noise and in their pilots, and the others carry Miller-4, which never asks.
# The seed is the stimulus's only free choice. The request rules were weighed on this wave over
# WAVE_SEEDS taken in order (tests/units/timing/waves.py), and the chip bench runs the first of
# them, whatever its outcome, as the second part of the mixed run's simulation.
WAVE_US = 700.0
WAVE_OFFSETS = (-0.05, 0.05)
WAVE_SEEDS = range(101, 101 + 96)


def wave_encoding(number):
    return tag.MILLER4 if number % 4 == 3 else tag.MILLER2


def wave_run(seed, name="wave"):
    """The wave at one seed, channel n on bin 2n + 1, with its ADC words made but not written."""
    stimulus = Stimulus(name, WAVE_US + 700, seed=seed)
    for number in range(16):
        encoding = wave_encoding(number)
        offset = 0.0 if encoding == tag.MILLER4 else WAVE_OFFSETS[number % 2]
        stimulus.reply(2 * number + 1, encoding, 250, offset, 16, WAVE_US, 1.0,
                       1.0 + number % 8)
    stimulus.compose(noise_rms=0.5, peak=1700)
    run = Run(name, stimulus, stop_us=WAVE_US + 660)
    for number in range(16):
        run.channel(number, 2 * number + 1, wave_encoding(number), 250, 16)
    return run


def wave():
    run = wave_run(WAVE_SEEDS[0])
    run.stimulus.write(noise_rms=0.5, peak=1700)
    run.write()


def mixed():
    stimulus = Stimulus("mixed", 920, seed=7)
    offsets = np.linspace(-0.03, 0.03, 15)
    for number in range(15):
        stimulus.reply(2 * number + 1, tag.FM0, 250, offsets[number], 128, None,
                       1.0, 1.0 + number % 8, end_us=830)
    stimulus.reply(31, tag.FM0, 250, 0.0, 32, 680, 1.0, 4.0)
    # a short reply that starts with the others, so that all 16 channels ask for the
    # replay within a few samples of each other
    stimulus.reply(31, tag.FM0, 250, 0.02, 32, 242, 1.0, 4.0)
    stimulus.write(noise_rms=0.5, peak=1700)

    run = Run("mixed", stimulus, stop_us=892)
    for number in range(15):
        run.channel(number, 2 * number + 1, tag.FM0, 250, 128)
    run.channel(15, 31, tag.FM0, 250, 32)
    run.write()


def coefficients():
    values = prototype.coefficients()
    assert len(values) == 256
    path = CASES / "coefficients.hex"
    with open(path, "w") as handle:
        handle.write(BANNER)
        handle.write("\n".join(f"{value & 0xFFFF:04x}" for value in values))
        handle.write("\n")


def check(names):
    """Decode the named runs through the models with and without the replay."""
    runs = []
    Run.write = lambda run: runs.append(run)
    for name in names:
        globals()[name]()
    for run in runs:
        with_replay, replays, extra = check_run(run, True, CHIP_SKIP)
        without, _, extra_alone = check_run(run, False, CHIP_SKIP)
        print(f"{run.name}: replays {replays}, extra records {extra} with the replay, "
              f"{extra_alone} without")
        for (record, outcome), (_, alone) in zip(with_replay, without):
            print(f"  channel {record.channel:2d} at {record.reply.start / US:7.1f} us, "
                  f"{record.reply.link_frequency / 1e3:5.1f} kHz: replay {outcome}, "
                  f"live loop alone {alone}")


def main():
    CASES.mkdir(parents=True, exist_ok=True)
    if sys.argv[1:2] == ["--check"]:
        check(sys.argv[2:])
        return
    coefficients()
    workload()
    fm0()
    miller()
    strong()
    traffic()
    abort()
    mixed()
    wave()


if __name__ == "__main__":
    main()
