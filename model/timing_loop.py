"""Bit-accurate model of the timing loop and round sequencer (rtl/timing_loop.sv).

``TimingLoop.round(freeze)`` is called once for every round, when the round's
delivery is complete, and returns the round's (step, mu, event).
``push(number, ted)`` hands over the four ted_sum values of round ``number``
once the partitions have produced them. The errors of round n act at round
n + 2, and a round that the partitions did not process brings none.
"""

FRACTION = 24               # phase accumulator fraction bits
MU_SHIFT = FRACTION - 10
P_SHIFT = 0
I_SHIFT = 6
LIMIT = (1 << 23) - 1       # rate and integrator, just under half a T/2 sample

FILL = "fill"
IDLE = "idle"
DROP = "drop"
NORMAL = "normal"


def saturate(value):
    return max(-LIMIT, min(LIMIT, value))


class TimingLoop:
    def __init__(self, kp, ki):
        self.kp = kp
        self.ki = ki
        self.started = False
        self.backlog = 0
        self.number = 0
        self.integrator = 0
        self.phase = 0
        self.queue = []

    def restart(self):
        """fb_run low: the next rounds fill the elastic buffer again."""
        self.started = False

    def push(self, number, ted):
        error = -sum(ted)
        self.queue.append((number, (error * self.kp) >> P_SHIFT,
                           (error * self.ki) >> I_SHIFT))

    def round(self, freeze=False):
        pending = self.backlog + 2
        head = self.queue[0][0] if self.queue else None
        match = head == self.number - 2
        pop = match or head == self.number - 3
        use = match and not freeze
        p_term, i_term = self.queue[0][1:] if match else (0, 0)

        integrator = saturate(self.integrator + i_term) if use else self.integrator
        rate = saturate(integrator + (p_term if use else 0))
        total = self.phase + rate
        carry = total >> FRACTION
        phase = total & ((1 << FRACTION) - 1)
        step = 2 + carry
        left = pending - step

        fill = not self.started and pending < 8
        starve = not fill and left < 4
        overrun = not fill and carry == 0 and left >= 8

        if pop:
            self.queue.pop(0)
        self.integrator = integrator
        self.number += 1
        if not fill:
            self.started = True

        if fill or starve:
            self.backlog = pending
            return 0, self.phase >> MU_SHIFT, FILL if fill else IDLE
        if overrun:
            self.phase = phase
            self.backlog = left - 2
            return 4, phase >> MU_SHIFT, DROP
        self.phase = phase
        self.backlog = left
        return step, phase >> MU_SHIFT, NORMAL
