Filter bank
-----------

The filter bank (``fb_filter_bank``) turns the 12-bit ADC stream into 16
complex subchannels at twice the symbol rate. A 32-branch polyphase FIR with
8 taps per branch and a decimation of 16 feeds an odd-stacked 32-point
real-input DFT, computed as a 16-point FFT on one shared complex multiplier.
Samples, taps and results are integers, and the model
``model/filter_bank.py`` gives every output bit for bit.

Function
~~~~~~~~

Samples are counted from 0 at the first sample accepted after ``run``
rises. Frame ``m`` is samples ``16m`` to ``16m + 15``. Branch ``p`` of frame
``m`` is

.. math::

   v_p[m] = \left\lfloor \left( \sum_{k=0}^{7} (-1)^k \, h[p + 32k] \,
            x[16m + 15 - p - 32k] + 2^{12} \right) / 2^{13} \right\rfloor

so the newest sample of the frame meets ``h[0]``. Samples with a negative
index are 0, which gives a real zero start after reset and after every rise
of ``run``. The odd-``k`` products are subtracted, which is the odd stacking.
The sum fits in 31 bits (at most :math:`2^{29}` in magnitude), so ``v_p``
always fits in 18 bits and is never saturated.

The DFT is :math:`X_s = \sum_p v_p e^{+j 2\pi (2s+1) p / 64}` for
``s = 0..15``, computed in these steps:

#. pre-rotation, :math:`g_q = (v_q + j v_{q+16}) \, W^{pre}_q` for
   ``q = 0..15``, with :math:`W^{pre}_q` the twiddle of angle
   :math:`\pi q / 32`;
#. first radix-4 stage, :math:`Y_b[c] = \sum_{a} j^{ac} g_{4a+b}`;
#. twiddles, :math:`Z_b[c] = Y_b[c] \, W_{bc}`, with :math:`W_k` the twiddle
   of angle :math:`2\pi k / 16`;
#. second radix-4 stage, :math:`G_{c+4d} = \sum_{b} j^{bd} Z_b[c]`;
#. :math:`X_s = G_{s/2}` for even ``s`` and
   :math:`X_s = \overline{G_{(31-s)/2}}` for odd ``s``.

Twiddles are Q2.14, ``(round(2^14 cos θ), round(2^14 sin θ))`` with rounding
half up, so 1 and ``j`` are exact. Every complex product is rounded the same
way: each component of the exact product is rounded half up by 14 bits,
``(p + 2^13) >> 14`` with an arithmetic shift. Sums and turns by ``j^t`` are
exact. The widths cover the worst case: ``g`` in 18 bits, ``Y`` and ``Z`` in
20 bits, ``G`` in 22 bits.

The output is :math:`G` saturated to 16 bits with no shift. Then odd ``s``
takes the conjugate, and output ``s`` of frame ``m`` is multiplied by
:math:`(-1)^{sm} (-j)^m`. Both are exchanges and negations of I and Q, and a
negation of -32768 gives 32767. A tone at the centre of subchannel ``s``,
:math:`(2s+1) f_s / 64`, then gives a constant output.

We chose the scale with the low-pass prototype of the testbench, a windowed
sinc with its cut-off at :math:`f_s/64` and its peak tap at 0.9 of full
scale. Through it, a 16-tone multitone with a peak of 0.9 of the ADC range
reaches 12,000 to 18,000 on I or Q over six random phase sets. A single
full-scale centre tone gives about 118,000 and saturates. A prototype
with a different gain moves these figures in proportion.

