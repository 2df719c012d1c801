=====================================
Melonite-FMTRX receive path: the plan
=====================================

Melonite-FMTRX is the receive path of a one-port power-line and twisted-pair
modem in IHP SG13G2. A filter bank at the top level (``fmtrx``) splits the ADC
stream into 16 complex subchannels. Four copies of one hardened equalizer
partition (``fmtrx_eq``, instances ``u_eq0`` to ``u_eq3``) resample, derotate,
equalize and slice four subchannels each. A merge at the east edge hands soft
symbols to the demapper on valid/ready.

The logic runs on one clock, ``clk_core``, which is either PLL output A
(``clk_plc``, 133.33 MHz, power-line band) or PLL output B (``clk_tp``,
70.656 MHz, twisted-pair band). Every rate below is counted in ``clk_core``
cycles, so the logic is the same in both bands.

This document is the specification. The port and register level view, which
the testbench is written from, is in the interface specification
(``doc/interface.rst``). The bit-accurate reference model in ``model/``
follows this document exactly, and where the two disagree the document wins.

Rates and schedule
==================

- ADC samples arrive one every two cycles (``adc_valid`` high on alternate
  cycles). The block counts accepted samples; it does not assume a phase of
  ``adc_valid`` against any counter of its own.
- A frame is 16 new samples (32 cycles). Frame ``m`` is complete when sample
  ``16m + 15`` has been accepted, counting from the first sample after the
  core reset.
- The filter bank turns each frame into 16 complex subchannel samples, one
  every two cycles, in subchannel order 0 to 15.
- A round is two frames (64 cycles), frames ``2r`` and ``2r + 1`` forming
  the delivery of round ``r``. The top's frame counter issues ``round_start``
  once per round, after the last subchannel sample of the round's delivery
  has reached the partitions. Rounds therefore follow the sample stream: when
  ``adc_valid`` stops, frames and rounds stop.
- Partition ``u_eqj`` equalizes subchannels ``j``, ``j + 4``, ``j + 8`` and
  ``j + 12``. Slot ``i`` (subchannel ``j + 4i``) starts at offset ``16i + 4j``
  from ``round_start`` as seen at the partition's input, so the merge
  receives one symbol every 4 cycles in subchannel order.
- Output is 16 soft symbols per 64 cycles in either band, apart from idle
  rounds (see the timing loop).

.. include:: units/schedule.rst

Partition boundary
==================

The ports below are the contract between the top and ``fmtrx_eq``. Every
input is registered at the partition's pins and every output comes from a
register. The top drives every input from a register in its strip, with the
same pipeline depth to all four partitions.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - ``clk_core``
     - in
     - 1
     - the core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``eq_index``
     - in
     - 2
     - partition number ``j``, tied per instance
   * - ``round_start``
     - in
     - 1
     - one-cycle strobe, cycle 0 of a round
   * - ``tl_step``
     - in
     - 3
     - T/2 samples by which the base point of every subchannel advances at
       this round, 0 to 4; valid with ``round_start``
   * - ``tl_mu``
     - in
     - 10
     - fractional delay ``mu = tl_mu / 1024``; valid with ``round_start``
   * - ``sub_valid``
     - in
     - 1
     - a subchannel sample is on the bus
   * - ``sub_index``
     - in
     - 4
     - its subchannel ``s``; a partition takes the samples with
       ``s mod 4 = j``
   * - ``sub_i``, ``sub_q``
     - in
     - 16 each
     - the sample, two's complement
   * - ``cfg_band``
     - in
     - 1
     - band whose taps are used and adapted
   * - ``cfg_adapt``
     - in
     - 1
     - 1 lets the taps adapt; 0 freezes them
   * - ``cfg_step_ff``, ``cfg_step_fb``
     - in
     - 4 each
     - LMS step sizes as right shifts
   * - ``cfg_clear``
     - in
     - 1
     - one-cycle request to reset the taps of band ``cfg_clear_band``
   * - ``cfg_clear_band``
     - in
     - 1
     - band to clear
   * - ``clear_busy``
     - out
     - 1
     - the partition is writing its taps and ignores input
   * - ``ted_valid``
     - out
     - 1
     - once per active round: ``ted_sum`` is valid
   * - ``ted_sum``
     - out
     - 16
     - sum of the four subchannels' timing errors of the round
   * - ``eq_sym_valid``
     - out
     - 1
     - a soft symbol is on the bus
   * - ``eq_sym_index``
     - out
     - 4
     - its subchannel
   * - ``eq_sym_i``, ``eq_sym_q``
     - out
     - 12 each
     - the soft symbol
   * - ``scan_mode``, ``scan_en``
     - in
     - 1 each
     - test mode and shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - scan chains, outputs tied low until the chains are stitched

