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
       ``expect.hex`` and measures the rate, or records the symbols of one
       pass and compares those of a later pass with them
   * - ``tb/band_select_check.sv``
     - ``band_select_check``
     - the band select at the clock mux holds for 4 ``clk_plc`` edges after
       each change (see the band select check below); it looks inside the
       RTL, so only the project's own builds have it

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

Band 1 gets the prototype only in ``band_switch``, ``registers``,
``band_traffic`` and ``short_guard``. Elsewhere its memory stays empty, so a
filter bank that reads the wrong band gives wrong symbols instead of the
same ones. ``bridge_resets`` and ``proto_clock_stop`` need no traffic and
skip the configuration.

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

Inside the windows of ``band_switch`` and ``band_traffic`` the bench keeps
``adc_valid`` pulsing with random data and drives ``sym_ready`` at random.
The window ends GUARD cycles of the new clock after ``select_active``
rises. That is no earlier than the answer to the band write, less the path
of that answer, and no later than the STATUS poll that first shows the new
source. The garbage stops 64 new-clock cycles before the first bound, and
the feed starts 16 cycles after the second, so a guard that is too short or
too long shows as wrong symbols.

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

Band select check
-----------------

The constraints bound the path from the band select (``clk_core``) into the
``clk_plc`` synchronizer of the clock mux by 7.5 ns with no hold relation
(the band select crossing in the implementation notes). That relies on the
select changing only on a band write and then holding while the two-stage
synchronizers take it, so that a capture one edge early or late moves the
handshake by one cycle and nothing else. ``band_select_check`` asserts this
on ``dut.u_clock_mux.select``, the select where it enters the mux, counting
rising edges of the ``clk_plc`` pin:

- A change while ``rst_core_n`` is high that comes before
  ``STABLE_EDGES`` = 4 edges have passed since the last change raises
  ``$error``. A change in the same time step as an edge comes after it,
  since the select register follows ``clk_plc`` through the mux, so the
  launching edge does not count.
- 4 is the synchronizer's two stages, plus one edge for a capture one edge
  early (there is no hold relation, so the launching edge itself may take
  the new value) and one for a capture one edge late (a metastable first
  stage that settles late).
- Changes while ``rst_core_n`` is low belong to the reset crossing (the mux
  gates the select with the raw reset) and are counted apart, unchecked. A
  change from or to an unknown value, as a netlist has before its reset,
  is not counted.
- It counts the changes it checked and prints one line,
  ``band_select_check: N changes of the band select checked, ...``, with
  the fewest edges seen between two changes. The bench prints that line
  before its verdict and fails a run in which the checker saw another
  number of changes than the band writes that were answered with status 0
  and changed the band, and so also one with band writes and no change.

The select is inside the design, and sign-off's bench rules forbid a
reference inside ``dut`` (``bench/inside``), while a netlist run has other
names. The instance, the check of the count and the bad input are
therefore built only with the define ``BENCH_RTL_PROBES``, which
``tests/run_bench.sh`` and ``make bench-assert-bad`` set. Sign-off builds the
bench without it, so the sign-off runs do not have the checker. The
gate-level band-switch bench (``tests/netlist/``) can instantiate the same
module on the select's net; its ports are ``clk``, ``rst_n`` and
``select`` and its one parameter ``STABLE_EDGES``.

With the checker in, every run passes. ``band_switch`` shows 130 changes
(the two switches of the case and the 128 band writes of the flush sweep)
with at least 185 edges between two, ``band_traffic`` 2 and ``core_reset``
1 (each with one more in reset), ``short_guard`` 6, ``adapt_enable`` 1 and
the other runs none. The module gave the same counts and verdicts in
Verilator and in the project's simulator (``tools/simulate.sh rtl``) for
the first twelve runs.

