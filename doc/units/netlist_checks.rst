Netlist simulation checks
-------------------------

Four checks run the netlists of both levels in the four-state simulator,
with the kit's cell and memory models. They cover what the RTL
benches cannot see: the stitched scan chains, reset from an unknown start
and the clock mux built from real cells, with the band switch run once with
the feed stopped and once in traffic. Each has a bad input that must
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
   * - ``make band-switch-traffic``
     - routed top with four routed partitions, and the RTL as replay
     - typical, slow and fast, one per cell output and a read delay on each
       memory
   * - ``make band-switch-bad``
     - a broken copy of the routed top
     - as above
   * - ``make band-switch-traffic-bad``
     - nine broken copies of the routed top, and a slow demapper
     - typical, one per cell output, no wire delays

Scan shift and reset take ``place.v`` of each level, written beside the
placement database and before the placement checks run. The band switch
takes ``final.v`` of each level. ``make netlist-checks`` runs all eight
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

These models give no flop a hold window: a flop takes whatever its D input
holds at its clock edge, where the library lets D change up to 0.162 ns
before the edge of an ``sg13g2_sdfrbpq_1`` and keeps the old value. With
one delay per output and no wires they also shorten heavily loaded clock
nets. On the release 1.4 candidate of run 62 this takes the partition's
``eq_sym_valid`` into the top's ``u_ret_eq0.stage[0][0]`` a cycle early (D
0.006 ns before the clock in the models, +0.464 ns of hold in static timing
at the typical corner), and the band-switch runs and the run with cell
delays alone of ``make glitch-power`` fail on those layouts (run 62's
record). Release 1.4's layouts (run 61) pass, with D 0.024 ns after the
clock at the same crossing, and so do run 63's, where the margin at that
crossing was not measured. The models were not changed after the failure.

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
symbol may be unknown. The band select checker described with the run in
traffic below watches the same select net here, and must see one change a
switch, each at least 4 ``clk_plc`` edges after the one before.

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

The checker was added after run 46. ``make band-switch`` and ``make
band-switch-bad`` on 2026-12-21, on the same netlists, gave the figures of
the table again. The checker saw 200 changes, at least 534 ``clk_plc``
edges apart, and the run took 1,003 s with one simulator thread. The bad
copy still failed on the values alone, and its checker line showed 20
changes.

Each cell gets one delay on its output, the slowest of its typical arcs,
not one per arc. Wires have no delay, only the typical corner runs, and
only seed 1 has run on the netlists. What the plan gives up for exact
values: no transfer happens in the three cycles before a flush, adaptation
is off, no band write is rejected inside a window, and ``FIFO_DROPS`` is not
checked. The reference is the RTL, which the top-level testbench holds to
the model. The run in traffic below covers the three corners, transfers
up to the flush and ``FIFO_DROPS``.

Band switch in traffic
~~~~~~~~~~~~~~~~~~~~~~

The second band-switch run makes 200 switches, 100 each way, while samples
and symbols flow. It runs the routed top with four routed partitions
(``final.v`` of each level) once at each corner of the kit, with a seed of
its own, and the three runs go side by side. Setup, prototypes, GUARD (96)
and FREEZE (1) are as in the run above.

The front end sends the ``band_switch`` case's samples on every other
cycle without a pause, up to, through and after every band write. The
demapper raises ``sym_ready`` at random in every cycle, with a share of
ready cycles drawn for each stream from 40 to 100%. Each stream takes 48 to
240 samples (the first one 1,024), and the band write follows after a
random wait of up to 1.5 us, drawn in picoseconds. Both PLL clocks and the
ring clock start at random offsets, so every write lands at random phase of
both PLL clocks. The front end and the demapper act at the falling edge of
the clock pin of the port registers (``u_adc_port.valid_q`` and
``u_symbol_merge.sym_valid``), not of the mux output. The port timing of
the interface specification counts from the clock at these registers, and
its insertion delay of 5.0 ns is more than half a ``clk_plc`` period.

Reference
^^^^^^^^^

With traffic, the edge on which the write lands decides how many samples
the block takes before the window, whether the last frame reads the new
band (a frame reads its band four cycles after its last sample), and which
rounds start after the flush and run inside the window, which sets the
equalizers' state after it. The interface specification leaves that edge
to the ring crossing, and the netlist's delays move it, so the RTL run of
the same plan is no reference here.

