Control
-------

The control units choose the core clock, carry register accesses from the
ring into ``clk_core`` and sequence the band switch. The clock mux
(``clock_mux``) builds ``clk_core`` and the ring domain clock, the ring node
(``ring_node``) runs on ``clk_ring``, and ``core_ctrl`` holds the registers,
the core side of the bridge and the band-switch sequencer. What they show
at the block's ports is in the interface specification. This section gives
their structure and the choices behind it.

Clock mux
~~~~~~~~~

The mux gates each PLL output with its own enable and joins the two gated
clocks. Each enable is made in its own source's domain: the request passes
two flops (``cdc_sync``) on the rising edge and then a register on the
falling edge, so an enable changes only while its clock is low. The
requests are cross-coupled, so a source is only requested while the other
one's enable is low:

- ``plc_request = !(select & rst_n) & !tp_enable``
- ``tp_request = (select & rst_n) & !plc_enable``

The old source therefore stops within two rising edges and one falling
edge of its own clock, and the new one starts the same way after that. In
the unit bench the output stayed low for at most 42.5 ns during a switch.
``select_active`` is ``tp_enable`` through two flops on ``clk_core``, so it
shows the new source from the second edge of the new clock.

The cross-coupling only protects one move at a time. If the select moved
back before the mux had settled, both synchronizer chains could hold a
request and both enables could be high together. We therefore let the
select move only once ``select_active`` has followed the previous move
(the sequencer rejects a band write inside the window), and a core reset is
the only other way the select changes.

Reset and the mux
^^^^^^^^^^^^^^^^^

``rst_core_n`` (the raw pin) forces the request towards ``clk_plc`` and
clears only the ``clk_tp`` synchronizer. Neither falling-edge register is
reset. A core reset thus turns into an ordinary switch to ``clk_plc``:
``tp_enable`` falls at the next falling edge of ``clk_tp``, ``clk_plc`` is
enabled after that, and ``clk_core`` runs during the reset, so the strip
pipelines fill with the reset value and the partitions see their
synchronous reset. Because no enable is cleared asynchronously, a reset
never cuts a clock phase short. At power-up the enables are unknown until
the clocks have run for about three cycles with ``rst_core_n`` low.

Duty cycle
^^^^^^^^^^

Each edge from a clock pin to ``clk_core`` passes three matched pairs of
cells, each pair giving one rise and one fall:

.. list-table::
   :header-rows: 1

   * - stage
     - instance
     - cells
   * - pin buffer
     - ``u_plc_buffer``, ``u_tp_buffer``, ``u_scan_buffer``
     - two ``sg13g2_inv_2``
   * - glitch-free output stage
     - ``u_output`` (gates ``u_gate_a``, ``u_gate_b``, join ``u_join``)
     - three ``sg13g2_nand2_2``
   * - scan bypass
     - ``u_scan_bypass`` (``u_or`` inside it)
     - three ``sg13g2_nand2_2``

The first NAND of each pair drives one input of the join NAND and nothing
else, so both have equal loads. The join of ``u_scan_bypass`` drives
``clk_core``. The enables reach ``u_output`` in the low phase of their
clock, which static timing checks as clock-gating checks on the two gate
cells. The test muxes ``u_plc_sync_clk``, ``u_tp_sync_clk`` and
``u_ring_clk`` are built the same way (``clk_mux2``) and put ``clk_scan`` on
the synchronizers and on ``clk_ring_int`` when ``scan_mode`` is high.

Ring node
~~~~~~~~~

The pin registers of the ring are in ``top_ring_port``. The node sits
between them and decides each slot in one cycle, so a passed-on packet
spends two edges in the block. The node's state is:

.. list-table::
   :header-rows: 1

   * - register
     - meaning
   * - ``active``
     - an access owns the bridge, its request is raised or will be
   * - ``answered``
     - that access was already answered by the time-out
   * - ``draining``
     - the late acknowledge of a timed-out access has come, waiting for it
       to fall
   * - ``response_*``
     - the access from the accepting edge on, then its response waiting for
       an empty slot
   * - ``timer``
     - ring cycles since the request was taken
   * - ``bridge_req``, ``bridge_write``, ``bridge_addr``, ``bridge_wdata``
     - the handshake, loaded as the request rises and held until the next
       request rises
   * - ``bridge_open``
     - the link to the core side is open

The node is busy while ``active``, ``draining`` or a waiting response is
set. The request is raised only on an open link, while the synchronized
acknowledge is low and the synchronized ``bridge_idle`` of the core side
is high. The response data and status are taken from the core side in the
cycle in which the synchronized acknowledge is first high. They have been
held for two edges by then.