Each subchannel keeps a write count ``W`` of the samples it has received and
a base point ``B``. At each ``round_start`` the partition adds ``tl_step`` to
``B`` and latches ``tl_mu`` for the round. The round's two interpolated T/2
samples are taken at ``B + mu`` and ``B + 1 + mu``, from samples ``B - 1`` to
``B + 3``. A round with ``tl_step = 0`` is idle: no symbol, no timing error
and no tap update. The top keeps the backlog ``W - B``, counted at
``round_start`` after the step, between 4 and 8 (nominal 6), so that every
sample that a round uses was received before that round started.

Top level ports
===============

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - edge
   * - clocks
     - ``clk_plc``, ``clk_tp``, ``clk_scan``
     - west, just north of the PLL keep-out
   * - resets
     - ``rst_core_n``
     - west
   * - ADC
     - ``adc_sample[11:0]``, ``adc_valid``
     - west
   * - symbols
     - ``sym_valid``, ``sym_i[11:0]``, ``sym_q[11:0]``, ``sym_index[3:0]``,
       ``sym_ready``
     - east
   * - ring
     - ``clk_ring``, ``rst_ring_n``, ``ring_in_*``, ``ring_out_*``
     - north
   * - test
     - ``scan_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - north

The ring carries, in each direction, ``valid``, ``resp``, ``write``,
``node[3:0]``, ``addr[9:0]``, ``data[15:0]`` and ``status[1:0]``
(35 bits). The packet format and the register map are in the interface
specification.

Memories
========

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - count
     - use
   * - sample store
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 3 (top)
     - polyphase delay line, four 16-bit samples a word
   * - tap store
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 2 (top)
     - prototype, four 16-bit taps a word
   * - equalizer taps
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 2 per partition
     - feed-forward and feedback taps, real and imaginary parts

Every macro stands behind a wrapper (``sram_sp_64x64``, ``sram_tp_256x32``)
that ties ``A_DLY`` and ``B_DLY`` to 1, as the datasheet asks, and the BIST
inputs to 0. Every read output is captured by a register at the macro's
pins with no logic between, because the read access takes 5.2 to 5.4 ns of
the 7.5 ns period at the slow corner.

Top units
=========

.. include:: units/filter_bank.rst

.. include:: units/control.rst

.. include:: units/timing_loop.rst

Idle neighbours
~~~~~~~~~~~~~~~

The subchannel spacing equals the symbol rate, so the prototype's
transition band reaches past half the spacing into both neighbours' bands.
The prototype is at -6 dB at half the spacing and falls to -20 dB at 0.61
and -40 dB at 0.68 spacings from its centre. A neighbour's band therefore
begins 0.32 spacings from our centre, and the two transition bands overlap
around the crossover. The response at the neighbour's centre is only
-80.7 dB, so the interference comes from that overlap and not from the
neighbour's main band. ``python3 model/neighbour_interference.py`` (run on
2026-12-21) gave these figures at the symbol centres, with 256-QAM sent and
the taps at reset unless a row says otherwise:

