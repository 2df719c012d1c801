"""Bit-accurate model of the filter bank.

Use ``filter_bank(samples, proto)``. ``samples`` is the list of 12-bit ADC
samples (ints, -2048..2047) accepted after ``run`` rises, and ``proto`` the
256 prototype taps h[0..255] (ints, -32768..32767). The result holds one
entry for each complete frame of 16 samples, each a list of 16 ``(i, q)``
tuples of ints (-32768..32767) for subchannels s = 0..15. The values equal
the unit's ``out_i`` and ``out_q`` bit for bit.

The arithmetic follows the filter bank section of the specification:
branch sums rounded to 18 bits, a pre-rotation, a 16-point radix-4 FFT with
Q2.14 twiddles and round-half-up after every multiply, and a final scaling,
saturation and baseband rotation.
"""

import math

BRANCHES = 32
TAPS_PER_BRANCH = 8
DECIMATION = 16
SUBCHANNELS = 16

BRANCH_SHIFT = 13     # 31-bit branch sum to 18 bits
TWIDDLE_BITS = 14     # Q2.14
OUTPUT_SHIFT = 0      # 22-bit FFT result saturated to 16 bits


def twiddle(angle):
    """Q2.14 twiddle (cos, sin) of an angle in radians."""
    scale = 1 << TWIDDLE_BITS
    return (int(math.floor(scale * math.cos(angle) + 0.5)),
            int(math.floor(scale * math.sin(angle) + 0.5)))


PRE_ROTATION = [twiddle(math.pi * q / 32) for q in range(16)]
FFT_TWIDDLE = [twiddle(2 * math.pi * k / 16) for k in range(10)]


def round_shift(value, shift):
    """Round half up, then arithmetic shift right."""
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def complex_multiply(data, weight):
    """One product of the shared complex multiplier, rounded per component."""
    a, b = data
    c, d = weight
    return (round_shift(a * c - b * d, TWIDDLE_BITS),
            round_shift(a * d + b * c, TWIDDLE_BITS))


def rotate(value, quarter_turns):
    """Multiply by j**quarter_turns, exact."""
    re, im = value
    turns = quarter_turns % 4
    if turns == 0:
        return (re, im)
    if turns == 1:
        return (-im, re)
    if turns == 2:
        return (-re, -im)
    return (im, -re)


def add(x, y):
    return (x[0] + y[0], x[1] + y[1])


def branch_outputs(samples, proto, frame):
    """v_p[m] for p = 0..31, rounded to 18 bits."""
    newest = DECIMATION * frame + DECIMATION - 1
    outputs = []
    for p in range(BRANCHES):
        total = 0
        for k in range(TAPS_PER_BRANCH):
            n = newest - p - BRANCHES * k
            x = samples[n] if n >= 0 else 0
            product = proto[p + BRANCHES * k] * x
            total += -product if k % 2 else product
        outputs.append(round_shift(total, BRANCH_SHIFT))
    return outputs


def fft_outputs(v):
    """G_r for r = 0..15 from the 32 branch outputs."""
    g = [complex_multiply((v[q], v[q + 16]), PRE_ROTATION[q])
         for q in range(16)]

    # first radix-4 stage over a, q = 4a + b
    y = [[(0, 0)] * 4 for _ in range(4)]
    for q in range(16):
        a, b = q // 4, q % 4
        for c in range(4):
            y[b][c] = add(y[b][c], rotate(g[q], a * c))

    # twiddles and second stage over b, r = c + 4d
    result = [None] * 16
    for c in range(4):
        z = [complex_multiply(y[b][c], FFT_TWIDDLE[b * c]) for b in range(4)]
        for d in range(4):
            total = (0, 0)
            for b in range(4):
                total = add(total, rotate(z[b], b * d))
            result[c + 4 * d] = total
    return result


def negate(value):
    return saturate(-value, 16)


def baseband(value, subchannel, frame):
    """Multiply by (-1)**(s m) (-j)**m with saturating negation."""
    re, im = value
    turns = (3 * frame + 2 * subchannel * frame) % 4
    if turns == 0:
        return (re, im)
    if turns == 1:
        return (negate(im), re)
    if turns == 2:
        return (negate(re), negate(im))
    return (im, negate(re))


def frame_outputs(samples, proto, frame):
    v = branch_outputs(samples, proto, frame)
    big = fft_outputs(v)
    scaled = [(saturate(round_shift(re, OUTPUT_SHIFT), 16),
               saturate(round_shift(im, OUTPUT_SHIFT), 16)) for re, im in big]
    outputs = []
    for s in range(SUBCHANNELS):
        if s % 2 == 0:
            value = scaled[s // 2]
        else:
            re, im = scaled[(31 - s) // 2]
            value = (re, negate(im))
        outputs.append(baseband(value, s, frame))
    return outputs


def filter_bank(samples, proto):
    """Return the 16 (i, q) outputs of every complete frame of ``samples``."""
    if len(proto) != BRANCHES * TAPS_PER_BRANCH:
        raise ValueError("the prototype has 256 taps")
    samples = list(samples)
    frames = len(samples) // DECIMATION
    return [frame_outputs(samples, proto, m) for m in range(frames)]