The link closes on a ring reset and while the node sees the core in reset.
It opens again once the synchronized ``bridge_idle`` is low. The core side
drives ``bridge_idle`` high from its reset until it has seen the link
closed, low from then until it is armed again, and low while it runs an
access, so the node opens the link only after the core side has answered
the closure, or while it finishes an access. Both synchronizers reset to
high, so only a low that the core side drives opens the link, and a request
is raised only once the real acknowledge has been seen low. A core side
whose clock stopped in its idle state, or just after its reset, keeps the
link closed until its clock runs again. A new access then waits, or times
out with status 3. A core side that was stopped in mid-access finishes that
access first, without an acknowledge.

``bridge_write``, ``bridge_addr`` and ``bridge_wdata`` have no reset. The
core side can take them on a ``clk_core`` edge after a ring reset has
cleared the request, while its synchronizer still shows the request high,
so a reset that cleared them could turn the access into another one. They
are copied from ``response_*`` on the edge that raises the request, on
an open link while the core side is armed and idle with the request seen
low, so they never change while the core side can take them. The link
matters for a core side whose clock stopped just after its synchronizer
caught a request. Its ``bridge_idle`` stays high, and without the link the
node would raise the next request after a ring reset, so that the stale
synchronizer stage would start an access with the new request's fields.

Core in reset
^^^^^^^^^^^^^

The pin clears one flop (``core_released``) at once, and that flop is set
again on the next ``clk_ring`` edge with the pin high, so a reset shorter
than a ring cycle is still caught. The node's logic sees it only through a
two-stage synchronizer and one more flop, which the ring reset sets to
"core up". The flag ``core_up`` is the AND of the last two, so it falls on
the second edge after the pin falls and rises on the fourth edge after the
pin rises, at least 150 ns later.

While the flag is low the node answers requests with status 2, aborts an
access that has not been acknowledged, drops its request and closes the
link. A request taken in the two edges before the flag falls is accepted
and then aborted, so it is answered once, with status 2, in the first
empty slot. The node may even raise that request before it sees the
reset, after the core side has left a reset shorter than a ring cycle.
The core side never takes it, because it stays in ``DISARMED`` until it
has seen the link closed, which happens only as the node drops the
request.

Time-out
^^^^^^^^

A register access is answered 6 or 7 edges after the request. A prototype
access adds the filter bank's access time, a few ``clk_core`` cycles, and
the clock gap of a band switch adds at most 42.5 ns, one edge. We set the
time-out to 64 ring cycles (3.2 us), about eight times the longest normal
access, which still keeps a ring master that polls a dead ``clk_core`` from
waiting long. When the request was never raised (the previous acknowledge
is still high), the access is dropped at the time-out. When it was raised,
it stays raised, and the node stays busy until the late acknowledge has
risen and fallen.

Core side
~~~~~~~~~

``ctrl_bridge`` synchronizes ``bridge_req`` and ``bridge_open``, both
with reset value high, and runs four states:

.. list-table::
   :header-rows: 1

   * - state
     - action
   * - ``DISARMED``
     - after a reset, or when the link was seen closed; wait until the
       link has been seen closed and then open, with the request low
   * - ``IDLE``
     - on a closed link, go to ``DISARMED``; on a request, capture write,
       address and data and start the access
   * - ``BUSY``
     - wait for the access to finish, then raise the acknowledge with data
       and status
   * - ``ACKED``
     - hold the acknowledge until the request falls

``bridge_idle`` is high in ``IDLE`` and in ``DISARMED`` until the link has
been seen closed since the reset, and low otherwise. If the request falls
while the access is in ``BUSY``, the ring side was reset. The access still
finishes (a register write takes effect), but no acknowledge is raised.
When the access ends, or the acknowledge falls, the bridge goes to
``DISARMED`` if it has seen the link closed meanwhile, and to ``IDLE``
otherwise. The node opens the link after its reset only once
``bridge_idle`` is low, and raises a request only once it is high again,
so the core side always sees the request fall, also when ``clk_core``
stood still through the ring reset. An acknowledge that comes after a ring
reset therefore belongs to the request that the node raised after it.

A register access finishes in the cycle it starts. An access to
PROTO_DATA issues ``proto_req`` in the next cycle and finishes with
``proto_done``. It is accepted only while ``fb_run`` and ``fb_running`` are
both 0, so ``proto_req`` is never issued while the filter bank reads its
taps. The three status counters are ``ctrl_counter`` instances that stop at
0xFFFF.

