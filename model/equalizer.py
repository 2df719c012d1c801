"""Bit-accurate symbol-level model of the equalizer partition fmtrx_eq.

The classes follow the section "Equalizer partition" of the specification.
``Partition`` models one instance (four subchannels); ``Equalizer`` holds all
four and returns the 16 symbols of a round in delivery order.

Typical use::

    eq = Equalizer(eq_taps=12)
    for each round:
        symbols, ted = eq.round(samples, step, mu, band=0, adapt=1,
                                step_ff=8, step_fb=8)

``samples[s]`` is the list of subchannel samples (complex int pairs
``(i, q)``) that subchannel ``s`` received since the previous round_start,
normally two.  ``symbols`` is a list of ``(index, i12, q12)`` in delivery
order and ``ted`` a list of four ``ted_sum`` values (``None`` where the
partition gave no ted_valid).
"""

import math

# SCALES AND CONSTANTS
TAP_BITS = 20
TAP_FRAC = 17
TAP_ONE = 1 << TAP_FRAC
SAMPLE_BITS = 12            # interpolated, derotated sample kept in the tap words
ERROR_BITS = 10
FILTER_TAP_DROP = 4         # the filter product uses the top 16 bits of a tap
LEVEL_16 = 1024             # QAM level unit in the 16-bit domain: (2m+1) * 1024
LEVEL_12 = 64               # the same in the 12-bit domain
ONE_SIXTH = 10923           # round(2**16 / 6)
TABLE_STEPS = 128           # table entries per quarter turn
TABLE_ONE = 16384
ROTATION_SIGN = 1           # derotation multiplies by exp(+j * angle)
BUFFER_DEPTH = 12


