Netlist simulation checks
-------------------------

Three checks run the netlists of both levels in the four-state simulator,
with the kit's cell and memory models. They cover what the RTL
benches cannot see: the stitched scan chains, reset from an unknown start
and the clock mux built from real cells. Each has a bad input that must
fail. The simulator and its options are named in ``tools/`` only.

.. list-table::
   :header-rows: 1

   * - target
     - netlists
     - delays
   * - ``make scan-shift``
     - partition alone, top with four partitions
     - typical, one per cell output
   * - ``make reset-xcheck``
     - RTL and netlist of each level
     - none
   * - ``make band-switch``
     - routed top with four routed partitions, and the RTL as reference
     - typical, one per cell output, and a read delay on each memory
   * - ``make scan-shift-bad``, ``make reset-xcheck-bad``
     - a broken copy of the partition
     - as above
   * - ``make band-switch-bad``
     - a broken copy of the routed top
     - as above

Scan shift and reset take ``place.v`` of each level, written beside the
placement database and before the placement checks run. The band switch
takes ``final.v`` of each level. ``make netlist-checks`` runs all six
targets.

Delay model
~~~~~~~~~~~

The kit's cell models carry zero delays. For the timed runs we write a copy
of them into the build folder in which the primitive that drives each cell
output gets one delay, equal for rise and fall. It is the slowest arc into
that output in the typical Liberty (1.20 V, 25 C), read at 0.1 ns input
transition and 10 fF load. The specify blocks are left out, because the same
delays on their paths made the top's scan shift run five times longer
(924 s against 186 s). Some of the values:

.. list-table::
   :header-rows: 1

   * - cell
     - delay (ns)
   * - ``sg13g2_inv_2``
     - 0.052
   * - ``sg13g2_nand2_2``
     - 0.073
   * - ``sg13g2_slgcp_1``
     - 0.128
   * - ``sg13g2_sdfrbpq_1``
     - 0.244
   * - ``sg13g2_dllrq_1``
     - 0.247

Wires have no delay. The kit's functional memory models answer a read at
the clock edge itself, so a capture register whose clock arrives a little
after the memory's takes the new word a cycle early. The band-switch run
therefore uses run-time copies of the memory models with each read port
delayed by its slowest typical arc (3.082 ns for the 64 x 64 memory and
3.054 ns for the 256 x 32), and with every word started from the same
pseudo-random value in the RTL and netlist runs. Left unknown, the words
that the filter bank reads before its delay line has filled keep the
partitions' symbols unknown for the whole netlist run. The scan shift and
reset runs use the models as they are.

Scan shift
~~~~~~~~~~

``scan_mode`` and ``scan_en`` are high, the resets are held inactive, the
PLL clocks and ``clk_ring`` stay low and ``clk_scan`` runs at 40 ns. The
testbench drives ``scan_in`` 16 ns after the rising edge and strobes
``scan_out`` just before the next one. Every chain first gets an
alternating pattern as long as the longest chain plus 16 bits, then a
single one between zeros. The ones enter three cycles apart from chain to
chain, so two crossed chains cannot pass.

The cycle at which the one leaves gives the measured length. From that
cycle on every strobe must equal the stream exactly, the alternating part
included, and the length must equal the count that the stitching printed
(top chains: both top segments plus the partition chain they pass).

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - measured length
     - flow count
     - result
   * - ``fmtrx_eq``
     - 0 to 2, 3
     - 992, 989
     - 992, 989
     - pass
   * - ``fmtrx``
     - 3, 7, 11
     - 1,365
     - 1,365
     - pass
   * - ``fmtrx``
     - 15
     - 1,353
     - 1,353
     - pass
   * - ``fmtrx``
     - the other 12
     - 1,368
     - 1,368
     - pass

The top run takes about three minutes. The bad copy ties the scan input
of the 2,000th scan flop of the partition netlist low. Chain 0 then fails
because the walking one never leaves it, and the other three pass.

Reset from X
~~~~~~~~~~~~

Every register and memory starts unknown. Both resets are low for 200 ns
with all clocks running at random offsets, which lets the mux enables
settle. The ring reset is released first and the core reset three ring
cycles later. The testbench then runs 400 ``clk_core`` cycles, which is
past the partitions' reset clear of their taps. The ring stays empty, and
``adc_valid`` pulses with random data while ``fb_run`` is 0.

