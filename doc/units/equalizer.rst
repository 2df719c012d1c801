The partition ``fmtrx_eq`` takes the subchannel samples of its four
subchannels (``s = j``, ``j + 4``, ``j + 8``, ``j + 12`` with ``j =
eq_index``), and for each processed round delivers one soft symbol per
subchannel and one summed timing error. Each subchannel passes through the
same chain, one subchannel per 16-cycle slot:

- input buffer, twelve samples per subchannel;
- cubic Farrow interpolator, two T/2 samples per round at ``B + mu`` (the
  early sample) and ``B + 1 + mu`` (the late sample);
- derotation by the rotation that the sample-clock offset puts on the
  subchannel;
- Gardner timing error detector on the interpolated samples, before the
  derotation;
- ``EQ_TAPS`` feed-forward taps, T/2 spaced, and two decision-feedback taps,
  all adapted by LMS with a delay of one symbol;
- 256-QAM slicer.

The slot pipeline has four stages of 16 cycles: Farrow, derotation and timing
error, tap reads, then the last tap writes and the slicer. Up to four slots are
in flight at once. The bit-accurate model is ``model/equalizer.py``
(``Partition`` for one instance, ``Equalizer`` for all sixteen
subchannels). RTL and model agree to the bit on every symbol and every
``ted_sum``.

Scales and formats
------------------

We put the QAM levels at odd multiples of a level unit, ``(2m + 1)`` times
the unit for ``m = -8 .. 7``. The channel model sends subchannel samples at
the 16-bit scale of a unit-gain channel.

.. list-table::
   :header-rows: 1

   * - quantity
     - format
     - QAM level unit
   * - subchannel sample ``sub_i``, ``sub_q``, Farrow output
     - 16 bits, two's complement
     - 1024
   * - derotated sample (equalizer input, stored in the tap words)
     - 12 bits
     - 64
   * - equalized value ``y`` before slicing
     - 16 bits
     - 1024
   * - soft symbol ``eq_sym_i``, ``eq_sym_q``
     - 12 bits, ``y`` rounded
     - 64
   * - decision, as used by the feedback taps
     - 12 bits, ``(2m + 1) x 64``
     - 64
   * - error ``e``
     - 10 bits, ``(decision - y) / 16`` rounded and saturated to 10 bits
     - 64
   * - tap
     - 20 bits, Q2.17 (1.0 is ``2^17``)
     -
   * - cosine and sine
     - 16 bits, 1.0 is 16384
     -

Every rounding below is "add half, then shift right arithmetically", and
every saturation clips to the two's-complement range of the stated width.

Schedule
--------

All inputs are registered at the pins and all outputs come from registers.
Cycle 0 is the cycle in which ``round_start`` is high at the pins.

.. list-table::
   :header-rows: 1

   * - event
     - cycle
   * - base point, ``mu`` and ``D`` updated, settings sampled
     - ``round_start``, applied at cycle ``1 + 4j``
   * - slot ``i``: Farrow stage starts (buffer read)
     - ``2 + 4j + 16i``
   * - slot ``i``: first tap read
     - ``35 + 4j + 16i + 14 - EQ_TAPS``
   * - slot ``i``: ``eq_sym_valid``
     - ``57 + 4j + 16i`` (latency ``L = 57``)
   * - ``ted_valid``
     - ``77 + 4j``

The symbol of subchannel ``s = j + 4i`` therefore leaves at ``57 + 4s``, one
every 4 cycles across the four partitions. ``tl_step``, ``tl_mu``, ``cfg_band``,
``cfg_adapt`` and the step sizes are sampled with ``round_start`` and hold
for the whole round. The latency does not depend on ``EQ_TAPS``, because the tap reads end
at the same cycle for every length.

A round is processed when ``tl_step`` is not 0 and no clear is pending (see
the clear rules). Otherwise it is idle: no symbol, no ``ted_valid``, no tap
read or write. Rounds must be at least 64 cycles apart. Longer gaps are
allowed.

