"""Bit-accurate model of the whole receive path at symbol level.

``receive(adc, proto, regs, events)`` returns the symbols that ``fmtrx``
delivers for the ADC stream ``adc``, in delivery order, as (index, i, q)
tuples, together with per-round records and the status counters. It is
exact to the bit and to the symbol order, not to the cycle.

The filter bank turns every 16 samples into a frame, frames 2r and 2r + 1
are the delivery of round r, and round r starts once its delivery is
complete. The timing loop decides the round's step and mu, then the four
partitions run the round on the delivery. ``events`` maps a round number to
a list of actions applied before that round: ("band", b) for a band switch
to band b, which freezes adaptation for FREEZE rounds, and ("clear", b) for a
tap clear of band b. The testbench applies both with the ADC stream stopped
after the last sample of the round before, once every earlier symbol has
been delivered, so that no symbol is flushed.
"""

from equalizer import Equalizer
from filter_bank import filter_bank
from timing_loop import TimingLoop, FILL, IDLE, DROP

ADDR_CTRL = 0x001
ADDR_FREEZE = 0x004
ADDR_STEP_FF = 0x005
ADDR_STEP_FB = 0x006
ADDR_LOOP_KP = 0x007
ADDR_LOOP_KI = 0x008

LOOP_KP = 60
LOOP_KI = 8

RESET_VALUES = {
    ADDR_CTRL: 0x0006,          # as the testbench sets it: fb_run, adapt_en
    ADDR_FREEZE: 24,
    ADDR_STEP_FF: 8,
    ADDR_STEP_FB: 8,
    ADDR_LOOP_KP: LOOP_KP,
    ADDR_LOOP_KI: LOOP_KI,
}


class Round:
    __slots__ = ("number", "step", "mu", "kind", "band", "adapt", "symbols")

    def __init__(self, number, step, mu, kind, band, adapt, symbols):
        self.number = number
        self.step = step
        self.mu = mu
        self.kind = kind
        self.band = band
        self.adapt = adapt
        self.symbols = symbols


class Result:
    def __init__(self):
        self.symbols = []
        self.rounds = []
        self.idle_rounds = 0
        self.slip_drops = 0


def receive(adc, proto, regs=None, events=None, eq_taps=12):
    values = dict(RESET_VALUES)
    values.update(regs or {})
    events = events or {}
    control = values[ADDR_CTRL]
    band = control & 1
    adapt_enable = bool(control & 4)

    loop = TimingLoop(values[ADDR_LOOP_KP], values[ADDR_LOOP_KI])
    equalizer = Equalizer(eq_taps)
    frames = filter_bank(adc, proto)
    result = Result()
    frozen = 0

    for number in range(len(frames) // 2):
        for action, argument in events.get(number, ()):
            if action == "band":
                if argument != band:
                    band = argument
                    frozen = values[ADDR_FREEZE]
            elif action == "clear":
                equalizer.clear(argument)
            else:
                raise ValueError("unknown event %r" % (action,))

        adapt = adapt_enable and frozen == 0
        step, mu, kind = loop.round(freeze=not adapt)
        delivery = [[frames[2 * number][s], frames[2 * number + 1][s]]
                    for s in range(16)]
        symbols, ted = equalizer.round(delivery, step, mu, band=band,
                                       adapt=int(adapt),
                                       step_ff=values[ADDR_STEP_FF],
                                       step_fb=values[ADDR_STEP_FB])
        if step:
            if any(value is None for value in ted):
                raise RuntimeError("round %d: a partition gave no timing error"
                                   % number)
            loop.push(number, ted)
        if kind == IDLE:
            result.idle_rounds += 1
        elif kind == DROP:
            result.slip_drops += 1
        if frozen:
            frozen -= 1

        result.symbols.extend(symbols)
        result.rounds.append(Round(number, step, mu, kind, band, adapt,
                                   symbols))
    return result


def symbols_per_64_cycles(result):
    """Delivery rate over the whole rounds from the first symbol on.

    Rounds are 64 cycles apart while the ADC stream runs without a pause.
    """
    first = next((r.number for r in result.rounds if r.symbols), None)
    if first is None:
        return 0.0
    spanned = result.rounds[-1].number - first + 1
    delivered = sum(len(r.symbols) for r in result.rounds[first:])
    return 16.0 * delivered / (16 * spanned)
