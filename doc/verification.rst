============
Verification
============

The top-level testbench ``fmtrx_tb`` drives ``fmtrx`` only at its ports, in
the roles of the front end, the demapper and the two ring neighbours, and
compares every symbol with the reference model in delivery order. It was
written from the interface specification, not from the RTL. The expected
symbols come from the test cases that ``model/gen_cases.py`` writes, so the
bench holds no model of its own.

Testbench
=========

.. list-table::
   :header-rows: 1

   * - file
     - module
     - role
   * - ``tb/fmtrx_tb.sv``
     - ``fmtrx_tb``
     - clocks, resets, ADC feed, register sequences and the runs
   * - ``tb/ring_master.sv``
     - ``ring_master``
     - ring neighbours: sends requests and passing packets, matches answers
       and checks every slot that leaves the block
   * - ``tb/symbol_sink.sv``
     - ``symbol_sink``
     - demapper: drives ``sym_ready``, takes symbols, compares them with
       ``expect.hex`` and measures the rate

The clocks run free from fixed start offsets: ``clk_plc`` at the period
given by ``+period_ns`` (7.5 ns), ``clk_tp`` at 14.153 ns, ``clk_ring`` at
50 ns and ``clk_scan`` at 40 ns. ``scan_en`` stays low and ``scan_in``
carries random bits. ``scan_mode`` is low in every run but ``scan_capture``,
where it is high from time 0. Both resets are asserted at time 0.

The bench drives ``adc_*`` and ``sym_ready`` and samples ``sym_*`` at the
falling edge of the source that it has selected for ``clk_core``
(``clk_plc`` in band 0, ``clk_tp`` in band 1, ``clk_scan`` in scan mode,
which also replaces ``clk_ring`` for the ring ports), so it never races the
design's rising edge. A transfer is counted when ``sym_valid`` and the
``sym_ready`` just driven are both high at that falling edge. The bench
changes source only while no symbol can move and no sample is taken, which
is inside a band-switch window once ``STATUS.select_active`` shows the new
source, and in a core reset. This relies on ``clk_core`` being in phase
with its source, as the matched, non-inverting mux gives it. Ring slots are
driven and sampled at falling edges of ``clk_ring``. Where an input carries
no meaning (an empty ring slot, ``adc_sample`` without ``adc_valid``), the
bench drives random values.

Every run ends with ``BENCH PASS`` or ``BENCH FAIL`` after a line that
counts the symbols checked, the ring accesses, the simulated time and the
errors. The first 20 errors of the bench and 10 of each monitor are printed
(``+errors_shown`` raises this). A watchdog ends a run after 20 ms of
simulated time (``+watchdog_us``), and a ring access that gets no answer
within 400 ring cycles fails.

Test cases
==========

A run reads ``tests/cases/NAME/`` with ``$readmemh`` and ``$fgets``, where
NAME is the run's name or ``+case``. Each memory is filled with a marker
bit above the data before its file is read, so a file shorter or longer
than ``meta.txt`` says fails the run, also in a two-state simulator. The
bench reads the ``meta.txt`` keys below. Any other event key fails the run,
so a case never asks for an event that the bench ignores.

.. list-table::
   :header-rows: 1

   * - key
     - use
   * - ``samples``, ``symbols``
     - lengths of ``adc.hex`` and ``expect.hex``
   * - ``idle_rounds``, ``slip_drops``
     - expected ``IDLE_ROUNDS`` and ``SLIP_DROPS`` at the end
   * - ``band_switch_after_sample``
     - the feed stops after this many samples and CTRL changes band
   * - ``symbols_before_switch``
     - symbols that the model delivers before that switch
   * - ``tap_clear_after_sample``, ``tap_clear_band``
     - the feed stops there and TAP_CLEAR is written with that band
   * - ``tap_clear_in_flight_after_sample``, ``tap_clear_in_flight_band``
     - as above, but TAP_CLEAR is written while the last round still writes
       its taps
   * - ``symbols_before_clear``
     - symbols that the model delivers before that clear