Input buffer and base point
---------------------------

Each subchannel stores its samples in a twelve-entry buffer at its write
count ``W`` modulo 12. The base point ``B`` is common to the four subchannels
and advances by ``tl_step`` at every ``round_start``, processed or not. A
processed round reads samples ``B - 1`` to ``B + 3``. With the backlog ``W -
B`` between 4 and 8 at ``round_start``, the oldest sample that a round needs
is ``W - 9`` and at most three new samples arrive before the last read of the
round (cycle ``54 + 4j``), so twelve entries are enough. Sample ``B - 1``
reads as 0 while ``B`` is still 0 after reset.

Each entry has its own clock gate, because a hold multiplexer on each of the
1536 bits would cost more than the 48 gates.

Farrow interpolator
-------------------

For each component, with ``a, b, c, d`` the samples at ``B - 1`` to ``B +
2`` (early sample) or ``B`` to ``B + 3`` (late sample), the coefficients are
the cubic Lagrange ones scaled by six::

   p3 = -a + 3b - 3c + d
   p2 = 3a - 6b + 3c
   p1 = -2a - 3b + 6c - d
   p0 = 6b

and Horner's rule in ``mu`` (0 to 1023) gives::

   h = p3
   h = floor(h * mu / 1024) + p2
   h = floor(h * mu / 1024) + p1
   h = floor(h * mu / 1024) + p0
   y = saturate16(round(h * 10923 / 2^16))

``h`` stays within 22 bits for any input. The division by six is the last
multiplication (10923 is ``2^16 / 6`` rounded), so the multiplier pair takes
four steps per evaluation and eight per slot.

Derotation
----------

A timing offset of one T/2 sample rotates subchannel ``s`` by ``(2s + 1)``
quarter turns, and the Farrow interpolator, a pure delay, does not remove it.
We keep the accumulated delay ``D`` in T/2 samples as a 2-bit count of whole
samples and ``mu``::

   D = {turn, mu}, 12 bits, in units of 1/1024 T/2, modulo 4 samples
   turn += tl_step - 2   for tl_step = 1, 2, 3
   turn unchanged        for tl_step = 0 (idle round) and 4 (dropped pair)

An idle round consumes no far-end symbol and a step of 4 consumes two, so
neither changes the delay between the far-end symbols and our sample grid.
Counting them as ``-2`` or ``+2`` would turn every subchannel by half a turn.

Both samples of the slot are multiplied by ``exp(+j theta)`` with::

   phase = ((2s + 1) * D) mod 4096        (quarter turns times 1024)
   index = ((phase + 4) >> 3) mod 512
   theta = index * (pi / 256)

The top two bits of ``index`` turn the sample by whole quarter turns before
the multiplication (17 bits, so that the negation cannot overflow) and the low
seven bits address a 128-entry quarter-wave table of cosine and sine.
Entry ``k`` holds ``round(16384 cos(k pi / 256))`` and ``round(16384 sin(k
pi / 256))``, ``k`` = 0 to 127. The result is ``saturate12(round((floor(I c / 256) - floor(Q s / 256)) / 1024))``
for the real part and the same with ``I s + Q c`` for the imaginary part.

The sign assumes that the filter bank demodulates with ``exp(-j 2 pi f t)``,
so a tone above a subchannel's centre turns counterclockwise. We checked it
with a far end whose sample clock is 600 ppm slow, modulating each subchannel
on its own carrier, and a base point that follows the true symbol positions
with idle rounds and steps of 3. With the taps at their cleared values the
symbols of all sixteen subchannels stayed within 1.0 degree of the sent ones
over 2,500 rounds. The opposite sign gave 180 degrees, and so did counting
idle rounds as ``-2``.

The table is ``rtl/eq_sincos_rom.sv``, generated by ``model/equalizer.py``.
The rotation uses the Farrow multiplier pair in slot cycles 18 to 21, which
the Farrow stage leaves free. A round therefore holds the pair from cycle 6 of
slot 0 to cycle 21 of slot 3, 64 cycles in all, and is done with it before
the first Horner step of a round that starts 64 or more cycles later.

