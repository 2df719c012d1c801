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

Implementation
==============

.. include:: units/implementation.rst