Interface
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - ``clk_core``, and ``core_rst_n`` (asynchronous assert)
   * - ``scan_mode``
     - in
     - 1
     - 1 passes ``rst_n`` straight to every reset pin; 0 if left
       unconnected
   * - ``test_enable``
     - in
     - 1
     - test enable of the clock gates (``scan_en``)
   * - ``run``
     - in
     - 1
     - 1 runs the filter bank; 0 ignores samples, emits nothing and
       restarts the frame count
   * - ``band``
     - in
     - 1
     - prototype band, sampled for frame ``m`` four cycles after the cycle
       in which ``sample_valid`` carries sample ``16m + 15``
   * - ``sample_valid``, ``sample``
     - in
     - 1, 12
     - one ADC sample, at most one every two cycles
   * - ``proto_req``, ``proto_write``, ``proto_addr``, ``proto_wdata``
     - in
     - 1, 1, 9, 16
     - one prototype access, ``proto_addr = {band, n}`` for ``h[n]``;
       issued only while ``run`` is 0
   * - ``proto_done``, ``proto_rdata``
     - out
     - 1, 16
     - one-cycle answer four cycles after ``proto_req``, read data with it
       (0 for a write, and 0 for any access while ``run`` is 1)
   * - ``out_valid``, ``out_index``, ``out_frame_odd``
     - out
     - 1, 4, 1
     - one subchannel sample, its ``s``, and ``m mod 2``
   * - ``out_i``, ``out_q``
     - out
     - 16 each
     - the sample, two's complement; held between outputs
   * - ``running``
     - out
     - 1
     - ``run`` registered

Timing
~~~~~~

The outputs of frame ``m`` come every second cycle in the order
``s = 0..15``, so frames stream without a gap when samples arrive every
second cycle. ``out_valid`` for subchannel ``s`` is high ``69 + 2s`` cycles
after the cycle in which ``sample_valid`` carries sample ``16m + 15``. The
latency does not depend on the spacing of the samples. Frames follow the
samples, so the last frame of a burst still comes out after ``sample_valid``
stops.

When ``run`` falls, the unit stops at once. A frame that is being emitted is
cut off, frames in flight are dropped, and the next rise of ``run`` starts
again at frame 0 with an empty delay line.

Structure
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - job
   * - sample store (``fb_sample_store``)
     - three 64x64 memories, a pair buffer and the read sequence
   * - tap store (``fb_tap_store``)
     - two 64x64 memories and the prototype access
   * - MAC array (``fb_mac_array``, ``fb_mac_lane``)
     - eight lanes of multiply and accumulate
   * - DFT (``fb_dft``, ``fb_complex_multiplier``)
     - branch buffers, pre-rotation, both radix-4 stages and saturation
   * - output stage (``fb_output_stage``)
     - result buffer, subchannel order and baseband turn

Every memory stands behind ``sram_sp_64x64`` and its read data is captured
by a register with no logic between.

Each unit takes its own registered copy of ``rst_n`` and is placed with it:
one copy serves the read control and both stores, and the MAC array, the
DFT and the output stage hold one each. A copy asserts with ``rst_n`` and
releases one cycle after it, so the whole filter bank leaves reset in the
same cycle. In scan mode a copy passes ``rst_n`` through an instantiated
mux cell (``sg13g2_mux2_2``), which synthesis cannot merge with the bypass
of the reset synchronizer upstream.

Sample store
^^^^^^^^^^^^

Samples are stored sign-extended to 16 bits, four to a word, sample ``n`` in
word ``n div 4`` and slot ``n mod 4`` (bits ``16 slot + 15`` down to
``16 slot``). Word ``w`` is in memory ``w mod 3`` at address
``(w div 3) mod 64``, so the store holds the last 768 samples and a frame
needs 256 of them.

The MAC pass of frame ``m`` reads group ``g`` and tap ``k`` in cycle
``8g + k`` of the pass. It needs samples ``16m + 8 - 8g - 32k`` to
``16m + 15 - 8g - 32k``. With the storage offset 0 these eight samples are
exactly words ``4m + 2 - 2g - 8k`` and the next one. Two consecutive words
are always in different memories, and the third memory is idle. From tap to
tap the lower word moves by -8 words and from group to group by +54 words.
The idle memory therefore changes every cycle and repeats at the boundaries
of groups and of frames, so no memory is busy for more than 3 cycles in a
row. When ``g + 4k > 2m + 1`` all eight samples come before sample 0, and
the lane registers take 0 instead of the read data. Such a read is not
issued to the memories, and the tap store skips it too, because its
products are 0 whatever the taps. This saves 240 of the 512 read cycles of
the first 16 frames after ``run`` rises. The pair buffer still treats the
skipped slots as busy.