Timing error
------------

Per subchannel, with the late sample ``y(n)``, the early sample ``y(n -
1/2)`` and the late sample of the subchannel's previous processed round
``y(n - 1)``, all taken from the Farrow output before the derotation and
brought to the 12-bit scale (``saturate12(round(x / 16))`` per component)::

   t = round((Re{y(n) - y(n - 1)} Re{y(n - 1/2)}
              + Im{y(n) - y(n - 1)} Im{y(n - 1/2)}) / 1024)

``ted_sum`` is the sum of the four ``t`` of a round, saturated to 16 bits.
The timing loop locks with the late sample at the symbol centre. ``y(n -
1)`` is 0 after reset.

The detector must not see derotated samples. The derotation angle follows
``D``, so a change of ``mu`` between two rounds turns ``y(n - 1)`` against
``y(n)`` and ``y(n - 1/2)`` by ``(2s + 1) pi / 2`` times the change. That
adds a term which does not average out and which pushed the loop towards
earlier positions until it ran away at twice the register defaults. Before
the derotation, consecutive samples differ only by the rotation of the far
end's own clock offset, a few degrees per round at ``s = 15`` and 600 ppm.
The 12-bit inputs are registered in the derotation stage, so the detector
keeps its widths and its slope ``K``. Its two products (13 by 12 bits) are
issued in slot cycle 24 on a multiplier pair of its own. On the Farrow pair
they would stretch a round's use of that pair past the minimum round spacing.

Equalizer
---------

Tap ``k`` of the feed-forward part sees the derotated sample ``x_k(n)``,
where ``x_0(n)`` is the late and ``x_1(n)`` the early sample of symbol
``n``, ``x_2(n)`` the late sample of symbol ``n - 1`` and so on. Feedback
tap ``m`` (memory word ``EQ_TAPS + m``) sees the decision ``d(n - 1 - m)``
of the same subchannel::

   y(n) = sum_k w_k(n) x_k(n) + sum_m b_m(n) d(n - 1 - m)
   e(n) = d(n) - y(n)
   w_k(n + 1) = w_k(n) + round(e(n - 1) conj(x_k(n - 1)) / 2^cfg_step_ff)
   b_m(n + 1) = b_m(n) + round(e(n - 1) conj(d(n - 2 - m)) / 2^cfg_step_fb)

Taps saturate at 20 bits. The filter product uses the top 16 bits of each tap
(``floor(w / 16)``) and each of its real products is shifted right by 5
before the sum, which wraps at 24 bits and gives ``y`` after a rounding shift
by 4 and saturation to 16 bits. Each update product is taken in full and
rounded once. With ``cfg_step_ff = 8`` (the register default) the step is ``2^-13`` in level
units.

The regressor is not held in registers. Each tap word carries, in its upper
12 bits, the sample that its tap used in the subchannel's last processed
round. When tap ``k`` is read, its word gives ``w_k`` and ``x_k(n - 1)`` for
the update, and the word read two cycles earlier gives ``x_k(n) = x_{k-2}(n -
1)`` for the filter. The write-back stores ``x_k(n)``. Taps are read in
increasing ``k``, one per cycle, and each word is written back six cycles
after its read, within the same slot. The feedback words carry zeros.

Only processed rounds move the regressor, the error and the decision history,
and each band has its own regressor. After a band change the first
``EQ_TAPS / 2`` symbols therefore use the samples that were in that band's
words when it was last used, which is one reason the control freezes
adaptation after a switch.

The decision of a symbol is registered 55 cycles after its slot starts and is
needed by the feedback tap of the next symbol 64 cycles after the previous
read of that tap, so the recursion closes within the round. The decision
history resets to level ``+1`` (``d = 64``), because it is stored as a level
index. The error history resets to 0.

Slicer
------