The netlist run therefore writes down the inputs at every edge of the
front clock (``adc_valid``, ``adc_sample``, ``sym_ready``) and the edge
after which the window register (``u_core_ctrl.u_switch.window``) rose. The
RTL then replays these inputs edge by edge. Each band write of the replay
is forced onto the access port of ``ctrl_bridge`` (``access_start`` and its
fields) for one cycle, so that its window opens after the same edge as in
the netlist run, and the ring crossing is bypassed there. Two forced
switches before the prototypes are loaded, there and back, measure the
delay from the forced access to the window (0 edges). Each stream of the replay starts on the second
edge of the new clock after the gap, as in the netlist run, which is
exact because both runs check the edge on which the window closes. Every
symbol of the netlist run must then equal the replay's, by stream and
position, and every stream must have the same length. The RTL traffic run
with its own replay, seed 1, gave 9,700 of 9,700 symbols equal in 201
streams of the same length.

Checks
^^^^^^

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - clock
     - every high and low phase at the output pin of ``u_join`` in
       ``u_clock_mux.u_scan_bypass`` at least 3.75 ns
   * - values
     - every symbol equal to the replay's, streams of the same length, none
       unknown
   * - order and hold
     - each stream starts at subchannel 0 and keeps the order, a waiting
       symbol keeps ``sym_index``, ``sym_i`` and ``sym_q``
   * - flush
     - transfers in the first 3 edges after the window opens only, then
       ``sym_valid`` low until the window closes
   * - window end
     - ``adc_valid`` taken again from edge GUARD + 3 (99) of the new clock
   * - demapper
     - ``FIFO_DROPS`` read as 0 at the end
   * - band select
     - ``band_select_check`` on the select net at the gate in front of
       ``u_clock_mux.u_plc_sync`` (found in the netlist from the select
       register through its buffers), clocked by the ``clk_plc`` pin: at
       least 4 edges between two changes, and one change a switch

The flush and window-end rules are those of the band switch procedure in
the interface specification. A symbol of the old band after a write would
have to pass the flush and order checks and equal the replay's value. The
replay is the RTL, which the top-level testbench holds to the model. Any
missing summary, unparsed result or failed check fails the run, and each
run prints one verdict line.

Corners
^^^^^^^

Each corner has its own copy of the cell models, made as in the delay
model above from that corner's Liberty, and the memories take their read
delay from their view at the same corner. The memories have no view at
-40 C, so the fast corner takes theirs at -55 C.

.. list-table::
   :header-rows: 1

   * - corner
     - cells
     - memories
     - seed
     - ``sg13g2_inv_2`` / ``sg13g2_sdfrbpq_1``
     - memory read (64 x 64, 256 x 32)
   * - typical
     - ``typ_1p20V_25C``
     - ``typ_1p20V_25C``
     - 11
     - 0.052 / 0.244 ns
     - 3.082, 3.054 ns
   * - slow
     - ``slow_1p08V_125C``
     - ``slow_1p08V_125C``
     - 12
     - 0.072 / 0.369 ns
     - 5.159, 5.262 ns
   * - fast
     - ``fast_1p32V_m40C``
     - ``fast_1p32V_m55C``
     - 13
     - 0.037 / 0.169 ns
     - 1.897, 1.923 ns

Results
^^^^^^^

``make band-switch-traffic`` on 2026-12-21, on the routed netlists of the
build that the run with the feed stopped used, passed at all three
corners. It was made with an earlier copy of the testbench that also
checked that each window opened inside its ring access. That check was
dropped afterwards, because we found no bad input for it.

.. list-table::
   :header-rows: 1

   * - figure
     - typical, seed 11
     - slow, seed 12
     - fast, seed 13
   * - ``clk_core`` edges
     - 267,569
     - 268,585
     - 263,594
   * - shortest high and low phase
     - 3.750 / 3.750 ns
     - 3.750 / 3.750 ns
     - 3.750 / 3.750 ns
   * - longest low phase
     - 42.912 ns
     - 42.969 ns
     - 42.763 ns
   * - samples taken, ignored in windows
     - 40,557, 10,400
     - 40,807, 10,400
     - 39,573, 10,400
   * - symbols, equal to the replay
     - 10,585 of 10,585
     - 10,711 of 10,711
     - 10,140 of 10,140
   * - select changes, fewest ``clk_plc`` edges between two
     - 200, 293
     - 200, 286
     - 200, 260
   * - run time
     - 1,824 s
     - 1,876 s
     - 1,727 s

In every run no symbol was unknown, no order or hold broke, the last
transfer came 3 edges after the window opened, ``sym_valid`` stayed low in
every flushed cycle, every window closed on edge 99 and ``FIFO_DROPS`` was
0. The three runs went side by side on three cores, one simulator thread
each, and the make call took 31 min 25 s. A replay takes about 10 s.

Wire delays
^^^^^^^^^^^

The simulator takes SDF, but on these cell models, which have no specify
paths, only input port delays act. With ``BAND_TRAFFIC_WIRES=1`` a timing
session of both routed levels with their parasitics (``final.spef`` of the
top, and of the partition for each of its four instances) and the corner's
Liberty writes an SDF. A script keeps its interconnect entries and turns
each into a delay on the load's input pin, the larger of its rise values
and of its fall values, leaving out entries below 0.5 ps, antenna diodes
and output ports. The cell delays stay one per output.

