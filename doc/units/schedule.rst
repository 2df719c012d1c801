Round schedule
--------------

The top counts nothing of its own to start a round. The filter bank marks
the end of a delivery with the last output of an odd frame (``out_valid``,
``out_index = 15``, ``out_frame_odd = 1``), and the timing loop answers with
``round_start`` five cycles later, together with the round's ``tl_step`` and
``tl_mu``. ``round_start`` then travels to the partitions through the same
strip registers as the samples, so it always arrives after the last sample
of its delivery. Rounds are at least 64 cycles apart because a delivery is
32 samples and samples come at most every second cycle. When ``adc_valid``
stops, deliveries and rounds stop with it.

Round ``r`` is the round that starts after the delivery of frames ``2r`` and
``2r + 1``. Its two samples per subchannel are therefore in the partitions'
buffers before its ``round_start``, so the write count of every subchannel
is ``W = 2r + 2`` at that point.

The band and the adaptation enable of a round are taken once, in the cycle
in which its delivery completes. The timing loop samples ``cfg_adapt`` in
that cycle, and ``round_band`` and ``round_adapt`` beside the forward launch
load ``cfg_band`` and ``cfg_adapt`` in the same cycle and hold them for the
partitions, which read them with the round's ``round_start``. The loop and
all 16 subchannels therefore see one value of the enable in every round. A
CTRL write or band write that changes either after that cycle acts from the
next round on, also when it lands before the round's ``round_start``. The
step sizes and the tap clear go to the forward launch directly.

Cycle table
~~~~~~~~~~~

Cycle 0 is the cycle in which the filter bank presents the last output of
frame ``2r + 1``. The symbol columns give the cycle of subchannel ``s``,
the timing error columns that of partition ``j``.

.. list-table::
   :header-rows: 1

   * - event
     - cycle
   * - last sample of the delivery at the ``adc_sample`` pins
     - -100
   * - the round's band and adaptation enable taken
     - 0
   * - last subchannel sample at the partitions' pins
     - 2
   * - ``round_start`` leaves the timing loop
     - 5
   * - ``round_start``, ``tl_step``, ``tl_mu`` at the partitions' pins
     - 7
   * - ``round_start`` at the merge
     - 7
   * - ``eq_sym_valid`` at the partition outputs
     - 64 + 4s
   * - symbol at the merge input
     - 66 + 4s
   * - ``sym_valid`` at the pins, with an empty FIFO and ``sym_ready`` high
     - 68 + 4s
   * - ``ted_valid`` at the partition outputs
     - 84 + 4j
   * - ``ted_valid`` at the timing loop
     - 86 + 4j
   * - gain terms of the round in the loop's error queue
     - 102
   * - earliest decision of round ``r + 2``, which uses them
     - 128

From the last sample at the pins to the first symbol of its round there are
168 cycles, and 228 to the last. The margin between the error terms and the
decision that uses them is 26 cycles at the densest schedule. It shrinks by
one cycle for every cycle that the partition's ``ted_valid`` latency grows,
and the loop must be retimed if that latency passes 103 cycles.

Strip pipelines
~~~~~~~~~~~~~~~

Every signal between the west column, the partitions and the east strip
crosses about 1 to 2.6 mm of strip, so it is registered at both ends. The
depths are equal for all four partitions.

.. list-table::
   :header-rows: 1

   * - bus
     - registers in the top
     - where
   * - ``sub_*``, ``round_start``, ``tl_step``, ``tl_mu``, ``cfg_*``, ``rst_n``
     - 2
     - ``u_fwd_launch`` in the west column, ``u_fwd_eq0`` to ``u_fwd_eq3``
       beside each partition's pin edge (``cfg_band`` and ``cfg_adapt``
       from ``round_band`` and ``round_adapt``)
   * - ``clear_busy``, ``ted_valid``, ``ted_sum``
     - 2
     - ``u_ret_eq0`` to ``u_ret_eq3`` beside the partition, ``u_ted_land`` in
       the west column
   * - ``eq_sym_*``
     - 2
     - ``u_ret_eq0`` to ``u_ret_eq3`` beside the partition, ``u_sym_land`` in
       the east strip
   * - ``sym_flush``, ``sym_enable``, ``round_start`` to the merge
     - 2
     - ``merge_flush``, ``merge_enable`` and ``merge_round_start`` in
       ``u_core_ctrl``, ``u_sym_land_controls`` in the east strip
   * - ``fifo_drop`` from the merge
     - 1
     - ``fifo_drop_landed`` in ``u_core_ctrl``, ahead of the counter