def wrap(value, bits):
    mask = (1 << bits) - 1
    value &= mask
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def centre_tap(eq_taps):
    return 2 * (eq_taps // 4)


def cos_table():
    return [round(TABLE_ONE * math.cos(i * math.pi / (2 * TABLE_STEPS)))
            for i in range(TABLE_STEPS)]


def sin_table():
    return [round(TABLE_ONE * math.sin(i * math.pi / (2 * TABLE_STEPS)))
            for i in range(TABLE_STEPS)]


COS = cos_table()
SIN = sin_table()


# FARROW INTERPOLATOR
def farrow_coefficients(a, b, c, d):
    p3 = -a + 3 * b - 3 * c + d
    p2 = 3 * a - 6 * b + 3 * c
    p1 = -2 * a - 3 * b + 6 * c - d
    p0 = 6 * b
    return p3, p2, p1, p0


def farrow(window, mu):
    """Cubic Lagrange value at window[1] + mu/1024, one real component."""
    p3, p2, p1, p0 = farrow_coefficients(*window)
    h = p3
    h = ((h * mu) >> 10) + p2
    h = ((h * mu) >> 10) + p1
    h = ((h * mu) >> 10) + p0
    h = wrap(h, 22)
    return saturate((h * ONE_SIXTH + (1 << 15)) >> 16, 16)


# DEROTATION
def phase_index(subchannel, delay_fixed):
    phase = (ROTATION_SIGN * (2 * subchannel + 1) * delay_fixed) % 4096
    rounded = ((phase + 4) >> 3) & 511
    return rounded >> 7, rounded & 127


def quadrant_rotate(sample, quadrant):
    i, q = sample
    if quadrant == 0:
        return i, q
    if quadrant == 1:
        return -q, i
    if quadrant == 2:
        return -i, -q
    return q, -i


def derotate(sample, subchannel, delay_fixed):
    quadrant, index = phase_index(subchannel, delay_fixed)
    i, q = quadrant_rotate(sample, quadrant)
    c = COS[index]
    s = SIN[index]
    real = ((i * c) >> 8) - ((q * s) >> 8)
    imag = ((i * s) >> 8) + ((q * c) >> 8)
    return (saturate((real + (1 << 9)) >> 10, SAMPLE_BITS),
            saturate((imag + (1 << 9)) >> 10, SAMPLE_BITS))


def coarse(sample):
    """Farrow output at the 12-bit scale, as the timing error detector takes it."""
    return tuple(saturate((value + 8) >> 4, SAMPLE_BITS) for value in sample)


# SLICER
def slice_axis(y):
    level = max(-8, min(7, y >> 11))
    decision = 2 * level + 1
    error = saturate((decision * LEVEL_16 - y + 8) >> 4, ERROR_BITS)
    soft = saturate((y + 8) >> 4, 12)
    return decision * LEVEL_12, error, soft


def lms_delta(product, shift):
    return (((product << 1) >> shift) + 1) >> 1


class Partition:
    """One fmtrx_eq instance with its tap memories."""

    def __init__(self, index, eq_taps=12):
        if not 8 <= eq_taps <= 14:
            raise ValueError("EQ_TAPS must lie in 8..14")
        self.index = index
        self.eq_taps = eq_taps
        self.reset()

    def reset(self):
        self.buffer = [[] for _ in range(4)]
        self.base = 0
        self.turn = 0
        # memory[band][slot][k] = [tap_re, tap_im, sample_i, sample_q]
        self.memory = [[[[0, 0, 0, 0] for _ in range(16)] for _ in range(4)]
                       for _ in range(2)]
        self.error = [(0, 0)] * 4
        # The decision history holds level indices, so after reset it reads as level +1.
        self.decisions = [[(LEVEL_12, LEVEL_12)] * 3 for _ in range(4)]
        self.previous = [(0, 0)] * 4
        self.clear(0)
        self.clear(1)

    def clear(self, band):
        centre = centre_tap(self.eq_taps)
        for slot in range(4):
            for k in range(16):
                tap = TAP_ONE if k == centre else 0
                self.memory[band][slot][k] = [tap, 0, 0, 0]

    def store(self, slot, sample):
        self.buffer[slot].append(sample)

    def sample(self, slot, position):
        if position < 0:
            return (0, 0)
        written = len(self.buffer[slot])
        if position >= written:
            raise ValueError("sample %d of slot %d not yet received"
                             % (position, slot))
        if position < written - BUFFER_DEPTH:
            raise ValueError("sample %d of slot %d already overwritten"
                             % (position, slot))
        return self.buffer[slot][position]

    def round(self, samples, step, mu, band=0, adapt=1, step_ff=8,
              step_fb=8, skip=False):
        """Run one round.

        samples[slot] lists the samples received since the previous round.
        skip is True for a round that starts while clear_busy is high.
        Returns (symbols, ted) with ted None when there is no ted_valid.
        """
        for slot in range(4):
            for value in samples[slot]:
                self.store(slot, value)
        self.base += step
        if step in (1, 2, 3):
            self.turn = (self.turn + step - 2) % 4
        if step == 0 or skip:
            return [], None
        delay_fixed = (self.turn << 10) | mu
        symbols = []
        ted_total = 0
        for slot in range(4):
            subchannel = self.index + 4 * slot
            window = [self.sample(slot, self.base - 1 + m) for m in range(5)]
            interpolated = []
            rotated = []
            for first in (0, 1):
                part = window[first:first + 4]
                value = (farrow([x[0] for x in part], mu),
                         farrow([x[1] for x in part], mu))
                interpolated.append(value)
                rotated.append(derotate(value, subchannel, delay_fixed))
            ted_total += self.gardner(slot, coarse(interpolated[0]),
                                      coarse(interpolated[1]))
            early, late = rotated
            symbol = self.taps(slot, band, adapt, step_ff, step_fb, early, late)
            symbols.append((subchannel,) + symbol)
        return symbols, saturate(ted_total, 16)

    def gardner(self, slot, early, late):
        previous = self.previous[slot]
        diff_i = late[0] - previous[0]
        diff_q = late[1] - previous[1]
        self.previous[slot] = late
        return (diff_i * early[0] + diff_q * early[1] + (1 << 9)) >> 10

    def taps(self, slot, band, adapt, step_ff, step_fb, early, late):
        taps = self.eq_taps
        words = self.memory[band][slot]
        old = [list(words[k]) for k in range(taps + 2)]
        history = self.decisions[slot]
        error_i, error_q = self.error[slot]
        acc_i = 0
        acc_q = 0
        for k in range(taps + 2):
            tap_i, tap_q, old_i, old_q = old[k]
            if k == 0:
                operand = late
            elif k == 1:
                operand = early
            elif k < taps:
                operand = (old[k - 2][2], old[k - 2][3])
            else:
                operand = history[k - taps]
            if k < taps:
                regressor = (old_i, old_q)
                shift = step_ff
                new_sample = operand
            else:
                regressor = history[k - taps + 1]
                shift = step_fb
                new_sample = (0, 0)

            short_i = tap_i >> FILTER_TAP_DROP
            short_q = tap_q >> FILTER_TAP_DROP
            term_i = ((short_i * operand[0]) >> 5) - ((short_q * operand[1]) >> 5)
            term_q = ((short_i * operand[1]) >> 5) + ((short_q * operand[0]) >> 5)
            acc_i = wrap(acc_i + term_i, 24)
            acc_q = wrap(acc_q + term_q, 24)

            product_i = error_i * regressor[0] + error_q * regressor[1]
            product_q = error_q * regressor[0] - error_i * regressor[1]
            if adapt:
                tap_i = saturate(tap_i + lms_delta(product_i, shift), TAP_BITS)
                tap_q = saturate(tap_q + lms_delta(product_q, shift), TAP_BITS)
            words[k] = [tap_i, tap_q, new_sample[0], new_sample[1]]

        y_i = saturate((acc_i + 8) >> 4, 16)
        y_q = saturate((acc_q + 8) >> 4, 16)
        decision_i, error_i, soft_i = slice_axis(y_i)
        decision_q, error_q, soft_q = slice_axis(y_q)
        self.error[slot] = (error_i, error_q)
        self.decisions[slot] = [(decision_i, decision_q)] + history[:2]
        return soft_i, soft_q


class Equalizer:
    """The four partitions together, subchannels 0 to 15."""

    def __init__(self, eq_taps=12):
        self.partitions = [Partition(j, eq_taps) for j in range(4)]

    def clear(self, band):
        for partition in self.partitions:
            partition.clear(band)

    def round(self, samples, step, mu, band=0, adapt=1, step_ff=8,
              step_fb=8, skip=False):
        """samples[s] for s = 0..15; returns (symbols, ted[4])."""
        results = []
        for j, partition in enumerate(self.partitions):
            own = [samples[j + 4 * slot] for slot in range(4)]
            results.append(partition.round(own, step, mu, band, adapt,
                                           step_ff, step_fb, skip))
        symbols = sorted(sum((r[0] for r in results), []))
        return symbols, [r[1] for r in results]


def rom_source():
    """Text of rtl/eq_sincos_rom.sv, the quarter-wave table."""
    lines = [
        "// Quarter-wave cosine and sine table, generated by model/equalizer.py.",
        "module eq_sincos_rom (",
        "  input  logic [6:0]  index,",
        "  output logic [15:0] cosine,",
        "  output logic [15:0] sine",
        ");",
    ]
    for name, table in (("cosine", COS), ("sine", SIN)):
        lines += ["", "  always_comb begin", "    case (index)"]
        for i in range(TABLE_STEPS):
            lines.append("      7'd%d: %s = 16'd%d;" % (i, name, table[i]))
        lines += ["    endcase", "  end"]
    lines += ["", "endmodule", ""]
    return "\n".join(lines)


if __name__ == "__main__":
    import sys
    if len(sys.argv) == 3 and sys.argv[1] == "rom":
        with open(sys.argv[2], "w") as handle:
            handle.write(rom_source())
    else:
        sys.exit("usage: equalizer.py rom OUTPUT.sv")