Bad input: ``+bad_band_select`` makes the first band write of ``band_switch``
force the select back two ``clk_plc`` edges after it changed, for 8 edges.
``make bench-assert-bad`` runs ``band_switch`` with it and passes only if the
run fails on the checker's message. It fails at 320.4 us with
``band select changed again 2 clk edges after its last change, at least 4
required``. Verilator stops at that ``$error``; the project's simulator
goes on, ends with ``BENCH FAIL`` and exits with 1.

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
       leaves STATUS at 0 (``clk_plc``). Last, two passes of 40 rounds of
       the case's samples, each from a core reset, with a flat prototype
       (every tap 0x0800), LOOP_KP = 0x0400 and LOOP_KI = 0x0100. The flat
       prototype gives the start-up frames the size of the samples, so the
       first processed round has an early sample that is not 0 at the timing
       detector's scale, and the high gains make a different error in that
       round move the timing for good. The second pass must give the same
       symbols as the first, although the first follows the workload and the
       second follows the first, which leave other late samples in the
       detectors.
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
   * - ``band_traffic``
     - ``workload``
     - A band write in traffic (see below). Two passes of 24 rounds in band
       0 and 40 rounds in band 1, each from a core reset, with LOOP_KP =
       LOOP_KI = 0, STEP_FF = 4 and STEP_FB = 2. In the first pass CTRL is
       written once every symbol has been delivered, in the second on ring
       edge 237 after the feed started, when every sample has been fed and
       a round is under way with the next one following 64 cycles after the
       first. From the 9th round after the window on, the second pass must
       give the same symbols as the first. The window's checks of
       ``band_switch`` apply to both writes, and the symbols before the
       window are checked for order.
   * - ``round_spacing``
     - ``workload``
     - Rounds further apart than 64 cycles, which the equalizer schedule
       must allow. The feed leaves one idle cycle after sample 15 of every
       delivery for 40 rounds (rounds 65 cycles apart), and after a core
       reset two idle cycles (66). Every symbol is compared with the case's.
   * - ``adapt_enable``
     - ``workload``
     - LOOP_KP = 2000, and CTRL toggles ``adapt_en`` 12 times, every 4 to 7
       rounds. Half of the writes are aimed at cycle 3 of a round, between
       the delivery and the round start, and a band write aimed the same way
       ends the run. In every round a probe checks that the timing loop and
       all four partitions took one enable value. The run fails if fewer
       than 3 of the 12 writes land in cycles 1 to 5, or the band write
       lands outside them. Symbols are checked for order only.
   * - ``short_guard``
     - ``tones``
     - Six passes, GUARD 16, 40 and 0, each in both band directions. A pass
       feeds 8 deliveries of random samples, one every two cycles, and CTRL
       is written with the other band 4 cycles after the last sample.
       Nothing is fed after it. ``sym_valid`` must stay low at the port for
       2,000 cycles of the new clock from the write's answer. The probe
       only confirms that the write took effect after the last sample.
   * - ``bridge_resets``
     - ``tones``
     - Resets in the middle of a bridge handshake. ``rst_ring_n`` is pulsed
       as the core side takes a PROTO_DATA write whose data (0xA5B3) would
       start a band switch if it were taken as a CTRL write. ``rst_core_n``
       is pulsed 10 ns after the ring node sees the acknowledge of a GUARD
       read, and falls again 25 ns after a read of ID was taken. Probes
       check that the ring node's request fields hold while the core side
       may capture them, that the bridge's read data and status hold while
       the ring node's synchronized acknowledge is high, and that the ring
       node's core-up flag changes only on a ``clk_ring`` edge or with the
       ring reset. Without delays these faults do not show at the ports,
       where CTRL and STATUS must be unchanged, PROTO_ADDR and h[5]
       consistent, and each read answered exactly once.
   * - ``proto_clock_stop``
     - ``tones``
     - h[5] = 0xC3A6 and GUARD = 0x0155, then a read of PROTO_DATA.
       ``clk_plc`` stops while the core side waits for the prototype memory
       (a probe places the stop), ``rst_ring_n`` is low for 200 ns, a read of
       GUARD goes out on the third ring edge after the release, and the
       clock runs again 300 to 800 ns later (random). The read must return
       GUARD with status 0, or status 3, and not the prototype word.
   * - ``core_reset_short``
     - ``tones``
     - 24 short core resets, each just after a write of GUARD (0x3000) is
       taken on ring edge n. Three fall 4.9 ns after edge n and stay low
       for 53.6 ns, one at each phase of ``clk_plc`` against the ring. The
       rest fall 0.3 to 58.6 ns after edge n and stay low 3.7 to 57.8 ns,
       each over within 77 ns of edge n. GUARD is read on edge n + 8 or
       later and must answer with status 0. A write answered with status 2
       must leave GUARD at 0x0400, and the run fails if no write was
       answered with status 2. Ports only.
   * - ``proto_double_write``
     - ``tones``
     - Four passes with ``fb_run`` 0. Write A of PROTO_DATA (0xA01C) is
       taken on edge n, ``clk_plc`` stops after its first rising edge after
       edge n + 2, and A must time out with status 3. 100 to 300 ns later
       ``rst_ring_n`` is low for 200 to 300 ns, write B (0xB01C) is taken
       on edge R + 3, and ``clk_plc`` runs again 9.5 to 11.2 ns before edge
       R + 5, its first rising edge half a period later. B must land in
       exactly one word, or at most one if it timed out, A in at most one,
       no other word may change, and PROTO_ADDR must have moved on by the
       number of words written. Ports only.

