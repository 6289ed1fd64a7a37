"""Bit-accurate model of the polyphase filter (pfb_filter) and the DFT (pfb_fft)."""

import math

from prototype import coefficients

BRANCHES = 32
TAPS_PER_BRANCH = 8
FRAME = 16
HISTORY = BRANCHES * TAPS_PER_BRANCH
FIRST_FRAME = HISTORY // FRAME - 1
BRANCH_SHIFT = 10
BRANCH_BITS = 18
STAGE_BITS = 19
OUTPUT_BITS = 16
TWIDDLE_ONE = 1 << 14

# Twiddles W32^t = C + jS for t = 0..31, with 1.0 = 2^14
TWIDDLE_COS = [round(TWIDDLE_ONE * math.cos(2 * math.pi * t / 32)) for t in range(32)]
TWIDDLE_SIN = [round(-TWIDDLE_ONE * math.sin(2 * math.pi * t / 32)) for t in range(32)]
HALF_ROOT = TWIDDLE_COS[4]


def saturate(value: int, bits: int) -> int:
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def fits(value: int, bits: int) -> bool:
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def bit_reverse(value: int, bits: int = 5) -> int:
    return int(format(value, f"0{bits}b")[::-1], 2)


def tap(branch: int, depth: int) -> int:
    """Prototype index used by a branch at a tap (depth 0 is the newest sample)."""
    return 32 * depth + 31 - branch


def branches(samples_i: list[int], samples_q: list[int], frame: int, taps: list[int]) -> list[tuple[int, int]]:
    """Branch outputs of one frame, as (I, Q) pairs of 18-bit values."""
    outputs = []
    for branch in range(BRANCHES):
        sum_i = 0
        sum_q = 0
        for depth in range(TAPS_PER_BRANCH):
            sample = FRAME * frame + branch - 16 - 32 * depth
            weight = taps[tap(branch, depth)]
            sum_i += weight * samples_i[sample]
            sum_q += weight * samples_q[sample]
        assert fits(sum_i, 31) and fits(sum_q, 31)
        outputs.append((saturate((sum_i + 512) >> BRANCH_SHIFT, BRANCH_BITS),
                        saturate((sum_q + 512) >> BRANCH_SHIFT, BRANCH_BITS)))
    return outputs


def butterflies(work: list[tuple[int, int]], span: int) -> None:
    """Radix-2 butterflies on elements span apart, both outputs halved with rounding."""
    for base in range(0, BRANCHES, 2 * span):
        for offset in range(span):
            top_real, top_imag = work[base + offset]
            bottom_real, bottom_imag = work[base + offset + span]
            work[base + offset] = ((top_real + bottom_real + 1) >> 1, (top_imag + bottom_imag + 1) >> 1)
            work[base + offset + span] = ((top_real - bottom_real + 1) >> 1, (top_imag - bottom_imag + 1) >> 1)


def turn(value: tuple[int, int]) -> tuple[int, int]:
    """Multiply by -j."""
    return value[1], -value[0]


def twiddle(value: tuple[int, int], index: int) -> tuple[int, int]:
    """Multiply by W32^index, rounding as the serial multiplier does."""
    real, imag = value
    cos = TWIDDLE_COS[index]
    sin = TWIDDLE_SIN[index]
    out_real = (real * cos - imag * sin + 8192) >> 14
    out_imag = (real * sin + imag * cos + 8192) >> 14
    assert fits(out_real, STAGE_BITS) and fits(out_imag, STAGE_BITS)
    return out_real, out_imag


def eighth(value: tuple[int, int], power: int) -> tuple[int, int]:
    """Multiply by W8^power, with 1/sqrt(2) as 11585 / 2^14."""
    real, imag = value
    if power == 1:
        return ((real + imag) * HALF_ROOT + 8192) >> 14, ((imag - real) * HALF_ROOT + 8192) >> 14
    if power == 2:
        return turn(value)
    if power == 3:
        return ((imag - real) * HALF_ROOT + 8192) >> 14, ((-real - imag) * HALF_ROOT + 8192) >> 14
    return value


def dft(values: list[tuple[int, int]], odd: bool) -> list[tuple[int, int]]:
    """32-point radix-2^2 decimation-in-frequency FFT with a halving at every butterfly, indexed by bin."""
    work = list(values)
    butterflies(work, 16)
    for element in range(24, 32):
        work[element] = turn(work[element])
    butterflies(work, 8)
    for element in range(BRANCHES):
        work[element] = twiddle(work[element], (element & 7) * ((element >> 4 & 1) + 2 * (element >> 3 & 1)))
    butterflies(work, 4)
    for element in range(BRANCHES):
        if element & 6 == 6:
            work[element] = turn(work[element])
    butterflies(work, 2)
    for element in range(1, BRANCHES, 2):
        work[element] = eighth(work[element], (element >> 2 & 1) + 2 * (element >> 1 & 1))
    butterflies(work, 1)
    for real, imag in work:
        assert fits(real, STAGE_BITS) and fits(imag, STAGE_BITS)

    bins = [(0, 0)] * BRANCHES
    for element, (real, imag) in enumerate(work):
        number = bit_reverse(element)
        if odd and number & 1:
            real = -real
            imag = -imag
        bins[number] = (saturate((real + 1) >> 1, OUTPUT_BITS), saturate((imag + 1) >> 1, OUTPUT_BITS))
    return bins


def channelize(samples_i: list[int], samples_q: list[int], channel_bin: list[int],
               channel_enable: int = 0xFFFF, taps: list[int] | None = None) -> list[list[tuple[int, int, int]]]:
    """Channel outputs of every complete frame after a clear.

    Returns one list per frame from frame 15 on, each holding (channel, I, Q) for the enabled channels
    in ascending order. The hardware delivers a frame once the branches of the next frame arrive, so it
    gives all but the last frame of a stream.
    """
    taps = coefficients() if taps is None else taps
    frames = []
    for frame in range(FIRST_FRAME, len(samples_i) // FRAME):
        bins = dft(branches(samples_i, samples_q, frame, taps), bool(frame & 1))
        frames.append([(channel, *bins[channel_bin[channel]])
                       for channel in range(16) if channel_enable >> channel & 1])
    return frames