``m = clamp(floor(y / 2048), -8, 7)`` per axis, the decision is ``(2m + 1)
x 1024`` and the soft symbol is ``saturate12(round(y / 16))``.

Tap memories
------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - macros
     - ``u_taps_re`` (real parts, samples I) and ``u_taps_im`` (imaginary
       parts, samples Q), ``sram_tp_256x32``
   * - address
     - ``{band, slot i, 1'b0, k}``, ``k = 0 .. EQ_TAPS + 1``
   * - word
     - bits 19:0 tap (Q2.17), bits 31:20 sample
   * - port A
     - reads ``EQ_TAPS + 2`` consecutive words per slot
   * - port B
     - writes them back, six cycles after each read
   * - ``cfg_adapt = 0``
     - the bit mask writes the sample field only, so taps are read and used
       but not changed

The band travels with the read address down the pipeline, so every word is
written back to the band it was read from, even when ``cfg_band`` changes in
between.

Clearing the taps
-----------------

A clear writes words 0 to 15 of every slot of a band through port B: the
centre tap ``k = 2 floor(EQ_TAPS / 4)`` gets 1.0, every other word 0,
samples included. One band takes 64 cycles and both take 128.

- After reset both bands are cleared. ``clear_busy`` is high from reset and
  falls 130 cycles after ``rst_n`` rises.
- ``cfg_clear`` (one cycle, band ``cfg_clear_band``) raises ``clear_busy``
  two cycles later. A round whose ``round_start`` finds ``clear_busy`` high
  two cycles later is not processed, while the buffer still stores samples
  and the base point and ``D`` still advance.
- The first clear write is made 120 cycles after the last processed
  ``round_start``. With no round in flight, it is made in the fourth cycle
  after ``cfg_clear`` at the pins, and after reset in the second cycle after
  ``rst_n`` rises. By then every slot that was
  in flight has written its taps, and the four partitions write in the same
  cycles.
- ``clear_busy`` falls in the cycle after the last clear write.

A clear during adaptation therefore has a defined outcome: rounds that
started before it complete, including their symbols, timing error and tap
updates (these can appear while ``clear_busy`` is high), then the band is
cleared, and processing resumes with the first ``round_start`` after
``clear_busy`` falls. At 64 cycles per round a clear of one band in traffic
skips two rounds, idle ones included. The error and decision history are kept.

A request joins a waiting clear if it comes more than three cycles before
that clear's first write. A later one is served by a second pass whose first
write comes two cycles after the first pass's last write, or in the fourth
cycle after the request if that is later.

Clocking
--------

Most registers of the partition load in a few cycles of a slot, so we clock
them through integrated clock gates (``clock_gate``) that the pipeline's own
slot and valid signals open. A gated register needs no hold multiplexer.
Every gate takes ``scan_en`` as its test enable, so every flop shifts in
scan. One gate serves all registers with the same enable. Groups of fewer
than about 12 flops (valid bits, counters of the control, the phase) stay on
the free-running clock. A register with a reset has ``!rst_n`` in its
enable and resets as before.

Slot cycles below count from the slot start, as in the delay line
``slot_delay`` (``46 - EQ_TAPS`` stages), which the partition keeps once for
the Farrow, derotation and tap units. Tag ``t`` is stage ``t`` of the tap
sequence behind the read address. Flop counts are for ``EQ_TAPS = 12``.

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - flops
     - clock runs in
   * - inputs
     - sample and its slot
     - 34
     - a cycle with one of the partition's subchannels on the bus
   * - inputs
     - ``tl_step``, ``tl_mu``, band, adapt and step sizes
     - 23
     - ``round_start`` at the pins
   * - input buffer
     - each entry
     - 48 x 32
     - its write
   * - input buffer
     - write counts
     - 16
     - a sample write
   * - control
     - values held at ``round_start``
     - 24
     - ``round_start``
   * - control
     - base point, ``mu``, ``D`` and round settings
     - 27
     - the local start
   * - control
     - delay line of the local start
     - 12
     - a round start in the line
   * - partition
     - ``slot_delay``
     - 34
     - a slot start in the line
   * - Farrow
     - sample window
     - 160
     - slot cycles 0 to 4
   * - Farrow
     - delayed coefficients
     - 40
     - cycles 7, 8, 10, 11, 13 and 14
   * - Farrow
     - Horner registers
     - 44
     - cycles 5, 6, 8, 9, 11, 12, 14 and 15
   * - Farrow
     - early and late samples
     - 2 x 32
     - cycles 17 and 18
   * - Farrow
     - partial products of the multiplier pair
     - 122
     - a Horner step or a derotation issue (12 of 16 cycles)
   * - Farrow
     - sums of the multiplier pair
     - 76
     - the cycle after that
   * - derotation
     - cosine, sine and quadrant
     - 34
     - cycle 2
   * - derotation
     - stage registers
     - 46
     - cycle 15
   * - derotation
     - detector inputs
     - 48
     - cycle 20
   * - derotation
     - partial products of the detector pair
     - 78
     - cycle 24
   * - derotation
     - products of the detector pair
     - 50
     - cycle 25
   * - derotation
     - rotated components
     - 4 x 12
     - cycles 20, 21, 22 and 23, one each
   * - derotation
     - previous late sample
     - 4 x 24
     - the detector issue of its subchannel
   * - derotation
     - timing error sum
     - 18
     - cycle 26
   * - derotation
     - ``ted_sum``
     - 16
     - a load, and the cycle after it
   * - taps
     - stage registers
     - 60
     - cycle 31
   * - taps
     - tap issue and tags
     - 79
     - a tap issued or in flight
   * - taps
     - read words
     - 64
     - tag 1 valid
   * - taps
     - filter operands and partial products, carried samples
     - 232
     - tag 2 valid
   * - taps
     - filter products, carried samples
     - 116
     - tag 3 valid
   * - taps
     - filter sum, carried samples
     - 72
     - tag 4 valid
   * - taps
     - update partial products, carried taps
     - 172
     - tag 2 valid in an adapting round
   * - taps
     - update products, carried taps
     - 128
     - tag 3 valid in an adapting round
   * - taps
     - LMS step, carried taps
     - 86
     - tag 4 valid in an adapting round
   * - taps
     - write address, sample field, mask
     - 34
     - a tap write or a clear write
   * - taps
     - tap field of the write data
     - 40
     - a tap write of an adapting round, or a clear write
   * - taps
     - equalized value
     - 34
     - the last tap of a slot
   * - taps
     - error and decision history
     - 4 x 44
     - a symbol of its subchannel
   * - taps
     - symbol outputs
     - 28
     - a load, and the cycle after it

A few details go with the gates:

- ``ted_sum`` and the symbol outputs are zero whenever their valid is low,
  so their clock runs only to load them and to clear them again. Every port
  keeps its value in every cycle.
- In a round that does not adapt, the update multipliers get a zero operand,
  so their logic stays still along with their registers.
- The tap issue count holds between slots, so the tags and the operand
  selects behind them do not change while the sequence is idle.
- The write mask only takes the values all ones, sample field only, and
  zero after reset, so two flops hold it.

Sign-off's power check on the layout (typical corner, the bench's
``workload`` run, no glitches) gives, in mW:

.. list-table::
   :header-rows: 1

   * - part
     - release 1.2
     - gated
   * - sequential
     - 16.75
     - 8.65
   * - clock tree
     - 5.75
     - 3.63
   * - combinational
     - 6.37
     - 5.81
   * - tap memories
     - 5.86
     - 5.86
   * - total
     - 34.73
     - 23.95

Each symbol needs ``EQ_TAPS + 2`` reads and as many writes, and the
partition makes no other access. In a round that does not adapt, the two
feedback words are written back unchanged. We keep these writes, because the
testbench requires every word that is read to be written back before its
next read.

Size and timing
---------------

Synthesis alone at the slow corner (1.08 V, 125 C), 7.5 ns, with the layout
estimate of the synthesis tool:

.. list-table::
   :header-rows: 1

   * - item
     - cells
     - registers
   * - ``fmtrx_eq``, ``EQ_TAPS = 12``
     - 22,895
     - 3,822
   * - ``fmtrx_eq``, ``EQ_TAPS = 8``
     - 23,303
     - 3,826
   * - ``fmtrx_eq``, ``EQ_TAPS = 14``
     - 23,252
     - 3,820
   * - tap unit (8 multipliers, update, slicer)
     - 9,896
     - 1,350
   * - Farrow unit (2 multipliers, shared)
     - 6,228
     - 522
   * - input buffer
     - 3,140
     - 1,552
   * - derotation and timing error (with the table)
     - 2,538
     - 289
   * - cosine and sine table
     - 472
     - 0