The partition's own input and output registers come on top of these, and
``fifo_drop`` leaves the merge from a register. Only
the valid, strobe, configuration and reset bits of these stages are reset
(``u_fwd_launch``, ``u_fwd_eqj``, ``u_ret_eqj``, ``u_ted_land``,
``u_sym_land``, ``u_sym_land_controls``). Samples, indices, ``tl_step``, ``tl_mu``, ``ted_sum`` and
the symbols travel in stages of their own without a reset (the ``_data``
instances), because every reader takes them only with their valid bit or
``round_start``.

The data stages are clocked only when a valid bit loads them, each through
a clock gate (``clock_gate``) with ``scan_en`` on its test input. One gate
serves the four partition stages of the forward strip, and each return
stage has its own.

.. list-table::
   :header-rows: 1

   * - stage
     - flops
     - clocked when
   * - ``u_fwd_launch_data``
     - 49
     - ``fb_out_valid`` or ``round_start``
   * - ``u_fwd_data_eq0`` to ``u_fwd_data_eq3``
     - 4 x 49
     - the same bits one stage later
   * - ``u_ret_data_eqj``
     - 44
     - ``ted_valid`` or ``eq_sym_valid`` of partition ``j``
   * - ``u_ted_land_data``
     - 64
     - any returned ``ted_valid``
   * - ``u_sym_land_data``
     - 112
     - any returned ``eq_sym_valid``

Note that a data stage holds no defined value until its first valid bit,
because its clock is stopped through reset. No reader takes it earlier.

Resets
~~~~~~

``core_rst_n`` leaves the reset synchronizer and drives only registered
copies, one for each unit and each strip stage. Those of the top are
``reset_pipe`` instances (``g_region_reset[k].u_reset``), and the filter
bank holds one for each of its units (see the filter bank). Every copy
asserts with ``core_rst_n`` and releases one cycle after it, so all regions
leave reset in the same cycle. A copy drives at most a few hundred reset
pins of one region, and the net from the synchronizer to the copies has
about 40 pins, so no reset net crosses the die within one cycle with
thousands of loads behind it.

.. list-table::
   :header-rows: 1

   * - ``k``
     - resets
   * - 0
     - ``u_adc_port``
   * - 1
     - ``u_core_ctrl``
   * - 2
     - ``u_timing_loop``
   * - 3
     - ``u_fwd_launch``
   * - 4
     - ``u_ted_land``
   * - 5
     - ``u_sym_land``
   * - 6
     - ``u_symbol_merge``
   * - 7 to 10
     - ``u_fwd_eqj`` of partition ``j = k - 7``
   * - 11 to 14
     - ``u_ret_eqj`` of partition ``j = k - 11``

In scan mode each copy passes its own input, ``core_rst_n``, which is then
the ``rst_core_n`` pin, so the tester controls every reset pin. The bypass
of a copy is an instantiated mux cell (``sg13g2_mux2_2``). An inferred mux
was merged by synthesis with the synchronizer's bypass, which fed every
copy from the pin: one net from the west edge to all copies, timed against
the 7.5 ns bound of ``rst_core_n``. With the cell, that bound ends at the
synchronizer, and the net to the copies carries ``core_rst_n`` from the
synchronizer's register.

The copies hang directly below the synchronizer. A deeper tree, with a copy
feeding other copies, would need the placement script to keep each copy's
bypass with its register, because it now puts every gate that drives a
copy's reset pin beside the synchronizer.

