Timing loop
-----------

The timing loop (``timing_loop``) turns the timing errors of every
subchannel into the common base-point step ``tl_step`` and fractional delay
``tl_mu`` of the next rounds. It sums the four partitions' ``ted_sum``
values of a round, filters the sum with a PI filter and advances a phase
accumulator by two T/2 samples plus the filter output. The accumulator's
fraction is ``mu`` and its carries change the step. The loop also keeps the
backlog ``W - B`` and decides, round by round, whether the round is
processed, idle or drops a T/2 pair. ``model/timing_loop.py`` gives every
step and ``mu`` bit for bit.

Arithmetic
~~~~~~~~~~

All values are integers. Phases and rates are in units of
:math:`2^{-24}` T/2 samples. ``saturate`` clips to
:math:`\pm (2^{23} - 1)`, just under half a T/2 sample, and ``floor``
rounds towards minus infinity.

.. list-table::
   :header-rows: 1

   * - quantity
     - definition
     - width
   * - error ``e``
     - minus the sum of the four ``ted_sum`` of a round
     - 19 bits signed
   * - proportional term ``p``
     - ``e * LOOP_KP``
     - 35 bits signed
   * - integral term ``i``
     - ``floor(e * LOOP_KI / 64)``
     - 29 bits signed
   * - integrator ``I``
     - ``saturate(I + i)``
     - 25 bits signed
   * - rate ``v``
     - ``saturate(I + p)``, with ``I`` already updated
     - 25 bits signed
   * - phase ``F``
     - fraction of the base point, ``0 <= F < 2^24``
     - 24 bits
   * - ``tl_mu``
     - ``floor(F / 2^14)``
     - 10 bits

The error is negated because the partitions' detector is positive when the
late sample comes after the symbol centre, and the base point must then
move earlier. LOOP_KP and LOOP_KI are unsigned.

When round ``n`` is decided, the loop looks for the error terms of round
``n - 2``. If that round was processed and adaptation is on, ``I`` takes
``i`` and the rate takes ``p``. Otherwise ``I`` is kept and ``v = I``. Then

.. code-block:: text

   G     = F + v
   carry = floor(G / 2^24)          -1, 0 or +1
   s     = 2 + carry                candidate step
   F'    = G - carry * 2^24

Because ``|v|`` stays below half a sample, two carries in the same direction
never come in consecutive rounds.

The errors of round ``n`` act at round ``n + 2``. The last ``ted_valid`` of
a round reaches the loop 93 cycles after the round's ``round_start`` and the
gain terms are ready 4 cycles later. Round ``n + 1`` is decided 59 cycles
after round ``n`` starts at the earliest, which is too soon, and round
``n + 2`` 123 cycles after it, which leaves 26 cycles of margin (see the
round schedule).

Round decision
~~~~~~~~~~~~~~

With ``P`` the backlog before the round (the backlog after the previous
round plus 2), the round takes the first line that applies.

.. list-table::
   :header-rows: 1

   * - case
     - condition
     - ``tl_step``
     - ``F``, ``I``
     - counted in
   * - start-up fill
     - no round processed since reset or the last rise of ``fb_run``, and
       ``P < 8``
     - 0
     - ``F`` kept, ``I`` updated
     - nothing
   * - idle
     - ``P - s < 4``
     - 0
     - ``F`` kept, ``I`` updated
     - IDLE_ROUNDS
   * - drop
     - ``s = 2`` and ``P - 2 >= 8``
     - 4
     - ``F = F'``, ``I`` updated
     - SLIP_DROPS
   * - normal
     - otherwise
     - ``s``
     - ``F = F'``, ``I`` updated
     - nothing

The backlog after the round is ``P - tl_step``. An idle round sends the
unchanged ``tl_mu`` and keeps ``F``, so the next round tries the same carry
again with two more samples in hand. A drop is a normal step of 2 plus one
skipped T/2 pair, which keeps the symbol phase of the base point. The
partitions do not turn their derotation for it.

Clocking
~~~~~~~~

Nearly every register of the loop changes once a round, so each group is
clocked through its own clock gate (``clock_gate``, test input on
``scan_en``). The round pipeline computes in every cycle, but the decision
reads its stages only with ``go_4``, so stage ``k`` is clocked only with the
go bit in front of it. Everything a stage takes from outside (the queue
head, ``I``, ``F`` and the backlog) stands still from one decision to the
next round's delivery, so the stages hold exactly the values they had
before. The gain multipliers keep their operand ``e`` between rounds and do
not toggle.