The design review's findings are covered as follows:

- ``band_switch``: R7, R15, S3 and S4, and ``band_traffic`` the band of
  the rounds in flight at a band write. ``short_guard`` covers R7 and S4
  at short GUARD values.
- ``ready_random``: R3.
- ``core_reset``, ``ring_reset``, ``bridge_resets``,
  ``proto_clock_stop``, ``core_reset_short`` and ``proto_double_write``:
  R5, and the last two D1 and D2.
- ``ring_timeout``, ``core_reset`` and ``proto_clock_stop``: S5.
- ``slip_slow``: R2, R14, S1 and S2, and ``slip_fast`` the other half of R2.
- ``scan_capture``: R1.
- Every run: R4 and R10, because every symbol of every subchannel is
  compared from the first round after reset on.

A partition netlist is checked in place of ``dut.u_eq0`` by the same runs.
Every partition's four subchannels are compared in every run.

Band write in traffic
---------------------

The top takes the band of a round with its delivery, the equalizers take it
with its round start, and each slot keeps it for all its taps. A band write
in traffic leaves a round that started with the old band and the next one,
64 or more cycles later, with the new band; the last slot of the first
still reads and writes its taps when the second round's band reaches the
tap unit. The window discards every symbol of both rounds, and every round
delivered after the write is frozen, so the new band's taps must leave the
window as they entered it. The rounds in flight may write only their
samples into the new band's delay line, which the rounds after the window
overwrite.

The model cannot place a write on a cycle, so ``band_traffic`` compares two
passes of the same samples. They differ, on the correct RTL, only in state
that does not last: the old band's taps (not used again), the new band's
delay line (rewritten after 6 processed rounds), the decisions and errors
of each slot (2 rounds, and unused while the freeze lasts) and the timing
loop, which the gains of 0 hold still. The first 8 rounds after the window
are therefore left out and the following 32 rounds, 512 symbols, compared.
The short step shifts (STEP_FF = 4, STEP_FB = 2) make an LMS update of a
tap with an error from the old band large enough to show in the symbols of
its slot.

The feed starts on a ring edge that is a multiple of 3, which fixes the
phase of ``clk_plc`` (3 ring cycles are 20 ``clk_plc`` cycles), and the
write is sent for ring edge 237 after it (``+traffic_write_edge`` moves it).
The run fails if any sample was still to be fed when the write was taken.
With the probes of ``BENCH_RTL_PROBES`` the run also counts ``clk_core``
edges from the band change (``dut.cfg_band``) to the round starts
(``dut.round_start``) on each side and fails unless they are 64 apart. Over
the write edges we tried:

.. list-table::
   :header-rows: 1

   * - write edge
     - result
   * - 228, 230
     - the write is taken before the last sample (760, 766 of 768)
   * - 231 to 234
     - between the last two round starts, 42 to 62 cycles after the first
   * - 235 to 243
     - between the last round start and one more, 64 cycles later (4 to 58
       cycles after the first)
   * - 244
     - after the last round start, with no round after it