Note that a copy shortens its reset net only if it is placed with its
region. Placement has no region for the copies, and the global placer can
leave one beside the synchronizer, far from its loads, so their recovery
paths still depend on where they land.

The synchronous partition reset ``rst_n`` is a constant 1 launched through
the forward registers, which the copies reset asynchronously. ``rst_n``
therefore falls with ``core_rst_n`` and rises three cycles after it, in the
same cycle for all four partitions.

Ports
~~~~~

Every input and output of ``fmtrx`` is registered next to its pin, except
``sym_ready``. ``adc_sample`` and ``adc_valid`` are captured in
``u_adc_port``, and the filter bank takes ``adc_valid`` from that register
gated by ``adc_enable``. The ring pins are captured and driven by
``u_ring_port`` in the ring clock domain, so the ring node sees one more
cycle of latency in each direction. ``sym_*`` come from the output register
of the merge. The merge clocks each of its 16 FIFO entries (28 flops)
only when the entry is written and the output symbol only when it loads,
each through a clock gate of its own. ``scan_out`` carries the partitions' chain outputs, which are
tied low until the chains are stitched.

Start-up and backlog
~~~~~~~~~~~~~~~~~~~~

After reset the backlog ``W - B`` is 0. The first rounds are idle (step 0)
until a step of 2 leaves a backlog of 6, so rounds 0, 1 and 2 are idle and
round 3 is the first to deliver symbols, with ``B = 2`` and its late sample
at position 3. These start-up rounds are not counted in IDLE_ROUNDS. A rise
of ``fb_run`` re-arms the start-up fill rule with the backlog kept, so
rounds are idle only while ``P < 8``. The filter bank restarts its frame
count, so ``fb_run`` must only fall once the round of the last delivery has
started, at least 110 cycles after its last sample at the pins, or the
partitions' write counts part from the loop's.

After the fill every round keeps the backlog between 4 and 8, as the
timing loop section describes. Each processed round delivers 16 symbols in
subchannel order, one every 4 cycles.

Band switch and tap clear
~~~~~~~~~~~~~~~~~~~~~~~~~

``sym_flush`` discards the output register and the FIFO, and every symbol of
a round whose ``round_start`` came before the flush or while the merge's
enable was low. The enable is low through the window and with the
``round_start`` of every round that took a sample before the band write (see
the band-switch sequencer), so no such round reaches the demapper, whatever
GUARD is. The merge knows the round of an arriving symbol from its age.
Subchannel ``s`` arrives ``59 + 4s`` cycles after its ``round_start`` as the
merge sees it, and rounds are at least 64 cycles apart, so a symbol belongs
to the last round when at least that many cycles have passed since it
started, and to the round before otherwise (``FIRST_AGE`` = 59).

The flush, ``sym_enable`` and ``round_start`` reach the merge through the
same two strip registers, so their order there is the one that control
produced. With the band write accepted in cycle ``w``, the merge sees the
flush in cycle ``w + 3`` and ``sym_valid`` is low from cycle ``w + 4``. The
old clock still gives that edge. ``band_select`` moves in cycle ``w + 4``,
and the mux needs two rising edges of the old clock and a falling edge
after it before it stops, so the edge that starts ``w + 6`` is the old
clock's earliest last edge. A symbol can therefore still be taken in cycles ``w + 1`` to
``w + 3``, but never on the new clock, and the FIFO and the symbols in
flight are discarded as before.

The timing loop pairs each error set with its round in the same way. A set
that completes 64 or more cycles after the last ``round_start`` belongs to
that round, otherwise to the one before. A round that the partitions skip
during a tap clear therefore brings no symbols and no error and disturbs
neither count. Its step still applies, as it does in the partitions.

The reference model follows rounds, not cycles. It cannot tell which rounds
a clear in traffic skips, so the test cases stop the sample stream after a
whole delivery, wait until every earlier symbol is delivered, and only then
write CTRL or TAP_CLEAR. The model applies the event before the next round.