.. list-table::
   :header-rows: 1

   * - registers
     - flops
     - clocked when
   * - error sum and count
     - 22
     - any ``ted_valid``
   * - ``e`` and its round
     - 21
     - the fourth error of a round arrives
   * - byte partial products and their round
     - 114
     - ``error_valid``
   * - ``p``, ``i`` and their round
     - 72
     - ``product_valid``
   * - queue head, second entry
     - 72, 72
     - a pop or a term for the head, a term for the second entry
   * - round pipeline stages 1 to 4
     - 76, 65, 55, 56
     - ``delivery``, ``go_1``, ``go_2``, ``go_3``
   * - ``I``, ``F``, backlog, ``tl_step``, ``tl_mu``
     - 66
     - ``go_4``

Slips
~~~~~

The modem's clock is set so that ``clk_core / 64`` is at or above the far
end's symbol rate, by at most 600 ppm. The base point then gains
:math:`2 \varepsilon` T/2 samples a round and the integrator settles at that
rate. Starting from a backlog of 6, we see:

- the first two slips (steps of 3) take the backlog to 5 and then 4;
- the third slip finds ``P = 6`` and would leave 3, so that round is idle
  and the next one takes the step of 3 with a backlog of 5;
- from then on every second slip costs one idle round.

One idle round in :math:`1 / (2 \varepsilon)` rounds gives
:math:`16 (1 - \varepsilon)` symbols per 64 cycles in the long run, 15.99 at
600 ppm.

A far end that is faster, outside the specification, gives steps of 1. The
backlog grows to 7 and 8, and the next round with a step of 2 drops a pair
instead (step 4, backlog 6). Every second fast slip then costs one dropped
symbol in every subchannel.

Freeze
~~~~~~

The loop freezes while ``cfg_adapt`` is low or ``clear_busy`` is high, as
sampled in the cycle in which the delivery of the round completes. A frozen
round still consumes the error terms of round ``n - 2``, but ``I`` keeps
its value and ``v = I``. The phase accumulator keeps running at the
integrator's rate, so a settled frequency offset is still followed, and the
backlog rules apply as usual.

The partitions get the value of ``cfg_adapt`` from the same cycle with the
round's ``round_start`` (see the round schedule), so the loop and the taps
are frozen in the same rounds. ``clear_busy`` acts on the loop alone,
because a partition processes no round while it clears its taps.

Gains
~~~~~

The loop gain per round is ``K * LOOP_KP / 2^24`` for the proportional path
and ``K * LOOP_KI / 2^30`` for the integral path, where ``K`` is the
detector slope in ``e`` units per T/2 sample of timing error. ``K`` grows
with the signal power. We measured it in the model by offsetting the far
end's timing with the loop open.

.. list-table::
   :header-rows: 1

   * - signal
     - ``K`` per T/2
     - rms of ``e`` per round
     - LOOP_KP
     - LOOP_KI
   * - 256-QAM, all 16 subchannels (reset values)
     - about 1,300
     - about 1,700
     - 60
     - 8
   * - levels 1 and -1 only, even subchannels (test cases)
     - about 7.6
     - about 7
     - 8,000
     - 1,000

Both rows give a proportional gain near 0.004 and an integral gain near
:math:`10^{-5}` per round. LOOP_KP resets to 60 (0x003C) and LOOP_KI to 8
(0x0008), the values for 256-QAM traffic. With these gains the model settles to 600 ppm
in about 1,000 rounds. The detector's noise is large: its rms over one
round is about one T/2 sample for the two-level signal and 1.3 for
256-QAM.

While the detector took derotated samples, the loop ran away towards
earlier positions above about twice these gains, with many steps of 1 and
drops even when the far end was slow. A change of ``mu`` between rounds
turned the previous late sample against the current ones and added a
positive term. The partitions now compute the error before the
derotation. On ``slip_slow`` (seed 5, 3,000 rounds) we measured:

.. list-table::
   :header-rows: 1

   * - LOOP_KP, LOOP_KI
     - detector
     - drops
     - steps of 1 and 3
   * - 16,000 and 2,000
     - derotated samples
     - 98
     - 199 and 3
   * - 16,000 and 2,000
     - before derotation
     - 0
     - 18 and 21
   * - 24,000 and 3,000
     - derotated samples
     - 372
     - 744 and 0
   * - 24,000 and 3,000
     - before derotation
     - 0
     - 15 and 18