.. list-table::
   :header-rows: 1

   * - quantity
     - figure
   * - one neighbour, against the wanted power
     - -19.2 to -20.4 dB
   * - both neighbours (``s`` = 1 to 14)
     - -16.6 to -17.3 dB
   * - all subchannels two or more away
     - -54.7 to -55.0 dB
   * - own other symbols
     - -15.5 to -13.7 dB
   * - best 12 feed-forward and 2 feedback taps, all 16 sending
     - 30.3 to 31.1 dB signal to error
   * - the same, every other subchannel idle
     - 62.6 to 63.2 dB (46.5 dB at ``s`` = 0 and 15)

The last two rows are least-squares taps with the right decisions fed
back, so they bound what the equalizer can reach. Subchannels 0 and 15 keep
their own image one spacing away, because the line signal is real.
Error-free 256-QAM over the 8,000 decisions that a run counts needs about
33 dB. With all neighbours sending, the equalizer cannot get there even
with ideal taps, which confirms the limit stated above.

``make model-idle-neighbours`` runs the model with every register at its
reset value and 256-QAM on the even or on the odd subchannels only, 3,000
rounds at 0 and 600 ppm, and counts wrong decisions in the last 1,000
rounds. ``make model-idle-neighbours-bad`` sends on all 16 subchannels and
must fail on its decisions. The run of 2026-12-21 did not decide correctly
with idle neighbours either, so the first target fails and is a listed
miss:

.. list-table::
   :header-rows: 1

   * - sending
     - ppm
     - wrong of 1,000, per subchannel
     - error against signal
     - loop scatter
   * - even
     - 0
     - 942 to 985
     - -10.3 to -3.9 dB
     - 0.0047 T/2
   * - even
     - 600
     - 950 to 997 (of 999)
     - -9.0 to +2.0 dB
     - 0.0075 T/2
   * - odd
     - 0
     - 939 to 983
     - -9.8 to -3.3 dB
     - 0.0045 T/2
   * - odd
     - 600
     - 974 to 997 (of 999)
     - -6.5 to +0.8 dB
     - 0.0057 T/2
   * - all 16 (bad input)
     - 0
     - 945 to 996
     - -9.1 to -0.5 dB
     - 0.0124 T/2

We traced the failure with options of ``model/idle_neighbours.py`` on the
even and odd runs at 0 ppm (same date):

- Start-up. With the reset taps, the own symbols leave 14 to 15 dB, so most
  256-QAM decisions are wrong from the first round and the
  decision-directed LMS has nothing right to converge on. Holding the base
  point where the far end is calibrated (``--hold-timing``) still gave 897
  to 942 wrong of 1,000 and -12.0 to -9.4 dB on the even subchannels, so the
  timing loop is not the first cause.
- Step size. With the four inner points only, the taps converge slowly at
  ``cfg_step_ff = 8``. After 8,000 rounds the error was -23 dB (-17.5 dB at
  ``s`` = 0 and 15) with every decision right (``--hold-timing --rounds
  8000 --inner-rounds 8016``). With 256-QAM for 2,000 more rounds
  (``--hold-timing --rounds 10000 --inner-rounds 8000``), subchannels 8,
  12, 14, 3, 9 and 13 converged to -33 dB with no wrong decision in the
  last 1,000 rounds, and the other ten diverged (651 to 920 wrong). A
  converged equalizer therefore holds 256-QAM with idle neighbours, and
  reaching that state is the limit.
- Timing jitter. On 256-QAM over eight subchannels the loop at reset gains
  scatters by 0.0047 T/2 at 0 ppm and 0.0075 T/2 at 600 ppm (even). The
  derotation turns that into 12 and 20 degrees rms at ``s = 14``, where the
  corner points tolerate about 4 degrees. The LMS follows the slow part of
  the wander, but we could not measure how much, because the inner points'
  detector slope is far below that of 256-QAM. With the loop running at
  reset gains through the same inner start-up (``--rounds 10000
  --inner-rounds 8000``), the base point scattered by 0.0235 and 0.0242
  T/2 and every subchannel was wrong in 986 to 999 of 1,000 decisions at
  the end.