At every falling edge of its clock, from the end of the 200 ns on:

- ``sym_valid``, ``sym_index``, ``sym_i``, ``sym_q`` and every ``ring_out_*``
  field must be known;
- in a core reset the ``sym_*`` outputs must be 0, and in a ring reset every
  ``ring_out_*`` field must be 0;
- no slot may leave on the empty ring.

``scan_out`` has no meaning in the functional modes and is not checked.

The partition runs alone on a 7.5 ns clock with ``rst_n`` low for 200 ns.
``clear_busy``, ``ted_valid`` and ``eq_sym_valid`` must be known on every
cycle. In reset they must be 1, 0 and 0, and ``clear_busy`` must have
fallen 400 cycles after the release. The data outputs are listed where
they are unknown after the release, which does not fail the run.

Both levels pass in RTL and as placed netlists for seeds 1 to 3, and no
data output was unknown. The bad copy ties the input buffer of the
partition's ``rst_n`` high. Its three control outputs stay unknown and the
run fails.

Band switch
~~~~~~~~~~~

The timed top runs with ``clk_plc`` at 7.5 ns, ``clk_tp`` at 14.153 ns and
``clk_ring`` at 50 ns from random offsets. After reset the testbench sets
GUARD to 64 and FREEZE to 1, loads the prototype into band 0 and, at 3/4
of its gain, into band 1, so that a wrong band shows in the values, and
starts the filter bank with adaptation off. The ADC samples come from the
``band_switch`` case. Then it makes 200 band switches. Every draw comes from
``+seed``, and the wait before each band write is drawn in picoseconds, so
the write meets both PLL clocks at random phase.

The plan makes every symbol's value exact. Frames and rounds follow the
count of accepted samples, the taps and the timing loop keep their start
values, and at each switch:

- the feed stops 170 to 259 cycles before the band write, when every frame
  has its band and has started its round;
- the demapper takes a drawn number of symbols, at most all but the last
  round's, and then holds ``sym_ready`` low, so no transfer depends on the
  cycle at which the write lands; the rest is discarded in the window;
- new samples go in only after the window has ended, and the random samples
  sent inside it must be ignored.

The same plan runs on the RTL first, and the netlist run must give every
symbol of every stream equal to the RTL's, by stream and position, with
streams of the same length. Synchronizer latency can then move only the
time of a transfer, so there is no tolerance. Rerunning the RTL with the
ring clock shifted by 11 to 44 ns and ``clk_plc`` by 1 to 4 ns, for seeds 1
and 2, gave the same symbols with other edge counts.

The clock is measured at the output pin of ``u_join`` in
``u_clock_mux.u_scan_bypass``, the last mux stage, whose net the script
finds in the netlist by the cell's name. Every high and low phase from the
end of the power-up reset on must be at least 3.75 ns. Each stream must
also start at its first subchannel, keep the subchannel order, hold a
symbol while it waits, and keep ``sym_valid`` low inside the window, and no
symbol may be unknown.

.. list-table::
   :header-rows: 1

   * - figure
     - routed netlists, seed 1 (run 46)
   * - band switches
     - 200 (100 each way)
   * - ``clk_core`` edges
     - 375,554
   * - shortest high and low phase
     - 3.750 ns / 3.750 ns
   * - longest low phase (the switch gap)
     - 42.805 ns
   * - symbols
     - 7,797 in 201 streams, none unknown, no break of order or hold
   * - symbols equal to the RTL run
     - 7,797 of 7,797, in streams of the same length
   * - run time
     - 1,486 s (RTL reference about 10 s)

The shortest phases are the half period of ``clk_plc``, so no switch cut a
phase short. The bad copy ties bit 10 of the filter bank's I output low
and runs the first 20 switches. Phases, order and unknown values stay
right, and only the value check fails it (521 of 1,186 symbols differ).

Each cell gets one delay on its output, the slowest of its typical arcs,
not one per arc. Wires have no delay, only the typical corner runs, and
only seed 1 has run on the netlists. What the plan gives up for exact
values: no transfer happens in the three cycles before a flush, adaptation
is off, no band write is rejected inside a window, and ``FIFO_DROPS`` is not
checked. The reference is the RTL, which the top-level testbench holds to
the model.