.. list-table::
   :header-rows: 1

   * - corner
     - wires
     - input delays
     - longest
   * - typical
     - 394,626
     - 131,968
     - 0.311 ns
   * - slow
     - 394,577
     - 126,939
     - 0.314 ns
   * - fast
     - 394,628
     - 137,284
     - 0.297 ns

In the runs made with them (typical and slow) every input delay was
applied. The 200 switches with wire delays are not
part of the results, because the annotation makes the simulator about
five times slower, and the cost does not shrink with the number of
delays. A 3-switch run at the typical corner (270 us simulated) took 99 s
without wire delays, and with only the 9,264 input delays of 5 ps or more
it had not reached the end of the setup (234 us) after 12 minutes. The
three 200-switch runs would have taken about two and a half hours each on
the four cores we had, which did not fit the time of this work.

One short run was made with wire delays, ``make band-switch-traffic
BAND_TRAFFIC_WIRES=1 BAND_TRAFFIC_SEEDS=slow:12
BAND_SWITCH_PLUSARGS=+switches=20`` on 2026-12-21, on the same netlists.
It passed:

.. list-table::
   :header-rows: 1

   * - figure
     - slow, seed 12, 20 switches, with wire delays
   * - input delays applied
     - 126,939 on 81,543 cells
   * - ``clk_core`` edges
     - 87,409
   * - shortest high and low phase
     - 3.750 / 3.750 ns
   * - longest low phase
     - 40.137 ns
   * - symbols, equal to the replay
     - 1,389 of 1,389 in 21 streams
   * - select changes, fewest ``clk_plc`` edges between two
     - 20, 340
   * - run time
     - 2,367 s for 361 us simulated (1.4 s a microsecond without wire
       delays, 6.6 s with them)

As in the runs above, nothing was unknown, order and hold held, the last
transfer came 3 edges after the window opened, every window closed on edge
99 and ``FIFO_DROPS`` was 0.

On the layouts of run 52, 50 switches ran with wire delays at every corner,
side by side (``make band-switch-traffic BAND_TRAFFIC_WIRES=1
BAND_TRAFFIC_SEEDS="typ:31 slow:32 fast:33"
BAND_SWITCH_PLUSARGS=+switches=50
BAND_TRAFFIC=build/checks/band_switch_traffic_wires50``). All three passed:

.. list-table::
   :header-rows: 1

   * - figure
     - typical, seed 31
     - slow, seed 32
     - fast, seed 33
   * - input delays applied
     - 132,738 on 82,486 cells
     - 127,642 on 80,675 cells
     - 137,808 on 84,398 cells
   * - shortest high and low phase
     - 3.750 / 3.750 ns
     - 3.750 / 3.750 ns
     - 3.750 / 3.750 ns
   * - longest low phase
     - 42.732 ns
     - 42.763 ns
     - 42.423 ns
   * - symbols, equal to the replay
     - 2,708 of 2,708 in 51 streams
     - 2,983 of 2,983
     - 3,053 of 3,053
   * - select changes, fewest ``clk_plc`` edges between two
     - 50, 287
     - 50, 254
     - 50, 255
   * - run time
     - 4,631 s for 511 us simulated
     - 4,780 s for 512 us
     - 4,745 s for 527 us

Nothing was unknown in them either, order and hold held, every window
closed on edge 99 and ``FIFO_DROPS`` was 0. The 200-switch runs of
``make band-switch-traffic`` stay without wire delays.

On the layouts of release 1.3 (run 59) the same three runs passed again,
with ``BAND_TRAFFIC=build/checks/band_switch_traffic_wires``, beside the
200-switch runs with the second seeds 21 to 23 (run 59 record):

.. list-table::
   :header-rows: 1

   * - figure
     - typical, seed 31
     - slow, seed 32
     - fast, seed 33
   * - input delays applied
     - 316,479 on 135,277 cells
     - 312,807 on 134,501 cells
     - 320,152 on 136,110 cells
   * - shortest high and low phase
     - 3.750 / 3.750 ns
     - 3.750 / 3.750 ns
     - 3.750 / 3.750 ns
   * - longest low phase
     - 42.665 ns
     - 43.104 ns
     - 42.332 ns
   * - symbols, equal to the replay
     - 2,685 of 2,685 in 51 streams
     - 2,972 of 2,972
     - 3,089 of 3,089
   * - select changes, fewest ``clk_plc`` edges between two
     - 50, 287
     - 50, 254
     - 50, 255
   * - run time
     - 2,719 s for 511 us simulated
     - 2,801 s for 512 us
     - 3,029 s for 527 us

Bad inputs
^^^^^^^^^^