The model was not changed for these runs. The causes are the specified
start-up, step size and loop gains with this far end. We found no model
fault, and the RTL was not examined for this. No 600 ppm run was traced
further, because the 0 ppm runs already fail.

Equalizer partition
===================

.. include:: units/equalizer.rst

Scan
====

The design is full scan. Every flop is swapped for a scan flop after the
floorplan and stitched by location after a first placement. A partition has
four chains and the top 16, each made of one partition chain and a segment
of top registers, balanced within 10%. In test mode ``clk_scan`` reaches
every register through the clock mux, but the ring-domain registers and the
mux's own synchronizers sit on trees of their own, so a chain that leaves
them into ``clk_core`` registers passes a lockup latch. No chain ends, or
enters a partition, on a synchronizer's first stage.

Shift is timed in the ``scan_shift`` mode. Capture is a separate case,
because ``scan_en`` is 0 there and the functional logic between the early
ring-domain registers and the late ``clk_core`` registers carries data in
the capture cycle with no lockup latch. The functional modes put a false
hold path on those crossings, so they do not see it. The rule is therefore:

- capture is analysed in its own mode (``scan_mode`` 1, ``scan_en`` 0,
  ``clk_scan`` on every tree) without the functional hold exceptions;
- hold must be met there on every path from the ring domain and the mux
  synchronizers into ``clk_core`` registers, by delay on the path or by a
  test-mode latch where the difference in insertion is too large.

The top's flow puts that delay right after the early registers, before the
first gate on each path, in a stage of its own that times ``scan_shift``,
where the same paths end at the registers' functional inputs. The capture
mode's constraints are ``constraints/fmtrx.scan_capture.sdc``, and the flat
timing of both routed levels times them at the slow and fast corners.

Power
=====

At the workload release 1.2 drew 208.2 mW (sign-off's ``power_mw`` of
``fmtrx``, run 55): 34.73 mW in each partition and 69.26 mW in the top's own
cells and memories. The breakdown by unit and cell class is run 56. Release
1.3 aims at 177 mW or less, 15% under release 1.2, with the same function and
timing targets.

Causes and changes
------------------

.. list-table::
   :header-rows: 1

   * - cause (run 56)
     - change
     - expected saving
     - cost
   * - Registers clocked in every cycle while their data changes in one of
       20 to 200: their clock pins draw 9.66 mW in a partition and 16.07 mW
       in the top, and their leaf buffers most of the clock tree's 5.65 and
       15.07 mW.
     - Each register group is clocked through a clock gate (``clock_gate``)
       enabled by the pipeline's own valid, slot or round signal, so it
       takes an edge only in the cycles in which it loads. The gate's test
       enable is ``scan_en``, so every flop shifts. Hold multiplexers that
       the gate makes redundant are removed.
     - about 4 uW for each flop and each cycle share in which its clock
       stops, plus its share of the leaf buffers: about 8 mW a partition and
       11 mW in the top
     - one gate per enable, copied for each eight leaf buffers, and its own
       leaf buffers; the enable must reach the gate before the clock, which
       arrives 0.4 to 0.6 ns earlier there than at the registers
   * - Operands and partial products toggle in cycles whose results
       nothing uses.
     - The Farrow pair's partial-product and sum registers load only in the
       cycles in which the pair is issued, the tap update's operands are
       held at zero in rounds that do not adapt, and the Farrow read entry
       holds between loads, so the input buffer's read multiplexer stands
       still. The timing loop's gains already held between rounds.
     - part of the combinational 6.37 mW of a partition
     - none
   * - Memory reads whose data no output needs: after every start the
       polyphase reads of samples before sample 0 feed products that are 0.
     - The filter bank skips those reads and clears the lane operands
       instead.
     - 240 of the 512 read cycles of the first 16 frames after a start
     - none
   * - Constant pins: synthesis ties every unused reset pin to one tie
       cell, and placement spread that net over chains of 674 single-drive
       buffers in each partition.
     - The partition's placement gives a tie cell to each group of at most
       eight pins, by place, before the repair.
     - cells and area only (constant nets draw no power)
     - none
   * - The shift-mode reset path from ``rst_core_n`` through the
       synchronizers' test bypass ran through 56 buffers chained by the
       fanout repair (+0.107 ns flat, run 55).
     - The top's place stage builds the core reset as a planned tree: a
       feed buffer for each group of two region copies at a hub at the
       central channel's mouth and a buffer at the group, and later repairs
       leave it alone. Trees built by place for every reset net (run 58) had
       not shortened the path, because the repair's repeaters across the
       die set it.
     - none (static in the workload); +0.768 ns flat in ``scan_shift``,
       83 buffers, 14 deep at most (run 59)
     -
   * - The memories: 2.93 mW for each tap memory, 1.75 and 2.47 mW for the
       sample and tap stores.
     - None. Each is read and written at the rate the function needs (run
       56, Memories).
     - 0
     -
   * - The MAC lanes and the equalizer's filter and update products are
       busy in 60 to 70% of cycles.
     - Gated like the rest, which saves only their idle share.
     - included above
     -
   * - Clock latency pads and tree drivers: the top's tree places 0.49 mW
       of delay cells and buffers to set the insertion that the port windows
       and the skew limit need, and its leaf buffers draw about 7 uW each
       whether buf_4 or buf_8.
     - None. The pads set the insertion of 4.6 to 4.9 ns at the ports, and a
       smaller leaf buffer saves nothing measurable.
     - 0
     -