The correct RTL passes at each edge from 231 to 243, all of which we ran,
with the probes' check. The run uses 237, with
6 edges (40 ``clk_plc`` cycles) of margin either way. A copy of the RTL with
the tap unit's band loaded in every cycle fails at 232, 237 and 242: the
symbols of slot 3 (indices 12 to 15) differ from the first compared round
on.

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
build takes about a minute. ``BUILD_DIR`` moves the build folder,
``BENCH_ONLY=NAME`` runs only the runs whose name starts with NAME and
``BENCH_BUILD_ONLY=1`` builds and runs nothing. The script builds with
``BENCH_RTL_PROBES``, so its runs have the band select check and the
probes of ``band_traffic`` and of the last four runs. Sign-off's runs have
none of them.

The script's list holds 19 runs, in the order of the table of runs.
Sign-off runs only the first twelve, which is its limit, so
``round_spacing``, ``adapt_enable``, ``short_guard``, ``bridge_resets``,
``proto_clock_stop``, ``core_reset_short`` and ``proto_double_write`` run
only in the project's bench (``make bench``). Four of them look inside the
RTL. ``adapt_enable``, ``bridge_resets`` and ``proto_clock_stop`` fail at
once without ``BENCH_RTL_PROBES``, and ``short_guard`` then runs without
the check of its write's timing. All 19 runs pass on the present RTL.

``core_reset_short`` and ``proto_double_write`` failed on the RTL before
the bridge's link handshake (23 of 24 writes answered with status 2 took
effect, and B landed in two words in each of four passes), and pass on
the present RTL. ``proto_double_write`` places the second ``clk_plc`` edge
after the restart 0.05 to 1.75 ns after edge R + 5, because the fault
needs the access to start after the node has loaded B's fields. The
margin holds only in a simulation without delays, and on the present RTL
every pass takes the path where A lands late and B once, so the check of
a B that times out has not been exercised.