Samples are written in pairs with the bit mask, the even sample in the lower
half of the pair. The pair buffer takes a pair on its odd sample and writes
it in the first cycle in which its memory is idle, which is at most 3
cycles later. A new pair comes at most every 4 cycles, so the buffer never
overflows. It never writes a memory that is read in the same cycle. The MAC
pass of a frame starts with its first read 5 cycles after the last sample,
when the last pair is in place. The testbench checks both rules in every
cycle.

Tap store
^^^^^^^^^

Tap ``h[n]`` of a band is in memory ``n[2]``, slot ``n[1:0]``, at address
``{band, n[4:3], n[7:5]}``, that is ``{band, g, k}`` for
``n = 32k + 8g + l``. Memory 0 serves lanes 0 to 3, memory 1 lanes 4 to 7,
and each band keeps its prototype in 32 words. Taps are read in the same
cycle as the samples, from ``{band, g, k}`` as the read counter holds it.
Their capture register must stand at the memory pins, so the MAC array
registers them once more, and samples and taps reach the lanes together,
three cycles after the read. A prototype write uses the bit mask of its
slot.

A prototype access while ``run`` is 1 is outside the contract, because the
MAC reads leave no fixed free cycle. It is still answered four cycles after
the request, with read data 0, and the memories are not touched, so the
stream is never disturbed.

MAC array
^^^^^^^^^

The taps enter a register stage of the array (``tap_stage``) before the
lanes, because the 12 x 8 products take most of a cycle and the tap capture
registers stand up to a millimetre away at the memories.

Lane ``l`` computes branch ``p = 8g + l``. The tap is split into a signed
upper and an unsigned lower byte, and the two 12 x 8 products are registered
(first stage) together with the lane's own copy of the first-tap and
odd-tap flags. Each product is added to or subtracted from its own 23-bit sum
(second stage) by one adder with a carry-in, the lower sum started at
:math:`2^{12}`. The two sums stand
for the 31-bit branch sum, and the final ``v_p`` is
``(high + (low >>> 8)) >>> 5``, the same value as rounding the 31-bit sum.
All eight lanes finish a group together every 8 cycles.

DFT
^^^

Groups 0 and 1 wait in two 8-entry buffers and groups 2 and 3 pass through
a third one. One complex multiplier serves all 32 cycles of a frame: 16
pre-rotations from the arrival of group 2, then the 16 twiddles of the
second stage. Its pipeline has three registers:

- the data and the weights ``c``, ``d - c`` and ``c + d``;
- the three real products ``c(a+b)``, ``b(c+d)`` and ``a(d-c)``, each as
  two byte partial products (the weight split into a signed upper and an
  unsigned lower byte), at most 21 x 9 bits;
- the two rounded components of the result, where the partial products are
  summed.

The products and the two sums are kept modulo :math:`2^{34}`. This is exact,
because every rounded component fits in 20 bits, and the result equals that
of four products. The multiplier's latency of three cycles is fixed by the
schedule below, which is why a product is split across two stages rather
than given a fourth register.

The pre-rotation results ``g_q`` are stored in 16 entries of 18 bits, each
behind its own clock gate. The first radix-4 stage is not stored. The second
stage forms ``Y_b[c]`` from the four entries ``g_b``, ``g_{4+b}``,
``g_{8+b}`` and ``g_{12+b}`` as it reads them, with one four-operand sum for
each component. The pre-rotation takes ``q = 0..7`` and then
``q = 8, 12, 9, 13, 10, 14, 11, 15``, so ``g_{12+b}`` is stored in cycle
``13 + 2b`` of the frame's sequence, before the second stage reads row ``b``
in cycle ``16 + b``. The second stage takes the columns in the order
``c = 0, 3, 2, 1``, four cycles each, and sums ``G`` for the four ``d`` of a
column in four accumulators. Each accumulator has its own registers for the
exchange of real and imaginary parts, the two signs and the clear at
``b = 0``. They are decoded from the tag one cycle before the product
arrives, so the accumulator adders start from registers.