Every run starts the same way. The ring reset is released first and the
core reset three ring cycles later. ID is read until the core side answers,
and STATUS is polled until the reset clear of the taps has finished. Then
the bench writes ``regs.hex``, loads ``proto.hex`` through PROTO_ADDR and
PROTO_DATA, writes CTRL with ``fb_run`` and ``adapt_en``, waits for
``STATUS.fb_running`` and feeds ``adc.hex`` with ``adc_valid`` on alternate
cycles. Until CTRL is written, ``adc_valid`` pulses with random data, which
the halted filter bank must ignore.

Band 1 gets the prototype only in the runs that use band 1
(``band_switch`` and ``registers``). Elsewhere its memory stays empty, so a
filter bank that reads the wrong band gives wrong symbols instead of the
same ones.

A band switch or a tap clear is applied as the model assumes. The feed
stops at the round boundary that ``meta.txt`` gives, and the bench waits
2,000 cycles, by which time every symbol of the earlier rounds has been
delivered, or has reached the merge when ``sym_ready`` is held low. Then
CTRL or TAP_CLEAR is written.

A clear in flight is written earlier, 20 cycles after the first symbol of
the round before the last one is taken. With the present RTL the
partitions see it 43 cycles after the last round start. That round must
complete its tap writes before the clear begins (the equalizer section of
the plan gives the rule), and its writes run until 115 cycles after its
start, so a clear that does not wait drops or overwrites some of them. The
model cannot place the clear on a cycle and applies it before the next
round, which gives the same taps as long as the partitions keep the rule.
The clear is of band 1, which the case does not use, so that every tap
write of band 0 that it would drop shows in the symbols.

Inside a band-switch window the bench keeps ``adc_valid`` pulsing with
random data and drives ``sym_ready`` at random. The window ends GUARD
cycles of the new clock after ``select_active`` rises. That is no earlier
than the answer to the band write, less the path of that answer, and no
later than the STATUS poll that first shows the new source. The garbage
stops 64 new-clock cycles before the first bound, and the feed starts 16
cycles after the second, so a guard that is too short or too long shows as
wrong symbols.

Checks
======

Symbols are compared exactly with ``expect.hex``, index, I and Q, in
delivery order. A missing, repeated or extra symbol shifts the stream and
fails the next comparison, and the bench waits 512 cycles after the last
expected symbol for an extra one. The checks at the ports are immediate
assertions in the monitors, each of which also counts as an error:

- ``sym_index``, ``sym_i`` and ``sym_q`` hold, and ``sym_valid`` stays
  high, while a symbol waits with ``sym_ready`` low. The flush at a band
  write and a core reset are the only exceptions.
- ``sym_valid`` is low from the answer of a band write until the window
  ends, and every ``sym_`` output is 0 during a core reset.
- No output of the block is unknown once the resets have been released.
- Every empty slot on ``ring_out_*`` has all fields 0, and every valid slot
  is either a passed packet or an answer to an open request.
- A passing packet (another node, or a response to node 3) leaves
  unchanged one rising edge after it was taken, whatever the block is
  doing.
- An answer carries the request's node, address and direction, the write
  data for a write, and 0 for a read with a nonzero status.
- The status of each answer, and its latency where the specification says
  "at once", match the interface specification.
- ``FIFO_DROPS``, ``SLIP_DROPS`` and ``IDLE_ROUNDS`` equal the model's
  counts, or the bench's own count of FIFO drops.

Flush sweep
-----------

A band write whose flush falls in the same cycle as a round start must
discard that round and the rest of the round before it. The model cannot
place a write on a cycle, so ``band_switch`` ends with a sweep that needs
no expected symbols:

- GUARD is set to 32, and 64 attempts are made in band 0 with
  ``sym_ready`` held high.
- Each attempt feeds four rounds of random samples and writes CTRL with
  band 1 on a fixed ring edge. The feed starts one cycle later in each
  attempt. Three ring cycles are exactly 20 ``clk_plc`` cycles, so the flush
  meets every cycle of a round once over the sweep.
- The flush comes after the last sample, so the design takes every sample
  and the rounds stay aligned to the feed.
- When the window has ended, CTRL is written back to band 0.