The bridge's captured write, address and data (27 flops) are clocked only
when a request is taken, and its read data and status (18 flops) only when
the acknowledge rises. The read data and status have no reset. The ring
side can take them on the edge after a core reset has cleared the
acknowledge, because the acknowledge reaches it through two flops, and the
flag that tells it of the reset is two edges late as well. A status counter is clocked only on an event below
0xFFFF and the sequencer's two 16-bit counts only when they load or step.
Each group has its own clock gate (``clock_gate``) with ``scan_en`` on its
test input. GUARD, FREEZE, LOOP_KP and LOOP_KI stay on the free clock,
because their reset values are not 0. A gated flop with such a value would
take it in a two-state simulation only from a falling edge of its reset,
and the testbench starts with the reset already low.

The merge sits in the east strip, 3.7 mm away, so its controls leave
``core_ctrl`` from launch registers that drive nothing else:
``merge_flush``, ``merge_enable`` and ``merge_round_start`` repeat
``sym_flush``, ``sym_enable`` and ``round_start`` one cycle later, except
that ``merge_enable`` is also low with the ``round_start`` of a stale round
(see the band-switch sequencer). The merge's ``fifo_drop`` lands in
``fifo_drop_landed`` before it reaches the counter, so FIFO_DROPS counts a
drop one cycle later than the pulse at the port. ``sym_flush`` and
``sym_enable`` keep their timing at the port.

Band-switch sequencer
^^^^^^^^^^^^^^^^^^^^^

``ctrl_switch`` starts on an accepted CTRL write with a new band and loads
GUARD and FREEZE into its counters, so a later write of them counts from
the next switch. With ``w`` the cycle of the write:

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - ``w + 1``
     - window opens: ``adc_enable`` and ``sym_enable`` low, ``sym_flush``
       high for one cycle, CTRL.band, ``cfg_band`` and ``fb_band`` new
   * - ``w + 3``
     - the merge discards its output register and FIFO (the flush passes
       two register stages on its way to the east strip)
   * - ``w + 4``
     - ``band_select`` follows, so the old clock still runs when the
       discard lands
   * - ``m``
     - first cycle with ``select_active`` equal to the new band
   * - ``m + GUARD + 1``
     - window closes: ``adc_enable`` and ``sym_enable`` high
   * - after the FREEZE-th ``round_start``
     - freeze ends, rounds delivered from then on adapt with CTRL.adapt_en

``cfg_adapt`` is low through the window and the freeze. Round starts during
the window are not counted. The loop and the partitions take ``cfg_adapt``
once a round, in the cycle in which the round's delivery completes (see the
round schedule). A round whose delivery completes after the band write is
therefore frozen in the loop and in every partition, and so is every round
up to the FREEZE-th round start after the window. The next round adapts
again if ``adapt_en`` is set. A round delivered before the write keeps the
old band and its own enable, even when its ``round_start`` comes after the
write. A second band write during the window is rejected (status 1), because
it would move the mux select before the mux has settled. A band write during
the freeze starts a new switch. Every other register access is served as
usual during a switch.

A band write also discards every round that has taken a sample by the
cycle of the write. The window covers such a round when its ``round_start``
comes while the window lasts. A delivery completes about 100 cycles after
its last sample, so with a GUARD below about 100 cycles a whole round of
old samples can start after the window, and a round that the first samples
after the window complete always does. ``core_ctrl`` therefore follows the
rounds in flight:

.. list-table::
   :header-rows: 1

   * - register
     - flops
     - meaning
   * - ``round_samples``
     - 5
     - samples that the filter bank has taken of the open delivery
   * - ``rounds_open``
     - 2
     - rounds begun and not yet delivered, at most 3 at full rate
   * - ``stale_count``
     - 2
     - rounds open at the last band write that are still to be delivered
   * - ``stale_round``
     - 1
     - the round delivered last is stale

At the write ``stale_count`` takes ``rounds_open``, and each of these
rounds is marked stale at its delivery. The write itself marks a round
delivered in its own cycle or one that waits for its ``round_start``.
``merge_enable`` is low with the ``round_start`` of a stale round, so the
merge drops the round as one that opened with the output disabled. No
symbol waits at the output then, because every earlier round is stale or
flushed, and every later one starts after it. The partitions and the loop
process a stale round as usual, so the write counts, the backlog and the
freeze count do not change. ``fb_run`` low clears the counts, because the
filter bank then drops the frames it holds.

Verification
~~~~~~~~~~~~