Measured
--------

Release 1.3 draws 156.3 mW at the workload (run 59), 24.9% under release
1.2 and under the aim: 24.03 mW in each partition (34.73) and 60.14 mW in
the top's own cells (69.26). Sequential power fell from 16.75 to 8.64 mW a
partition and from 30.21 to 21.25 mW in the top, and the partition's clock
tree from 5.75 to 3.86 mW. The top's clock tree did not fall (15.13 to
15.41 mW), because each gate's registers get a tree of their own below the
gate, balanced to the rest. The partition draws 14.77 mW in ``func_tp``
(20.06 mW). Both levels are signed off with the same timing targets, and
every figure by unit and class is in run 59's record.

Release 1.4 adds spare flops and gates to both levels and draws 158.8 mW
(run 61): 24.41 mW in each partition and 61.14 mW in the top's own cells,
1.6% over release 1.3 and within the 2% allowed for the spare flops' clock
pins. The partition's share includes its new clock tree and 53 delay
cells that balance it.

In run 59 the partition's clock tree missed the 1.5 ns budget of its
pin-to-sink delay (1.77 to 1.93 ns), because the builder balanced the
whole tree to the gated branches. The tree stage now builds the tree with
the same levels to every register and copies a gate for each eight leaf
buffers (Implementation, Partition clock tree). Sign-off's mean is
1.300 ns, but the tree stage puts the latest 56 sinks up to 1.548 ns
after the pin, so the budget is still missed by 0.05 ns and stays open.
Judging each trunk buffer by its registers and sizing it both ways, with
two roots at the pin and leaves of the ungated registers kept to the leaf
span, puts every register 1.174 to 1.428 ns after the pin on the design of
runs 63 and 64 (sign-off's mean 1.213 ns), which are not releases
(Implementation, Partition clock tree).
The bench's nineteen runs take 85 s against their 40 s (run 64), because
the simulator models every gate cell (design review, P2).

Glitches, which sign-off's power leaves out, add about a fifth in a
settled window of the workload: 21.6% for the block with cell and wire
delays on release 1.4's layouts (run 61), as on release 1.2's (run 57),
almost all of it in the Farrow interpolator, the equalizer's multipliers,
the MAC array and the DFT.

Implementation
==============

.. include:: units/implementation.rst
