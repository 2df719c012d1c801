"""Far-end transmitter and line for the test cases.

The far end is a filtered-multitone transmitter with 16 subchannels, the
subchannel s centred at (2s + 1) fs/64 and one 256-QAM symbol per subchannel
every 32 far-end samples. It uses the same 256-tap prototype as the receiving
filter bank. The waveform is evaluated in continuous time from the windowed
sinc that the prototype is quantised from, so that a sample-clock offset is an
exact fractional resampling. An optional echo path and noise are added before
the 12-bit ADC quantiser.

Symbols are given as level pairs (li, lq) with odd levels -15..15. The far
end scales and pre-rotates each subchannel so that, at zero offset and with
the equalizer's reset taps, the soft symbol of level l is close to 64 l.
"""

import math

import numpy as np

from filter_bank import filter_bank

TAPS = 256
PERIOD = 32                 # far-end samples per symbol
KAISER_BETA = 5.0
CUTOFF = 1.0 / 64           # cycles per sample
PEAK = 32000
LEVEL_16 = 1024             # one level step in the equalizer's 16-bit domain
SUBCHANNELS = 16


def window(t):
    """Kaiser window over 0 <= t <= TAPS - 1, zero outside."""
    t = np.asarray(t, dtype=float)
    inside = (t >= 0) & (t <= TAPS - 1)
    x = np.clip(2.0 * t / (TAPS - 1) - 1.0, -1.0, 1.0)
    value = np.i0(KAISER_BETA * np.sqrt(1.0 - x * x)) / np.i0(KAISER_BETA)
    return np.where(inside, value, 0.0)


def pulse(t):
    """Continuous prototype, peak 1, centred at (TAPS - 1) / 2."""
    centre = (TAPS - 1) / 2.0
    t = np.asarray(t, dtype=float)
    return np.sinc(2 * CUTOFF * (t - centre)) * window(t) / _pulse_peak()


def _pulse_peak():
    centre = (TAPS - 1) / 2.0
    n = np.arange(TAPS)
    return float(np.max(np.sinc(2 * CUTOFF * (n - centre))
                        * _window_samples()))


def _window_samples():
    n = np.arange(TAPS, dtype=float)
    x = 2.0 * n / (TAPS - 1) - 1.0
    return np.i0(KAISER_BETA * np.sqrt(1.0 - x * x)) / np.i0(KAISER_BETA)


def prototype():
    """The 256 taps h[0..255] as 16-bit integers."""
    n = np.arange(TAPS)
    centre = (TAPS - 1) / 2.0
    shape = np.sinc(2 * CUTOFF * (n - centre)) * _window_samples()
    shape = shape / np.max(shape)
    return [int(v) for v in np.round(PEAK * shape)]


def _baseband(symbols, count, times):
    """Complex envelope sum_k a[k] g(t - 32k) of one subchannel."""
    envelope = np.zeros(len(times), dtype=complex)
    newest = np.floor(times / PERIOD).astype(int)
    for back in range(TAPS // PERIOD + 1):
        k = newest - back
        valid = (k >= 0) & (k < count)
        tau = times - PERIOD * k
        weight = np.where(valid, pulse(tau), 0.0)
        envelope += weight * symbols[np.clip(k, 0, count - 1)]
    return envelope


def waveform(symbols, times):
    """Far-end line signal at far-end times ``times`` (float array).

    ``symbols[s]`` is a complex array of transmit amplitudes.
    """
    total = np.zeros(len(times))
    for s in range(SUBCHANNELS):
        a = np.asarray(symbols[s], dtype=complex)
        if not np.any(a):
            continue
        envelope = _baseband(a, len(a), times)
        carrier = np.exp(2j * np.pi * (2 * s + 1) * times / 64.0)
        total += np.real(envelope * carrier)
    return total


def calibrate(proto, amplitude=200.0):
    """Filter-bank output per unit transmit amplitude, one complex gain a subchannel.

    A single symbol is sent in each subchannel in turn at zero offset, and the
    output at its centre frame is read from the bit-accurate filter bank.
    """
    count = 24
    symbol_index = 10
    times = np.arange(PERIOD * count, dtype=float)
    gains = []
    for s in range(SUBCHANNELS):
        symbols = [np.zeros(count, dtype=complex) for _ in range(SUBCHANNELS)]
        symbols[s][symbol_index] = amplitude
        line = waveform(symbols, times)
        samples = [int(v) for v in np.round(line)]
        frames = filter_bank(samples, proto)
        i, q = frames[2 * symbol_index + (TAPS // 16) - 1][s]
        gains.append(complex(i, q) / amplitude)
    return gains


def levels_to_amplitudes(levels, gains):
    """Transmit amplitudes for level pairs, per subchannel."""
    amplitudes = []
    for s in range(SUBCHANNELS):
        values = np.array([complex(li, lq) for li, lq in levels[s]],
                          dtype=complex)
        amplitudes.append(values * LEVEL_16 / gains[s])
    return amplitudes


def adc_samples(amplitudes, count, ppm=0.0, echoes=(), noise=0.0, seed=1,
                start=0.0):
    """``count`` 12-bit ADC samples of the far-end signal.

    ``ppm`` > 0 is a far end slower than the local sample clock. ``echoes``
    is a list of (delay in samples, gain) added to the direct path. ``noise``
    is the rms of white noise in ADC steps. ``start`` is the far-end time of
    the first ADC sample.
    """
    local = np.arange(count, dtype=float)
    far = start + local / (1.0 + ppm * 1e-6)
    line = waveform(amplitudes, far)
    for delay, gain in echoes:
        line = line + gain * waveform(amplitudes, far - delay)
    if noise:
        line = line + np.random.default_rng(seed).normal(0.0, noise, count)
    return [int(v) for v in np.clip(np.round(line), -2048, 2047)]


def random_levels(rng, symbols, active, largest):
    """Random level pairs with odd levels up to ``largest``; quiet subchannels get none."""
    choices = np.arange(-largest, largest + 1, 2)
    levels = []
    for s in range(SUBCHANNELS):
        if s in active:
            pairs = rng.choice(choices, size=(symbols, 2))
            levels.append([(int(a), int(b)) for a, b in pairs])
        else:
            levels.append([(0, 0)] * symbols)
    return levels


def tone_levels(symbols, active, level):
    """A constant symbol (level, level) in each active subchannel."""
    return [[(level, level) if s in active else (0, 0)] * symbols
            for s in range(SUBCHANNELS)]
