"""Kaiser-window prototype of the 32-channel, 2x-oversampled filter bank."""

import numpy as np

SAMPLE_RATE = 16e6
TAPS = 256
CHANNELS = 32
CUTOFF = 480e3
KAISER_BETA = 8.0
DC_GAIN = 1 << 19
PASSBAND_EDGE = 325e3
STOPBAND_EDGE = 650e3


def coefficients() -> list[int]:
    """Taps h[0..255] as 16-bit two's complement values, summing to exactly 2^19."""
    n = np.arange(TAPS) - (TAPS - 1) / 2
    ideal = 2 * CUTOFF / SAMPLE_RATE * np.sinc(2 * CUTOFF / SAMPLE_RATE * n)
    taps = ideal * np.kaiser(TAPS, KAISER_BETA)
    taps = np.round(taps / taps.sum() * DC_GAIN).astype(np.int64)

    # Put the rounding residue on the two centre taps to keep the DC gain a power of two
    residue = DC_GAIN - int(taps.sum())
    taps[TAPS // 2 - 1] += residue // 2
    taps[TAPS // 2] += residue // 2
    assert taps.sum() == DC_GAIN
    assert taps.max() < 1 << 15 and taps.min() >= -(1 << 15)
    return [int(value) for value in taps]


def response(points: int = 1 << 18) -> tuple[np.ndarray, np.ndarray]:
    """Frequency (Hz) and gain relative to DC of the quantized taps, over 0 to fs/2."""
    spectrum = np.fft.rfft(np.array(coefficients(), dtype=float), points)
    frequency = np.fft.rfftfreq(points, 1 / SAMPLE_RATE)
    return frequency, np.abs(spectrum) / DC_GAIN


def figures() -> dict[str, float]:
    """Design figures measured on the quantized taps."""
    frequency, gain = response()
    decibels = 20 * np.log10(np.maximum(gain, 1e-12))
    passband = decibels[frequency <= PASSBAND_EDGE]
    stopband = decibels[frequency >= STOPBAND_EDGE]
    taps = np.array(coefficients())
    return {
        "passband_edge_hz": PASSBAND_EDGE,
        "stopband_edge_hz": STOPBAND_EDGE,
        "passband_ripple_db": float(passband.max() - passband.min()),
        "stopband_attenuation_db": float(-stopband.max()),
        "minus_3db_hz": float(frequency[np.argmax(decibels < -3)]),
        "minus_6db_hz": float(frequency[np.argmax(decibels < -6)]),
        "largest_tap": int(taps.max()),
        "largest_branch_abs_sum": int(max(np.abs(taps[p::CHANNELS]).sum() for p in range(CHANNELS))),
    }


if __name__ == "__main__":
    for name, value in figures().items():
        print(f"{name:26s} {value:.4f}" if isinstance(value, float) else f"{name:26s} {value}")
