"""Channel unit reference: carrier removal, I/Q covariance, principal axis and projection.

Bit-accurate to the channel unit RTL. A sample is projected onto the axis that the channel's
previous sample left in STATE, and the new axis comes from the covariance that includes the
sample itself.
"""

from dataclasses import dataclass
import math

# Averaging shifts once the start-up count is reached
CARRIER_SHIFT = 9
COVARIANCE_SHIFT = 5
COUNT_MAX = 511

CARRIER_FRACTION = 9
CARRIER_WIDTH = 25
COVARIANCE_WIDTH = 32
ANGLE_WIDTH = 16

VECTOR_WIDTH = 18
VECTOR_STEPS = 8
ROTATE_WIDTH = 19
ROTATE_GUARD = 2
ROTATE_STEPS = 8
ROTATE_ANGLE_WIDTH = 15

NUM_CHANNELS = 16

# atan(2^-i) in units of 2^-16 of a turn, i = 0..8
ATAN_TABLE = tuple(round(math.atan(2.0 ** -i) * 65536 / (2 * math.pi)) for i in range(9))


def wrap(value, bits):
    """Two's complement value of the low `bits` bits."""
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def bit_length(count):
    return count.bit_length()


def invert(value):
    """Ones' complement negation, as the quadrant steps do it."""
    return -value - 1


@dataclass
class ChannelState:
    """One channel's three STATE words, decoded."""

    carrier_i: int = 0
    carrier_q: int = 0
    count: int = 0
    covariance_a: int = 0
    covariance_b: int = 0
    axis: int = 0

    def carrier_word(self):
        mask = (1 << CARRIER_WIDTH) - 1
        return (self.carrier_i & mask) | ((self.carrier_q & mask) << 25) | (self.count << 50)

    def covariance_word(self):
        mask = (1 << COVARIANCE_WIDTH) - 1
        return (self.covariance_a & mask) | ((self.covariance_b & mask) << 32)

    def axis_word(self):
        return self.axis & 0xFFFF

    @classmethod
    def from_words(cls, carrier, covariance, axis):
        return cls(
            carrier_i=wrap(carrier, CARRIER_WIDTH),
            carrier_q=wrap(carrier >> 25, CARRIER_WIDTH),
            count=(carrier >> 50) & 0x1FF,
            covariance_a=wrap(covariance, COVARIANCE_WIDTH),
            covariance_b=wrap(covariance >> 32, COVARIANCE_WIDTH),
            axis=axis & 0xFFFF,
        )


def normalize(a, b):
    """Coarse block scaling of the covariance to 16 bits for the vectoring CORDIC."""
    magnitude = (a ^ (a >> 31)) | (b ^ (b >> 31))
    shift = 16
    for candidate in (0, 4, 8, 12):
        if (magnitude >> (15 + candidate)) & ((1 << (16 - candidate)) - 1) == 0:
            shift = candidate
            break
    return wrap(a >> shift, 16), wrap(b >> shift, 16)


