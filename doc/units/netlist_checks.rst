Netlist simulation checks
-------------------------

Three checks run the placed netlists of both levels in the four-state
simulator, with the kit's cell and memory models. They cover what the RTL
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
     - top with four partitions
     - typical, one per cell output
   * - ``make scan-shift-bad``, ``make reset-xcheck-bad``
     - a broken copy of the partition
     - as above

The netlists are ``place.v`` of each level, written beside the placement
database and before the placement checks run. ``make netlist-checks`` runs
all five targets.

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

Wires have no delay. The memories keep their own 1 ns read path.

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
GUARD to 64 and FREEZE to 1 so that a switch takes about 1.5 us, starts the
filter bank and runs 20 us of traffic. ADC samples are offered on every
other cycle of ``clk_core`` and ``sym_ready`` is high 80% of the time.
Then it makes 200 band switches, each after a random wait of 0 to 1.5 us
drawn in picoseconds, so the write meets both PLL clocks at random phase.
A band write inside a window is rejected and tried again later.

The clock is measured at the output pin of ``u_join`` in
``u_clock_mux.u_scan_bypass``, the last mux stage, whose net the script
finds in the netlist by the cell's name. Every high and low phase from the
end of the power-up reset on must be at least 3.75 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - placed netlist, seed 1
   * - band switches
     - 200 (100 each way), 13 writes rejected in a window
   * - ``clk_core`` edges
     - 71,990
   * - shortest high phase
     - 3.750 ns
   * - shortest low phase
     - 3.750 ns
   * - longest low phase (the switch gap)
     - 42.983 ns
   * - symbols transferred
     - 1,281 in 201 streams, no break of the subchannel order
   * - run time
     - 268 s

The shortest phases are the half period of ``clk_plc``, so no switch cut a
phase short.

Symbols are checked for order only. Within each stream between two
switches every transfer must carry the subchannel after the one before, so
a lost or repeated symbol breaks the order. Their values are unknown,
because the prototype memories are not loaded (256 ring writes a band take
about 90 us each), so a corrupted value cannot be seen. The exact symbol
check across a band switch remains with the top-level testbench in RTL.