Output stage
^^^^^^^^^^^^

Each finished column is saturated and written into a result buffer, and the
reads start 10 cycles after column 0 is written. Columns 0 and 3 are still
being read when the next frame writes them, so they have one bank for each
frame parity. Columns 1 and 2 are read within 32 cycles of their write and
have one bank.

The read takes two register stages:

- the entry is chosen by a one-hot select, decoded from the next read count,
  and registered together with a one-hot choice for each output among
  ``re``, ``-re``, ``im``, ``-im`` and ``-(-im)``;
- the chosen candidates are registered as ``out_i`` and ``out_q``.

The candidate ``-(-im)`` is needed because negation saturates. It equals
``im`` except at -32768, where it gives -32767, as the conjugate followed
by a turn does in the model.

Clocking
^^^^^^^^

Registers whose data can only change with a known enable are clocked
through a clock gate (``clock_gate``), one gate for each enable and, in
the lanes, one for each lane, with ``test_enable`` on its test input so that every flop shifts in scan. A
hold multiplexer is not kept behind a gate. The MAC lanes are busy in every
cycle of a pass, so they are gated only in the gaps of the sample stream.

.. list-table::
   :header-rows: 1

   * - registers
     - flops
     - clocked when
   * - sample capture of memory ``j``
     - 3 x 48
     - memory ``j`` was read in the previous cycle
   * - tap capture of memory ``j``
     - 2 x 64
     - memory ``j`` was read in the previous cycle
   * - ``lane_samples``, ``tap_stage``, a gate for each lane of each
     - 8 x 12 + 8 x 16
     - ``lane_valid[1]``
   * - lane product stage
     - 8 x 42
     - ``lane_valid[2]``
   * - lane sums
     - 8 x 46
     - ``product_valid``
   * - pair buffer
     - 41
     - a pair is taken
   * - prototype request, ``proto_rdata``
     - 26, 16
     - ``proto_req``, the answer
   * - branch buffers
     - 3 x 144
     - their group arrives
   * - entries ``g_q``
     - 16 x 36
     - the entry is written
   * - second-stage accumulators
     - 2 x 88
     - a second-stage product arrives
   * - result banks
     - 768
     - their column is written
   * - read register, output registers
     - 47, 37
     - an output is read, an output is sent

The memory macros hold their read data until the next read, so a capture
register that skips the other cycles holds exactly what it would have
taken.

Verification
~~~~~~~~~~~~

``tests/units/filter_bank/run_unit.py`` builds the testbench with the
simulator and compares every output with the model. It loads a random
prototype into band 0 and the low-pass prototype into band 1 and reads both
back. It then runs these segments:

- random samples at full scale every second cycle;
- random samples with irregular spacing and gaps;
- a halt with frames in flight;
- centre tones of subchannels 0, 5, 10 and 15;
- a band change in the middle of frame 8 and back in the middle of frame 16,
  so that frames 8 to 15 use band 1;
- prototype reads and writes while ``run`` is 1, two of them in a pause of
  the samples when the MAC array is idle, with the taps read back after the
  halt to show that they are unchanged;
- drops of ``run`` for one cycle and for two cycles with frames in flight,
  each followed by a stream that must match the model from frame 0.

The testbench also checks the subchannel order, the two-cycle spacing, the frame parity, silence while
halted, the four-cycle answer of every prototype access, and the pair buffer
rules above. A centre tone passes when its
subchannel varies by at most 0.1% after frame 16 and every other subchannel
is at least 30 times smaller. The script prints one line,
``filter bank unit: PASS`` or ``FAIL``.