Symbols are checked for subchannel order only. Indices must run 0 to 15,
and the first symbol after the answer to each band write must have index 0.
A symbol that the flush should have discarded shows as an index above 0.
The write edge is set so that the flush meets the last round start near
attempt 32 (attempt 35 with the present RTL), which leaves about 30 cycles
of margin for a change in the pipeline's depth either way.

Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - case
     - what it checks
   * - ``workload``
     - ``workload``
     - 500 rounds of 256-QAM on all 16 subchannels with an echo and noise,
       ``sym_ready`` held high. Gives the throughput figure and the activity
       for power, with ``clk_core`` on ``clk_plc`` at 7.5 ns.
   * - ``ready_random``
     - ``workload``
     - ``sym_ready`` random at 70% with low stretches of up to 40 cycles.
       Every symbol once and in order, held while it waits, no FIFO drop.
   * - ``band_switch``
     - ``band_switch``
     - Switches to band 1 and back under traffic. The first switch comes
       with the FIFO drained. Before the second, ``sym_ready`` is held low
       for four rounds, so the FIFO is full and drops when CTRL is written.
       The symbols after each switch must go on exactly at the model's first
       symbol of the new band, which is also checked against
       ``symbols_before_switch``. ``FIFO_DROPS`` must equal the symbols that
       were neither delivered nor held. A second band write inside the
       window is rejected, a CTRL write with the same band is done, the
       window's length is checked as above, and ``STATUS.switching`` has
       fallen after the freeze. A flush sweep follows the case (see below).
   * - ``core_reset``
     - ``workload``
     - A core reset in mid-traffic with a GUARD write in flight, which is
       answered with status 2 and undone. During the reset, requests are
       answered at once with status 2, passing traffic goes on and ADC
       garbage is ignored. A request on the first ring edge after the
       release gets status 2 and one on the fourth is served. The whole
       case then runs again from the start and must match exactly. The
       equalizers adapt in all 16 subchannels in this case, so a register
       that the reset leaves with a value from before (the LMS error, for
       instance) changes the symbols. Then a time-out with ``clk_plc``
       stopped is cleared by a core reset, and a core reset taken in band 1
       leaves STATUS at 0 (``clk_plc``).
   * - ``ring_reset``
     - ``tones``
     - Two ring resets in mid-traffic, one with a write in flight. The ring
       outputs stay 0 in reset and a request sent then is lost. A write
       taken on the third ring edge after each release is served and read
       back. The symbol stream runs through both resets without an error.
   * - ``registers``
     - ``tones``
     - Reset values, unknown addresses, writes to read-only registers,
       unused bits, one access at a time (the second of two requests in
       consecutive slots is answered at once with status 1), an answer
       that waits behind 12 passing packets, and the band 1 prototype
       written and read back with the auto-increment. PROTO_DATA reads and
       writes are rejected while the filter bank runs, and PROTO_ADDR keeps
       its value. The traffic after the rejected write stays exact, and the
       tap reads back unchanged once ``fb_run`` has fallen.
   * - ``slip_slow``
     - ``slip_slow``
     - Far end 600 ppm slow over 3,000 rounds, which hold three slips of
       the base point and one idle round. Symbols exact, rate at least
       15.99, one gap in the stream per idle round, and ``IDLE_ROUNDS`` as
       the model gives it.
   * - ``slip_fast``
     - ``slip_fast``
     - Far end 100 ppm fast over 1,500 rounds. Symbols exact across the
       dropped T/2 pair, and ``SLIP_DROPS`` as the model gives it (at least
       1).
   * - ``scan_capture``
     - ``tones``
     - A constant level pair at the centre of every subchannel, a different
       pair in each, so that a subchannel or quadrant mix-up shows. The
       whole run is made with ``scan_mode`` high and ``scan_en`` low, so
       ``clk_scan`` clocks every register. ``clk_plc`` and ``clk_tp`` keep
       running, and an edge of either on ``clk_core`` spoils the symbols.
   * - ``tap_clear``
     - ``tap_clear``
     - Full 256-QAM on all 16 subchannels with STEP_FF = 2 and STEP_FB = 4,
       so that the feed-forward taps run into both saturation limits and the
       feedback taps move from the first rounds after reset. A clear in
       flight of band 1 after 100 rounds and TAP_CLEAR of band 0 after 200
       rounds, each with a second clear rejected while ``clear_busy`` is
       high and TAP_CLEAR reading 0. The symbols after each clear as the
       model gives them.
   * - ``ring_timeout``
     - ``tones``
     - ``clk_plc`` stops just before a GUARD write is taken. The answer is
       status 3 after 64 to 67 ring edges, a following request is answered
       at once with status 1, and passing traffic goes on. Once the clock
       runs again, the late acknowledge completes the old write, the next
       read is served and the symbol stream goes on exactly. Before that,
       the clock runs for only 75 ns and stops again. This is long enough
       for the core to take the write and raise its acknowledge, but the
       ring side needs two synchronizer edges and one more edge before it
       drops its request, so the late handshake is still open and a request
       must be answered at once with status 1. Last, the clock stops three
       ring cycles after a read is sent, while the core holds its
       acknowledge. A write sent next must time out with status 3, or be
       answered at once with status 1 if the read itself timed out.