Higher gains therefore stay locked but do not help the high subchannels,
because the position scatter grows with them (0.0143 and 0.0159 T/2 rms
against 0.0065 at the test gains).

Test far end and prototype
~~~~~~~~~~~~~~~~~~~~~~~~~~

``model/channel.py`` is the far end of the test cases. It sends one symbol
per subchannel every 32 far-end samples, subchannel ``s`` modulated onto
:math:`(2s + 1) f_s / 64`, and shapes each symbol with the same prototype
that the filter bank uses. The waveform is computed in continuous time from
the windowed sinc, so a clock offset is an exact fractional resampling. An
optional echo and white noise are added, and the result is rounded and
clipped to 12 bits. Each subchannel is scaled and rotated so that level
``l`` comes out of the equalizer's reset taps as soft value ``64 l``.

The prototype is a windowed sinc with its cutoff at :math:`f_s / 64`, half
the subchannel spacing:

.. math::

   h[n] = \mathrm{round}\left(32000 \,
          \frac{w[n] \, \mathrm{sinc}((n - 127.5) / 32)}
               {\max_n w[n] \, \mathrm{sinc}((n - 127.5) / 32)}\right),
   \quad n = 0 \ldots 255

with :math:`w` a Kaiser window of :math:`\beta = 5`. The sinc has its zeros
32 samples apart, one symbol, so a single prototype is close to Nyquist and
the transmit and receive pair together spread a symbol over a few
neighbours, which the equalizer removes. The largest tap is 32,000 and the
largest branch sum of magnitudes 52,855, so a branch sum stays below
:math:`2^{27}`. A lower :math:`\beta` narrows the transition band but
raises the sidelobes, and :math:`\beta = 4` to 8 changed the figures below
by less than 2 dB.

.. list-table::
   :header-rows: 1

   * - response to one symbol, at the symbol centres
     - power against the wanted sample
   * - same subchannel, other symbols
     - -15.0 dB
   * - adjacent subchannels
     - -16.7 dB
   * - subchannels two or more away
     - -45 dB

Neighbour interference at -17 dB stops 256-QAM decisions. The test levels
are therefore chosen as follows:

- workload: full 256-QAM on all 16 subchannels with an echo of 0.05 at 5
  samples and noise of 0.5 LSB. The symbols are exact but the decisions
  are not meant to be right.
- tones: a constant symbol with levels from -3 to 3 in every subchannel,
  the loop and LMS held still (LOOP_KP = LOOP_KI = 0, STEP_FF = STEP_FB =
  15).
- slip and band switch cases: levels 1 and -1 only (the four inner
  256-QAM points) on the even subchannels, the odd ones quiet, STEP_FF = 6.
  The inner points have a constant modulus, which removes the detector's
  pattern noise.
- tap clear: full 256-QAM on all 16 subchannels with STEP_FF = 2 and
  STEP_FB = 4, the reset loop gains, so that the feed-forward taps reach
  both saturation limits. Its decisions are not meant to be right either.

Results
~~~~~~~

``python3 tests/units/loop/check_model.py`` checks the model on the cases'
stimuli. The last run printed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - centre tones, filter bank outputs after frame 40
     - constant within 3 LSB
   * - centre tones, soft symbols after round 40
     - constant, all decisions right
   * - slip_slow, 600 ppm over 3,000 rounds
     - 3 net slips (13 steps of 3, 10 of 1), 1 idle round, 15.9947 symbols
       per 64 cycles
   * - slip_slow, decisions in the last 1,000 rounds, subchannels 0 to 6
     - none wrong
   * - slip_slow, same for subchannels 8, 10, 12, 14
     - 1, 14, 71 and 135 wrong of 999
   * - slip_fast, -100 ppm over 1,500 rounds
     - 1 drop, no idle round, 16 symbols in every processed round

The high subchannels fail at 600 ppm because the derotation angle is
:math:`(2s + 1) \pi / 2` per T/2 sample of ``D``, so the loop's residual
wander of a few hundredths of a sample turns into tens of degrees at
``s = 14``. With other seeds the equalizer of a high subchannel sometimes
settled on a turned constellation during acquisition, and then nearly every
decision of that subchannel was wrong. The equalizer unit's notes give the
figures for four seeds and the remedies that were tried. The fast case starts the far
end 13.6 samples late, so that the loop locks through one slip and the
drop comes after about 600 rounds rather than 10,000.