The size hardly depends on ``EQ_TAPS``, because the taps and the regressor
live in the memories. It is above the planned 17,000 cells. The multipliers
are the bulk:

.. list-table::
   :header-rows: 1

   * - use
     - count
     - size
     - cells each
     - busy per slot
   * - Farrow, derotation
     - 2
     - 22 x 16
     - 1,464
     - 12 of 16 cycles
   * - timing error
     - 2
     - 13 x 12
     - 694
     - 1 of 16 cycles
   * - filter product
     - 4
     - 16 x 12
     - 826
     - ``EQ_TAPS + 2``
   * - tap update
     - 4
     - 10 x 12
     - 560
     - ``EQ_TAPS + 2``

Every multiplier has two stages (partial products on the two halves of the
second operand, then their sum). Memory read data go straight into registers.
The estimate meets 7.5 ns with 0.08 ns to spare. The latest path is the
operand selection of the filter multipliers. Static timing of the netlist
without wires gives 1.48 ns of slack, on the final sum of a Farrow
multiplier.

Phase accuracy
--------------

The derotation removes the rotation of the loop's delay ``D``, not of the
far end's true delay. Any difference between the two turns subchannel ``s``
by ``(2s + 1)`` quarter turns per T/2 sample, 2,790 degrees per T/2 at
``s = 15``. The inner 256-QAM points tolerate 45 degrees, so ``s = 14``
needs ``D`` within about 0.015 T/2 of the truth at every moment, and full
256-QAM needs ten times better. Once a subchannel is turned past 45
degrees, the decision-directed LMS settles on the turned constellation and
keeps it.

We measured the model on the ``slip_slow`` stimulus (600 ppm, inner points
on the even subchannels, LOOP_KP = 8,000, LOOP_KI = 1,000, 3,000 rounds),
counting wrong decisions in the last 1,000 rounds. The scatter is the rms
distance of the late sample's position from a straight line over the same
rounds.

.. list-table::
   :header-rows: 1

   * - seed
     - detector
     - scatter, T/2
     - wrong of 999, ``s`` = 0 to 6
     - wrong of 999, ``s`` = 8, 10, 12, 14
   * - 5
     - derotated samples
     - 0.0088
     - 0, 0, 0, 0
     - 26, 187, 286, 474
   * - 5
     - before derotation
     - 0.0065
     - 0, 0, 0, 0
     - 1, 14, 71, 135
   * - 1
     - derotated samples
     - 0.0086
     - 0, 0, 0, 0
     - 0, 3, 19, 135
   * - 1
     - before derotation
     - 0.0074
     - 0, 0, 0, 0
     - 0, 0, 0, 5
   * - 2
     - derotated samples
     - 0.0159
     - 0, 0, 29, 730
     - 787, 798, 818, 835
   * - 2
     - before derotation
     - 0.0173
     - 0, 0, 0, 169
     - 371, 502, 424, 481
   * - 3
     - derotated samples
     - 0.0058
     - 0, 0, 0, 0
     - 0, 16, 60, 721
   * - 3
     - before derotation
     - 0.0093
     - 0, 0, 0, 0
     - 1, 45, 241, 292