The design review's findings are covered as follows:

- ``band_switch``: R7, R15, S3 and S4.
- ``ready_random``: R3.
- ``core_reset`` and ``ring_reset``: R5.
- ``ring_timeout`` and ``core_reset``: S5.
- ``slip_slow``: R2, R14, S1 and S2, and ``slip_fast`` the other half of R2.
- ``scan_capture``: R1.
- Every run: R4 and R10, because every symbol of every subchannel is
  compared from the first round after reset on.

A partition netlist is checked in place of ``dut.u_eq0`` by the same runs.
Every partition's four subchannels are compared in every run.

Figures
=======

The workload run prints ``FIGURE symbols_per_64_cycles``. It counts the
symbols accepted with ``sym_ready`` held high, from the first symbol on,
over the whole 64-cycle frames that follow it. The limit is 15.99. The
slip runs print the same figure for their own case.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - ``symbols_per_64_cycles`` (workload)
     - 16.0000
   * - ``slip_slow_symbols_per_64_cycles``
     - 15.9947
   * - ``slip_fast_symbols_per_64_cycles``
     - 16.0000

Running
=======

``tests/run_bench.sh`` builds the bench with Verilator (4 threads) in
``build/bench`` and runs every run, printing one line per run and a final
count. An RTL folder other than ``rtl`` can be given as its argument. The
build takes about a minute.

All runs together must stay under 40 s, because the gate-level and mutant
checks repeat them many times. The table gives the simulated time of each
run and the CPU time that we measured, one run after another, on a machine
shared with other jobs. The CPU time of one run varied by up to 50% with
the load.

.. list-table::
   :header-rows: 1

   * - run
     - simulated time (us)
     - CPU time (s)
   * - ``workload``
     - 352
     - 1.4 to 2.3
   * - ``ready_random``
     - 352
     - 1.4 to 2.3
   * - ``band_switch``
     - 1,001
     - 5.4 to 5.9
   * - ``core_reset``
     - 508
     - 3.0
   * - ``ring_reset``
     - 190
     - 0.8 to 1.2
   * - ``registers``
     - 415
     - 1.6 to 2.9
   * - ``slip_slow``
     - 1,553
     - 6.2 to 9.9
   * - ``slip_fast``
     - 833
     - 3.2 to 5.0
   * - ``scan_capture``
     - 635
     - 2.9 to 3.3
   * - ``tap_clear``
     - 324
     - 1.4 to 2.4
   * - ``ring_timeout``
     - 198
     - 1.4 to 1.6
   * - all
     - 6,361
     - 35.3

The total of 35.3 s was measured once, one run after another, with a load
of about 10 on the machine. With the present ``tap_clear`` case the total
was 25.7 s at a load of about 5, and 31.9 s and 47.9 s at loads of 10 to
20. ``scan_capture`` has the tones case's cycle count at 40 ns, so
its simulated time is three times that of a tones run.

``slip_slow`` takes about a quarter of the budget. With its first slip
placed early by the far end's start phase, about 1,800 rounds would hold
the same three slips and idle round. Note that with one idle round the
rate stays at or above 15.99 only over 1,600 rounds or more.

Planted faults
==============

To show that the bench catches faults, we ran all runs against copies of
the RTL, each with one fault planted, outside the repository.