def vector_angle(a, b):
    """Angle of (a, b) in units of 2^-16 of a turn, by an 8-step vectoring CORDIC."""
    if a < 0:
        x, y, z = invert(a), invert(b), 1 << 15
    else:
        x, y, z = a, b, 0
    for i in range(VECTOR_STEPS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN_TABLE[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN_TABLE[i]
        x = wrap(x, VECTOR_WIDTH)
        y = wrap(y, VECTOR_WIDTH)
        z &= 0xFFFF
    return z


def choose_axis(double_angle, previous):
    """Half of the covariance angle, on the side within a quarter turn of the previous axis."""
    half = double_angle >> 1
    difference = (half - previous) & 0xFFFF
    flip = ((difference >> 15) ^ (difference >> 14)) & 1
    return half | (flip << 15)


def project(d_i, d_q, axis):
    """Component of (d_i, d_q) along the axis, by a quadrant step and an 8-step rotation CORDIC."""
    quadrant = ((axis >> 14) + ((axis >> 13) & 1)) & 3
    residual = wrap(axis, 14)
    if quadrant == 0:
        x, y = d_i, d_q
    elif quadrant == 1:
        x, y = d_q, invert(d_i)
    elif quadrant == 2:
        x, y = invert(d_i), invert(d_q)
    else:
        x, y = invert(d_q), d_i
    x <<= ROTATE_GUARD
    y <<= ROTATE_GUARD
    z = residual
    for i in range(1, ROTATE_STEPS + 1):
        if z >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z - ATAN_TABLE[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z + ATAN_TABLE[i]
        x = wrap(x, ROTATE_WIDTH)
        y = wrap(y, ROTATE_WIDTH)
        z = wrap(z, ROTATE_ANGLE_WIDTH)

    # Gain of the 8 steps is 1.1644, taken out as 1 - 1/8 - 1/64
    scaled = wrap(x - (x >> 3) - (x >> 6), ROTATE_WIDTH)
    return saturate(scaled >> ROTATE_GUARD, 16)


def step(sample_i, sample_q, state, restart=False):
    """One channel sample. Returns the projected sample and the channel's new state."""
    count = 0 if restart else state.count
    carrier_shift = min(bit_length(count), CARRIER_SHIFT)
    covariance_shift = min(bit_length(count), COVARIANCE_SHIFT)

    # Carrier removal
    error_i = (sample_i << CARRIER_FRACTION) - state.carrier_i
    error_q = (sample_q << CARRIER_FRACTION) - state.carrier_q
    carrier_i = state.carrier_i + (error_i >> carrier_shift)
    carrier_q = state.carrier_q + (error_q >> carrier_shift)
    if count == 0:
        d_i = d_q = 0
    else:
        d_i = saturate(error_i >> CARRIER_FRACTION, 16)
        d_q = saturate(error_q >> CARRIER_FRACTION, 16)

    # Projection on the previous axis
    proj = project(d_i, d_q, state.axis)

    # Covariance as (II - QQ) / 2 and 2 IQ / 2
    product_a = ((d_i + d_q) * (d_i - d_q)) >> 1
    product_b = d_i * d_q
    covariance_a = state.covariance_a + ((product_a - state.covariance_a) >> covariance_shift)
    covariance_b = state.covariance_b + ((product_b - state.covariance_b) >> covariance_shift)

    # New axis
    a, b = normalize(covariance_a, covariance_b)
    axis = choose_axis(vector_angle(a, b), state.axis)

    new_state = ChannelState(
        carrier_i=carrier_i,
        carrier_q=carrier_q,
        count=min(count + 1, COUNT_MAX),
        covariance_a=covariance_a,
        covariance_b=covariance_b,
        axis=axis,
    )
    return proj, new_state


def process(samples_i, samples_q, state=None, restart_first=False):
    """Run consecutive samples of one channel. Returns the projections and the final state."""
    state = state if state is not None else ChannelState()
    projections = []
    for index, (sample_i, sample_q) in enumerate(zip(samples_i, samples_q)):
        proj, state = step(sample_i, sample_q, state, restart_first and index == 0)
        projections.append(proj)
    return projections, state


class ChannelUnit:
    """All 16 channels in arrival order, with the unit's frame tracking and `clear`."""

    def __init__(self):
        self.clear()

    def clear(self):
        """Datapath reset. The RTL also drops the samples still in its buffer or in flight when
        `clear` rises, up to the 16 last ones pushed, which this model cannot tell."""
        self.states = [ChannelState() for _ in range(NUM_CHANNELS)]
        self.last_channel = NUM_CHANNELS - 1
        self.seen_current = 0
        self.seen_previous = 0

    def stop(self):
        """Receive path stopped. The filter bank counts its samples from zero when it runs again,
        which turns the channel on bin b by a multiple of b/32 of a turn, so every channel
        restarts at its next sample as after a clear, with STATE kept."""
        self.last_channel = NUM_CHANNELS - 1
        self.seen_current = 0
        self.seen_previous = 0

    def push(self, channel, sample_i, sample_q):
        """One sample from the filter bank. Returns the projected sample."""
        if channel <= self.last_channel:
            self.seen_previous = self.seen_current
            self.seen_current = 0
        restart = not (self.seen_previous >> channel) & 1
        self.seen_current |= 1 << channel
        self.last_channel = channel
        proj, self.states[channel] = step(sample_i, sample_q, self.states[channel], restart)
        return proj


def run(frames, unit=None):
    """Whole run: `frames` is a list of frames, each a list of (channel, i, q) or the string
    'clear' or 'stop'. Returns the list of (channel, projection) in output order."""
    unit = unit if unit is not None else ChannelUnit()
    outputs = []
    for frame in frames:
        if frame == "clear":
            unit.clear()
            continue
        if frame == "stop":
            unit.stop()
            continue
        for channel, sample_i, sample_q in frame:
            outputs.append((channel, unit.push(channel, sample_i, sample_q)))
    return outputs