Two unit benches in ``tests/units/control`` run in Verilator with the
kit's cell models, which have no delays. ``run.sh`` builds both and runs
them for the seeds given (1, 2 and 3 by default). Each run prints one
``PASS`` or ``FAIL`` line. Build products go to ``$BUILD_DIR``.

``tb_clock_mux`` drives the mux from a ``clk_core`` register, as the
sequencer does, with the sources at random phase. It checks that the
enables are known at the end of the power-up reset, makes about 400
switches with a core reset at a random point in every tenth, measures
every high and low phase at ``clk_core`` against 3.75 ns, and checks the
scan bypass and the ring test mux.

``tb_control`` connects the pin registers, the ring node, ``core_ctrl``,
the mux and both reset synchronizers as in ``fmtrx``, except
``bridge_idle`` and ``bridge_open``, which it leaves open, so on the
present RTL the link never opens (see below). It
has a stand-in for the filter bank's prototype port (1 to 6 cycles per access), random
status events and round starts. It checks every slot on the ring (passed
on unchanged, an answer at once, or an empty slot that carries the waiting
response) and each response against a register model. It covers:

- every register, unknown addresses, writes to read-only registers, the
  tap clear and its rejection while busy, prototype loads and reads, and
  their rejection while the filter bank runs
- a second request 0 to 9 slots behind the first
- saturation of a counter
- about 30 band switches, with the window and freeze timing checked cycle
  by cycle, and a band write, a same-band write and other accesses inside
  the window
- the time-out with ``clk_core`` stopped in each band, the exact answer
  edge, the status 1 answers while the late write is open and the late
  write taking effect after the clock returns
- 30 core resets in mid-access, 20 short (1 to 6 ns) core resets right
  after the request rises, and requests on edges 1 to 6 after a core reset
- 30 ring resets in mid-access with a request on the first edge after each
  reset, a request on the edge before that, and a ring reset while the
  core holds its acknowledge with ``clk_core`` stopped
- 400 random accesses with 60% background traffic and random core resets,
  ring resets and band switches

.. list-table::
   :header-rows: 1

   * - bench
     - seeds
     - result
     - figures
   * - ``tb_clock_mux``
     - 1 to 40
     - pass
     - 392 to 399 switches and 40 core resets per seed, shortest high and
       low phase 3.75 ns (the ``clk_plc`` half period), longest low phase
       42.5 ns
   * - ``tb_control``
     - 1
     - fail, did not finish
     - stopped after 20 minutes

On the RTL before the link handshake, ``tb_control`` seed 1 failed with 6
errors: requests taken on one of the two edges after ``rst_core_n`` fell,
which the bench expects answered at once with status 2, while the node
accepts them and answers them with status 2 as accesses in flight once the
flag has fallen. It then counted 1,048 accesses and 35 switches, register
accesses answered in 6 or 7 edges on an idle ring, the time-out answer at
66 edges and the core side ready at most 169.7 ns after ``rst_core_n``
rose. On the present RTL it does not finish, because the open
``bridge_idle`` and ``bridge_open`` keep the link closed and the core side
disarmed. Seeds 2 and 3 were not run. The bench stays as it is.

We also ran hand-made faults in a scratch copy of the RTL, 12 in the ring
node and ``core_ctrl`` and 3 in the mux. The benches failed on 10 of them.
The five that passed do not change what the ports show while the clocks
run:

- the ring node's acknowledge synchronizer reset low, and ``draining``
  cleared without waiting for the acknowledge to fall, which are both
  covered by the rule that a request is raised only while the synchronized
  acknowledge is low
- ``ctrl_bridge`` acknowledging an access whose request fell, because the
  ring side waits for that acknowledge to fall after its reset
- the ``clk_tp`` request without its interlock, because ``clk_plc`` is the
  faster clock and always stops first, and the ``clk_plc`` enable register
  fed straight from its request, which only shortens the switch in a
  simulation without metastability

Without the interlock on the ``clk_plc`` side, the phase check failed at
once with low phases of 0.4 to 3.7 ns.

In the four-state simulator the mux enables start unknown, and they were
known by the end of the 200 ns power-up reset. The bridge's request fields
and answer have no reset, so there they stay unknown until the first
access, and ``tb_control`` checks them as outputs out of reset. Neither
bench has been run in the four-state simulator on this RTL, and ``run.sh``
runs Verilator only.

The benches do not model metastability or cell delays. The duty cycle and
the phase widths with real delays come from static timing and the
band-switch run on the routed netlist, which are not part of these
benches.