.. list-table::
   :header-rows: 1

   * - fault
     - runs that failed
   * - ``sym_ready`` registered before the merge's take
     - ``ready_random``
   * - the FIFO read pointer held once in a while, so a symbol is shown
       twice
     - all 11
   * - bit 3 of the index from partition 1 stuck at 0
     - all 11
   * - the flush at a band write leaves the FIFO as it is
     - ``band_switch``
   * - ring time-out after 48 ring cycles instead of 64
     - ``ring_timeout``
   * - GUARD halved
     - ``band_switch``
   * - the LMS error register of partition 0, or of partition 2, left out
       of the reset
     - ``core_reset``
   * - the ring node raising its request while the synchronized
       acknowledge is high
     - ``ring_timeout``
   * - the ring node clearing ``draining`` in the cycle after it was set
     - ``ring_timeout``
   * - the scan bypass letting the PLL mux output through in scan mode
     - ``scan_capture``
   * - the merge keeping the rest of the round before when the flush meets
       a round start
     - ``band_switch`` (flush sweep, attempt 35)
   * - the previous late sample of partition 1's timing detector left out
       of the reset
     - none

For the last six faults we ran only the run named, and ``core_reset`` for
the last one. The reason why it passes is given below.

Five more faults were planted in the equalizer partition, in all four
copies, and ``tap_clear`` was run against each:

.. list-table::
   :header-rows: 1

   * - fault
     - ``tap_clear``
   * - a tap update below the negative limit wraps instead of saturating
     - fails
   * - bit 3 of the feedback step stuck at 1
     - fails
   * - the newest decision of slot 0 reset to level -15 instead of +1
     - fails
   * - a tap clear that starts at once instead of after the rounds in
       flight
     - fails when the partitions see the clear 23 to 103 cycles after the
       last round start, passes at 123
   * - the tap unit's band loaded in every cycle instead of once per slot
     - passes

The correct RTL passes for every one of those clear timings. The bench
places the clear at 43 cycles.

The sign-off's mutant check draws its own faults. For the top, the table
gives its result before and after ``core_reset`` moved to the workload case,
the tones run moved to scan mode, and the held acknowledges and the flush
sweep were added. The last column is the present draw, which moved in part
when the merge controls and the reset copies of the top changed.

.. list-table::
   :header-rows: 1

   * - draw
     - caught before
     - after the bench changes
     - caught now
   * - all modules (85% needed)
     - 25 of 30
     - 28 of 30
     - 27 of 30
   * - control logic (70% needed)
     - 15 of 20
     - 17 of 20
     - 17 of 20

Every run passes with each of the six survivors of the present draw.
Reading the RTL, we found that they change nothing that the ports show:

- ``round_config[4]`` of partition 3 inverted at the register's output.
  The register keeps its value through that output, so the bit toggles in
  every cycle between loads, and its only reader takes it an odd number of
  cycles after each load, where the two inversions cancel.
- The derotator's table register of partition 1 loaded in every cycle but
  the one after the phase update. The phase holds for the whole slot, so
  the register has the right value from the next cycle on and is read 12
  cycles later.
- The reset of partition 1's previous late sample (see the open points).
- One region reset copy stuck released. The forward registers of partition
  1 then take the reset one cycle later from the launch stage before them,
  and partition 1 is reset before anything it does in that cycle can leave
  it.
- The scan bypass of the reset copy of the timing error landing stage held
  on the registered reset. In scan mode that stage then leaves reset one
  ``clk_scan`` cycle after the others, long before the first timing error
  reaches it.
- The landing register of the FIFO drop pulse left out of the reset. The
  clock runs during a core reset and the merge holds its drop pulse low
  there, so the register is 0 before the counter leaves reset.

The partition's own draw puts each mutant into all four copies of
``fmtrx_eq`` and runs the same bench. The table gives its result before
and after the ``tap_clear`` case moved to full 256-QAM with short step
shifts and gained the clear in flight.

.. list-table::
   :header-rows: 1

   * - draw
     - caught before
     - caught now
   * - all modules (85% needed)
     - 23 of 30
     - 26 of 30
   * - control logic (70% needed)
     - 18 of 20
     - 19 of 20

``tap_clear`` now catches the negative saturation of a tap update left
out, bit 3 of the feedback step stuck at 1 and a clear that does not wait
for the rounds in flight. A test enable stuck at 0 on an input buffer
gate was set aside by the check, because it shows only when ``scan_en``
rises. Every run passes with each of the five survivors. Reading the RTL,
we found that the first four change nothing that the ports show:

- Bit 6 of the derotator's sine register inverted on its hold path. The
  bit toggles in every cycle between loads, and the register is loaded 13
  cycles before its only reader takes it, so the 12 toggles cancel.