``make bench-assert-bad`` (the Makefile's bench checks) builds the bench the
same way in ``$(BUILD)/bench`` and runs ``band_switch`` with
``+bad_band_select``. It passes only if that run fails on the band select
check's message.

All runs together must stay under 40 s, because the gate-level and mutant
checks repeat them many times. The table gives the simulated time of each
run and the CPU time that we measured, one run after another. The first
CPU column was measured on a machine shared with other jobs, where the CPU
time of one run varied by up to 50% with the load. The other two come from
the bench step of the mutant checks of 21 December 2026 on one core: before
``band_traffic`` and the flat-prototype passes of ``core_reset`` were added
(the top's bench, alone on the core), and with them (the top's and the
partition's bench, two sign-off runs sharing the core).

.. list-table::
   :header-rows: 1

   * - run
     - simulated time (us)
     - CPU time (s), earlier
     - CPU time (s), before
     - CPU time (s), with the new tests (top / partition)
   * - ``workload``
     - 352
     - 1.4 to 2.3
     - 1.1
     - 0.6 / 1.2
   * - ``ready_random``
     - 352
     - 1.4 to 2.3
     - 1.1
     - 0.9 / 0.9
   * - ``band_switch``
     - 1,001
     - 5.4 to 5.9
     - 3.2
     - 2.2 / 2.7
   * - ``core_reset``
     - 788 (508 before)
     - 3.0
     - 1.1
     - 2.0 / 2.6
   * - ``ring_reset``
     - 190
     - 0.8 to 1.2
     - 0.8
     - 0.3 / 0.7
   * - ``registers``
     - 415
     - 1.6 to 2.9
     - 1.5
     - 0.7 / 1.2
   * - ``slip_slow``
     - 1,553
     - 6.2 to 9.9
     - 4.6
     - 3.4 / 5.5
   * - ``slip_fast``
     - 833
     - 3.2 to 5.0
     - 3.0
     - 2.3 / 2.4
   * - ``scan_capture``
     - 635
     - 2.9 to 3.3
     - 1.2
     - 1.0 / 0.9
   * - ``tap_clear``
     - 324
     - 1.4 to 2.4
     - 1.2
     - 0.7 / 0.6
   * - ``ring_timeout``
     - 198
     - 1.4 to 1.6
     - 0.4
     - 0.4 / 0.5
   * - ``band_traffic``
     - 621
     - (new)
     - (new)
     - 1.4 / 1.3
   * - all twelve of sign-off
     - 7,262 (6,361 before)
     - 35.3
     - 19.0
     - 16.1 / 20.6

With the new tests the runs took 16.1 s and 20.6 s of CPU time in all, on a
core shared by two such runs, against 19.0 s for the eleven runs before on
a core of their own. ``band_traffic`` adds about 1.4 s and the last passes
of ``core_reset`` about 1 s, so we estimate about 21 s for all twelve on an
idle core; that sum was not measured.

The total of 35.3 s was measured once, one run after another, with a load
of about 10 on the machine. With the present ``tap_clear`` case the total
was 25.7 s at a load of about 5, and 31.9 s and 47.9 s at loads of 10 to
20. ``scan_capture`` has the tones case's cycle count at 40 ns, so
its simulated time is three times that of a tones run.

The seven runs that only the project's bench has were timed by
``tests/run_bench.sh`` on a shared machine. Their CPU time was not
measured.

.. list-table::
   :header-rows: 1

   * - run
     - simulated time (us)
     - wall time (s)
   * - ``round_spacing``
     - 281
     - 2.7 to 2.9
   * - ``adapt_enable``
     - 165
     - 1.6 to 1.9
   * - ``short_guard``
     - 380
     - 3.6 to 3.9
   * - ``bridge_resets``
     - 9.6
     - 0.1 to 0.2
   * - ``proto_clock_stop``
     - 5.8
     - 0.1
   * - ``core_reset_short``
     - 24.8
     - 0.3 to 0.4
   * - ``proto_double_write``
     - 40.6
     - 0.3 to 0.4

All 19 runs of ``make bench`` took 94.2 s of wall time on a shared
machine, and so miss the 40 s budget by more than a factor of two.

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
     - none (before the flat-prototype passes of ``core_reset``)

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
     - passes (``band_traffic`` fails)

The correct RTL passes for every one of those clear timings. The bench
places the clear at 43 cycles.

Two of the faults that passed were planted again, in copies of the RTL
outside the repository, once ``band_traffic`` and the last passes of
``core_reset`` had been added. With the tap unit's band loaded in every
cycle (in all four partitions) ``band_traffic`` fails at write edges 232,
237 and 242. With the reset of the previous late samples left out of the
detectors of all four partitions ``core_reset`` fails in its second
flat-prototype pass: 106 of its 592 symbols differ, the first at symbol
82. With the band loaded in every cycle, 128 of the 512 compared symbols
of ``band_traffic`` differ at edge 237.

The sign-off's mutant check draws its own faults. For the top, the table
gives its result before and after ``core_reset`` moved to the workload case,
the tones run moved to scan mode, and the held acknowledges and the flush
sweep were added. The third column is the present draw, which moved in part
when the merge controls and the reset copies of the top changed. The last
column is the mutant check of 21 December 2026 (``signoff run
signoff/fmtrx.toml --only bench,mutants``) with ``band_traffic`` and the
last passes of ``core_reset``, on the same draw. A run of the same check
without them on that day ended before it reported; the survivors it had
met by then were those of the third column.

.. list-table::
   :header-rows: 1

   * - draw
     - caught before
     - after the bench changes
     - the present draw
     - the mutant check of 21 December 2026
   * - all modules (85% needed)
     - 25 of 30
     - 28 of 30
     - 27 of 30
     - 27 of 30
   * - control logic (70% needed)
     - 15 of 20
     - 17 of 20
     - 17 of 20
     - 18 of 20

The last passes of ``core_reset`` now catch the reset of partition 1's
previous late sample left out (mutant 99 of the control draw, the reset of
``u_eq1.u_derotator.previous_q`` stuck released). ``band_traffic`` is also
the first run to fail for three mutants that the cut-short run had seen
caught by ``core_reset`` or ``band_switch`` (the ``clk_tp`` enable of the mux
stuck at 0, a late-symbol bit of the merge stuck at 0 and the end of a clear
of both bands inverted in partition 2).
Every run passes with each of the five survivors. Reading the RTL, we found
that they change nothing that the ports show:

- ``round_config[4]`` of partition 3 inverted at the register's output.
  The register keeps its value through that output, so the bit toggles in
  every cycle between loads, and its only reader takes it an odd number of
  cycles after each load, where the two inversions cancel.
- The derotator's table register of partition 1 loaded in every cycle but
  the one after the phase update. The phase holds for the whole slot, so
  the register has the right value from the next cycle on and is read 12
  cycles later.
- One region reset copy stuck released (``g_region_reset[8]``, the forward
  registers of partition 1). Those registers then take the reset one cycle
  later from the launch stage before them, whose reset values they copy in
  every cycle of the reset, so from the release on they are the same as
  with their own copy, and a sample or an access in the first cycle after
  the reset ends meets the same state. The difference is at the start of
  the reset: partition 1 works one cycle more. Its outputs then meet the
  return registers, which are already in reset, and its one extra tap write
  is overwritten by the reset clear of both bands, which writes every tap
  word after each core reset. ``clk_plc`` must run during a core reset, so
  the cycle always comes.
- The scan bypass of the reset copy of the timing error landing stage held
  on the registered reset. In scan mode that stage then leaves reset one
  ``clk_scan`` cycle after the others, long before the first timing error
  reaches it. Even a reset pulse shorter than a ``clk_scan`` cycle leaves
  it out of reset by the first edge after the pulse, and the first value
  that a partition can put on its return registers lands on the second.
- The landing register of the FIFO drop pulse left out of the reset. The
  clock runs during a core reset and the merge holds its drop pulse low
  there, so the register is 0 before the counter leaves reset.

The partition's own draw puts each mutant into all four copies of
``fmtrx_eq`` and runs the same bench. The table gives its result before
and after the ``tap_clear`` case moved to full 256-QAM with short step
shifts and gained the clear in flight, and in the mutant check of 21
December 2026 (``signoff run signoff/fmtrx_eq.toml --only bench,mutants``)
with ``band_traffic`` and the last passes of ``core_reset``. The same draw
without them gave the figures of the second column again on the same day,
in the full sign-off run of ``fmtrx_eq`` that finished at 20:10 UTC.

.. list-table::
   :header-rows: 1

   * - draw
     - caught before
     - after the ``tap_clear`` changes
     - the mutant check of 21 December 2026
   * - all modules (85% needed)
     - 23 of 30
     - 26 of 30
     - 26 of 30
   * - control logic (70% needed)
     - 18 of 20
     - 19 of 20
     - 20 of 20

``tap_clear`` now catches the negative saturation of a tap update left
out, bit 3 of the feedback step stuck at 1 and a clear that does not wait
for the rounds in flight. ``band_traffic`` catches the tap unit's band
loaded in every cycle (mutant 102 of the control draw, ``slot_delay[31]``
stuck at 1 as the load condition of ``u_taps.band``): 128 of the 512
compared symbols differ, all of slot 3. A test enable stuck at 0 on an
input buffer gate was set aside by the check, because it shows only when
``scan_en`` rises. Every run passes with each of the four survivors, all of
the draw over all modules. Reading the RTL, we found that they change
nothing that the ports show:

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
  samples ``W - 9`` to ``W - 1``. The timing loop's backlog rules keep the
  backlog between 4 and 8 after the start-up fill whatever the far end and
  the gains (the schedule section of the plan), so no input reaches it.
- The valid bit stuck at 1 in the load of the tap unit's sample register,
  which then also loads between slots. The filter uses it only for taps 2
  and up, two reads after its load, and the reads of a slot come in
  consecutive cycles, so the value used always comes from the same slot.
- Bit 3 of the reset value of slot 3's oldest decision, ``d(n - 3)``. That
  decision enters only the update of the second feedback tap, multiplied
  by the LMS error, which is 0 after reset. The first processed round then
  shifts it out, so the reset value never reaches a tap.

The fifth survivor of the earlier draw, the tap unit's band loaded in
every cycle, was a real fault. The last slot of a round then uses the band
of the next round if that round follows at once. The band changes between
two such rounds only when CTRL is written in traffic, and the window
discards the symbols of both. The fault shows later as slot 3's taps and
samples written to the new band by a round of the old one, with that
round's adaptation, in symbols that the model cannot give, and ``band_traffic`` now compares them with a pass
whose write waits for the drain (see the band write in traffic).

Open points
===========

These are not checked by the bench:

- Counter saturation at 0xFFFF, which no run reaches.
- A prototype write cut by a core reset, which the specification leaves
  open ("may have reached the memory").
- The symbols after a band write during the freeze after a window, and
  GUARD or FREEZE written during a switch. The flush sweep and
  ``short_guard`` make band writes during the freeze, and ``short_guard``
  writes GUARD during it, but they check only the status, the order of the
  symbols and, in ``short_guard``, that no symbol follows the write. Every
  case keeps GUARD and FREEZE at their reset values.
- A tap clear of the band that adapts while symbols flow. Every clear
  comes with the feed stopped, as the model assumes, and the clear in
  flight is of the band that is not in use.
- The equalizers' band across two rounds 64 cycles apart is checked by
  ``band_traffic`` at one write position, from band 0 to band 1, and
  against a second pass of the RTL, not against the model. Its write edge
  is set for the present pipeline (see the band write in traffic), and
  only the runs with ``BENCH_RTL_PROBES`` check that the write still falls
  between two rounds; sign-off's runs do not.
- The reset values of LOOP_KP and LOOP_KI, which the interface
  specification leaves to the timing loop section of the plan.
- The exact slot of an answer that waits behind passing traffic. The bench
  checks only that it comes after the traffic.
- Whether an unknown address or a write to a read-only register is
  answered at once. The interface specification does not say, so only the
  status is checked.
- Symbol values after a band write in traffic, against the model.
  ``band_traffic`` compares them with a pass whose write waits for the
  drain, from the 9th round after the window on. The flush sweep and the
  band write at the end of ``adapt_enable`` check only the order. The
  netlist band-switch runs compare every symbol with the RTL across 200
  switches, once with the feed
  stopped and ``sym_ready`` low before each write, and once in traffic at
  three corners, where the RTL replays the inputs that the netlist saw.
  Both take the RTL as reference, not the model, and both keep GUARD at 96
  with adaptation off.
- A delivery left incomplete at a band write, which the first samples
  after the window complete and whose round the control must discard. No
  run feeds samples after the window into such a delivery. ``short_guard``
  covers the rounds in flight at a short GUARD (0, 16 and 40) only for a
  feed that stops at the end of a delivery.
- The reset of the timing detector's previous late sample with the cases'
  prototypes. After a core reset the first processed round takes its early
  sample from the filter bank's start-up frames, which is 0 at the
  detector's 12-bit scale with those prototypes (we checked this in the
  model for the workload case), so a value left from before the reset is
  multiplied by 0. The last passes of ``core_reset`` check the reset with a
  flat prototype instead.
- The band select check and the last five runs in sign-off, which builds
  the bench without ``BENCH_RTL_PROBES`` and runs only the first twelve.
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
  equalizer section of the plan). A far end with every other subchannel
  idle does not help from reset. In the run of 2026-12-21,
  ``make model-idle-neighbours`` had 939 to 997 wrong decisions in
  every 1,000 on the even and on the odd subchannels, at 0 and at 600 ppm,
  and it stays a listed miss. ``make model-idle-neighbours-bad`` (all 16
  subchannels sending) failed on its decisions as it must. The causes are
  the closed eye at the reset taps and the slow LMS step, and at 600 ppm
  very likely also the loop's jitter through the derotation, which was
  estimated from its scatter and not separated (see Idle neighbours in the timing loop section
  of the plan). The bench was not run on these stimuli, which are not
  cases.