The detector before the derotation is better on three seeds of four, but
it does not make the high subchannels right. The remaining errors come
from three sources, which we traced in the model:

- The loop's position wanders by 0.01 to 0.05 T/2 over a few hundred
  rounds, even at 0 ppm. That is tens of degrees at ``s = 14``, and it
  drifts faster than the LMS can follow at ``cfg_step_ff = 6``. Smaller
  step shifts (5, 4, 3) made it worse.
- The loop locks 0.02 to 0.06 T/2 away from the point at which the test far
  end is calibrated, and it moves there within ten rounds of the start.
  At 0 ppm, seed 5, subchannels 10 to 14 were wrong in nearly every
  decision with either detector.
- At 600 ppm the far end's carriers turn subchannel ``s`` by ``(2s + 1)
  x 0.108`` degrees a round (3.1 degrees at ``s = 14``) until the loop's
  integrator has acquired the offset, which takes several hundred rounds.

The 10-bit ``mu`` is not the limit. Its step is 2.7 degrees at ``s = 15``,
while the scatter above is 6 to 17 steps of ``mu``, so we kept ``tl_mu`` at
10 bits and the partition boundary unchanged.

Two other remedies were tried in the model and not adopted:

- A loop with a quarter of the gains (LOOP_KP = 4,000, LOOP_KI = 250, seed
  5, 8,000 rounds) has a scatter of 0.0015 T/2 once settled, but it needs
  about 3,000 rounds to acquire 600 ppm, and the acquisition turned the
  constellations of four subchannels, which then stayed wrong.
- A decision-directed phase tracker per subchannel, added to the
  derotation angle, kept every subchannel right at 0 ppm (seed 5, 600
  rounds, two wrong decisions in the first rounds of ``s = 12`` and ``14``).
  At 600 ppm it did not help, because subchannels 10 and above were already
  turned within the first ten rounds, before the equalizer had converged.

Full 256-QAM (the ``workload`` stimulus, 500 rounds) gives 90 to 99 percent
wrong decisions on every subchannel over the last 250 rounds, against 94 to
100 percent with the detector on derotated samples, as the neighbour
interference of -17 dB predicts.
``tests/units/equalizer/check_timing_error.py`` repeats the ``slip_slow``
rows of the table for the detector in use.

Verification
------------

``tests/units/equalizer/run_equalizer.py`` builds the testbench
``tb_fmtrx_eq.sv`` with the simulator (four partitions on one bus, 4
threads), runs each case and compares every symbol and every ``ted_sum``,
with its cycle, against the model. The testbench asserts that data outputs
are 0 when not valid, that the partitions agree on ``clear_busy``, that every
tap word is written back within 64 cycles and before its next read, and that
each feedback read uses the decision of the symbol just before, registered
within 64 cycles of the previous read.

.. list-table::
   :header-rows: 1

   * - case
     - ``EQ_TAPS``
     - rounds
     - content
   * - ``random_taps12``
     - 12
     - 700
     - full-scale random and noisy QAM data, random steps 0 to 4 and ``mu``,
       step sizes changed, clear of band 0 in mid-adaptation, band change with
       adaptation frozen
   * - ``qam_taps12``
     - 12
     - 1,500
     - synthetic 256-QAM with one echo per subchannel and noise, steady
       timing; no slicer errors in the last 200 rounds
   * - ``random_taps8``
     - 8
     - 500
     - as the first, clear of band 1 in mid-adaptation, band change
   * - ``random_taps14``
     - 14
     - 500
     - as the first, clear of band 0, step sizes 0 and 15
   * - ``qam_taps14``
     - 14
     - 1,200
     - synthetic 256-QAM with ``mu`` drifting and steps of 3

``tests/units/equalizer/check_derotation.py`` runs the sign check above on
the model alone. Neither script covers ``tl_step = 4`` together with a far end
that is really faster, nor a clear that arrives while another is running.