``make band-switch-traffic-bad`` runs nine broken copies of the routed top
and one plan with a demapper that is ready in 5% of the cycles, side by
side at the typical corner without wire delays. Each runs 20 switches,
but the mux and select faults, which stall the windows from the first
switch on, run 3. Each must fail, and on the check it was made for.

.. list-table::
   :header-rows: 1

   * - bad input
     - change in the copy of ``final.v``
     - check that failed, as it must
   * - ``value``
     - bit 10 of the filter bank's I output register stuck at 0
     - values: 689 of 1,436 symbols differ from the replay
   * - ``unknown``
     - bit 3 of the filter bank's Q output register unknown
     - values: all 1,436 symbols unknown
   * - ``flush``
     - the flush register towards the merge stuck at 0, so the FIFO keeps
       the old band's symbols
     - order: 34 breaks, the old symbols coming after the window (the
       values and ``FIFO_DROPS`` fail too)
   * - ``window``
     - the merge's landed enable stuck at 1
     - flush: ``sym_valid`` high in 147 flushed cycles
   * - ``hold``
     - bit 0 of the ``sym_index`` register loaded from the ADC valid
       register in every cycle
     - hold: 711 waiting symbols changed
   * - ``ready``
     - the input buffer of ``sym_ready`` tied high
     - values: 20 streams of another length than the replay's
   * - ``mux``
     - the ``clk_plc`` gate of the mux output open in both bands
     - clock: 981 phases shorter than 3.75 ns, the shortest 0.073 ns
   * - ``select``
     - the band select register loaded from the one-cycle flush pulse
     - band select: changed again 1 edge after its last change
   * - ``guard``
     - bit 0 of GUARD stuck at 1 (97 cycles)
     - window end: ``adc_valid`` taken again from edge 100 in all 20 windows
   * - ``drops``
     - none, ``sym_ready`` high in 5% of the cycles (``+ready_percent=5``)
     - demapper: ``FIFO_DROPS`` 819

These figures are from ``make band-switch-traffic-bad`` on 2026-12-21,
which took 7 min 13 s on four cores. The mux and select faults end their
runs with other checks failing too, and the replay of the mux fault does
not complete.

Glitch power
^^^^^^^^^^^^

``make glitch-power`` runs the bench's workload on the routed netlists of
both levels three times: without delays, with cell delays alone, and with
cell and wire delays from a timing session of both levels with their
parasitics at the typical corner. In both timed runs ``adc_*`` and
``sym_ready`` are delayed by a quarter period (1.875 ns). The timed cell
models carry one delay for each output, which makes the clock tree 0.57 to
0.77 ns slower than static timing does, and without that delay the ADC
port registers of release 1.2 took each sample one edge early (run 60).
Each run must give every symbol equal to the model's, and the power is
taken over 3,072 settled cycles (rounds 192 to 239).

On run 61's layouts all three runs passed, with 3,735 symbols checked each.
Each run ends on the bench's watchdog at the end of the window, which the
target expects. The run with cell and wire delays applied 320,452 input
delays.

.. list-table:: Power in the settled window, mW (run 61's layouts)
   :header-rows: 1

   * - level
     - no delays
     - cell delays
     - cell and wire delays
     - wires against none
   * - partition, mean of the four copies
     - 34.97
     - 43.45
     - 43.16
     - +8.19 (+23.4%)
   * - top's own cells
     - 78.79
     - 93.67
     - 93.19
     - +14.39 (+18.3%)
   * - top with four partitions
     - 218.66
     - 267.48
     - 265.82
     - +47.15 (+21.6%)

The glitches sit in the arithmetic: the Farrow interpolator (+53.7%), the
taps (+32.4%) and the derotator (+46.7%) in the partition, and the MAC
array (+38.1%) and the DFT (+40.5%) in the top. The window's power is
higher than sign-off's average over the whole workload (158.8 mW), because
every unit is busy in it. The run took 92 minutes on shared cores.

What is left out
^^^^^^^^^^^^^^^^

- Wires have no delay in the 200-switch runs, for the run time given
  above.
- Cell delays are one per output, the slowest arc at a fixed slew and load,
  not per arc and not at the real load.
- The window's opening edge is read from the netlist and copied into the
  replay. Only its end is held to the interface specification, and the
  write's answer time is checked only by its status.
- The replay bypasses the ring crossing, so the ring write itself is
  covered by the netlist run alone.
- ``sym_ready`` is high in at least 40% of the cycles and ``FIFO_DROPS``
  must stay 0, so a flush behind dropped symbols is not part of this run.
  The run with the feed stopped covers a waiting symbol at the flush.
- Adaptation is off and the taps of both bands keep their start values, so
  a round that took the wrong band in the equalizers gives the same
  symbols. Only the filter bank's band shows in the values.
- GUARD is 96 and FREEZE 1, and no band write is rejected inside a window.
- One seed a corner.