- The clock of one input buffer entry inverted at its gate. The entry then
  takes its sample at the falling edge in the middle of the write cycle,
  with the same data, so the difference shows only to a read of that entry
  in that cycle. Slot 0 reads in the first 30 cycles of a round, before a
  second new sample of its subchannel can arrive, so the only entry written
  meanwhile is the one that holds sample ``W - 12`` (``W`` the write count
  at the round start). With the backlog at 8 or less, a round reads only
  samples ``W - 9`` to ``W - 1``.
- The valid bit stuck at 1 in the load of the tap unit's sample register,
  which then also loads between slots. The filter uses it only for taps 2
  and up, two reads after its load, and the reads of a slot come in
  consecutive cycles, so the value used always comes from the same slot.
- Bit 3 of the reset value of slot 3's oldest decision, ``d(n - 3)``. That
  decision enters only the update of the second feedback tap, multiplied
  by the LMS error, which is 0 after reset. The first processed round then
  shifts it out, so the reset value never reaches a tap.

The fifth, the tap unit's band loaded in every cycle, is a real fault. The
last slot of a round then uses the band of the next round if that round
follows at once. The band changes between two such rounds only when CTRL
is written in traffic, and the window discards the symbols of both. The
fault shows later as one slot's taps and samples written to the wrong band,
in symbols that the model cannot give (see the open points).

Open points
===========

These are not checked by the bench:

- Counter saturation at 0xFFFF, which no run reaches.
- A prototype write cut by a core reset, which the specification leaves
  open ("may have reached the memory").
- The symbols after a band write during the freeze after a window, and
  GUARD or FREEZE written during a switch. The flush sweep makes band
  writes during the freeze but checks only their status and the order of
  the symbols. Every case keeps GUARD and FREEZE at their reset values.
- A tap clear of the band that adapts while symbols flow. Every clear
  comes with the feed stopped, as the model assumes, and the clear in
  flight is of the band that is not in use.
- The equalizers' band across two rounds 64 cycles apart, which needs a
  band write in traffic. A fault that lets the last slot of a round take
  the next round's band passes every run.
- The reset values of LOOP_KP and LOOP_KI, which the interface
  specification leaves to the timing loop section of the plan.
- The exact slot of an answer that waits behind passing traffic. The bench
  checks only that it comes after the traffic.
- Whether an unknown address or a write to a read-only register is
  answered at once. The interface specification does not say, so only the
  status is checked.
- Symbol values after a band write in traffic. The flush sweep checks
  only the order. The netlist band-switch run compares every symbol with
  the RTL's across 200 switches, but its plan stops the feed and holds
  ``sym_ready`` low before each write, and its reference is the RTL, not
  the model. With GUARD below the pipeline's depth (about 230 cycles
  from the last sample of a round to its last symbol), a round whose
  samples were taken before the write can start after the window, and its
  symbols are then delivered. We saw this with GUARD = 16 while setting up
  the sweep. The interface specification gives no lower limit for GUARD,
  and the sweep accepts such a round as long as it is in order.
- The reset of the timing detector's previous late sample. After a core
  reset the first processed round takes its early sample from the filter
  bank's start-up frames, which is 0 at the detector's 12-bit scale (we
  checked this in the model for the workload case). A value left from
  before the reset is multiplied by 0 and cannot change the error.
- Scan shifting (``scan_en`` high) and the 200 band switches at random
  phase, which belong to the netlist runs.
- Hold in scan capture between the ring domain and ``clk_core``. The
  ``scan_capture`` run shows that ``clk_scan`` drives the core and that the
  tones case comes out right in capture mode, but the bench has no delays.
  The capture-mode timing that the Scan section of the plan asks for is in
  the flat timing of the routed levels (``make flat-timing``).
- Full 256-QAM decisions. The workload case sends the full constellation
  on all 16 subchannels and the bench compares with the model bit for bit,
  but the model's own decisions are mostly wrong there, because neighbour
  interference from the test far end is about -17 dB. The ``tap_clear``
  case sends it too, with step shifts short enough that the feed-forward
  taps reach their limits. The slip and band-switch cases send the four
  inner points on the even subchannels, and at 600 ppm the upper even
  subchannels still decide wrongly for some far-end start phases (see the
  equalizer section of the plan).
