=============
Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan. Each finding below was worked through as a
concrete case and checked against the plan and the PDK's data. The plan was
then changed as stated, and no requirement was eased. A finding is serious
where the block would fail a requirement or a target.

The first table holds the findings of the first review (R1 to R15). The
second holds the cases of a second reading of the plan (S1 to S6), each
worked through on the design as it then stood. The third holds the review
of the power changes (P1 to P8) against the power section of the
specification and the gated RTL. The fourth holds two metal-only changes
worked through the spare cells of release 1.4 before they were built (M1
to M6). The fifth holds a reading of the design mends of the round
spacing, the adaptation enable, the band switch at a short GUARD and the
ring bridge's resets (D1 to D5), worked through small simulations of the
control and ring units with a stand-in for the filter bank.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The polyphase outputs were rotated on odd frames, which is the
       even-stacked rule. With odd stacking the kernel changes sign every 32
       taps, so a tone at the centre of subchannel 0 came out 1, 1, -1, -1
       and the timing detector was biased.
     - serious
     - Odd-k products are subtracted in the MAC lanes, there is no input
       rotation, and output ``s`` of frame ``m`` is multiplied by
       ``(-1)^(sm) (-j)^m``.
     - Model check and bench runs on the ``tones`` case (``scan_capture``, ``registers``): a tone at each
       subchannel's centre gives a constant output.
   * - R2
     - At a 50 to 100 ppm offset the base point moves one way and, after two
       slips, the interpolator window is a whole symbol off the slot
       schedule. An extra symbol cannot be processed because the tap read
       port is full at ``EQ_TAPS`` = 14.
     - serious
     - ``clk_core``/64 is kept at or above the far end's symbol rate (up to
       600 ppm). Each subchannel has an elastic buffer of plus or minus two
       T/2 samples, one idle round follows every second slip (see S2), and a
       slip the other way drops one T/2 pair and is counted.
     - Bench runs ``slip_slow`` (600 ppm slow, three or more slips, exact
       symbols, rate at least 15.99) and ``slip_fast`` (100 ppm fast,
       counted drops, no corruption).
   * - R3
     - With ``sym_ready`` registered at its pin, the merge advances on the
       previous cycle's ready, so a falling ready loses the symbol shown and
       a rising ready repeats one.
     - serious
     - ``sym_ready`` drives the output registers' load enable and the FIFO
       read directly. It is the one input that is not registered first.
     - Bench run ``ready_random``: every symbol once, in order, against the
       expected file.
   * - R4
     - Identical partitions with a common reset and bus pick the same
       subchannels and slots.
     - serious
     - ``eq_index`` is tied per instance, and ``round_start`` reaches all four
       partitions through equal pipeline depth.
     - Every bench run compares each symbol's index with the expected
       order 0 to 15.
   * - R5
     - A short acknowledge during a core reset is caught by ``clk_ring`` only
       sometimes, and a ring reset in mid-handshake leaves a stale
       acknowledge for the next access.
     - serious
     - Core-in-reset flag synchronized into ``clk_ring`` (error answer,
       abort in flight), ring-side time-out, and each side waits for the
       other's signal low after its own reset.
     - Bench runs ``core_reset`` and ``ring_reset``: each reset alone in
       mid-traffic and mid-access, with an access in the first cycle after
       it ends.
   * - R6
     - AND, OR and MUX2 cells in the clock path make the low phase at the
       mux output 3.66 to 3.72 ns with no switch at all, against a
       3.75 ns target.
     - serious
     - The mux output stage and the scan bypass are matched NAND2 pairs,
       and the port-to-mux paths are inverter pairs. The switch run uses one
       delay per arc, and the static distortion is reported from timing.
     - Band-switch netlist simulation (``make band-switch``, 200 switches,
       placed netlist so far). The rise and fall report at the mux output is
       first-full-pass work.
   * - R7
     - During a band switch the ports stay live while the three muxes
       (ours, the front end's and the demapper's) change at different
       times, so symbols are lost or doubled and ADC samples are taken
       mid-change.
     - serious
     - From the band write until a guard count after the mux output
       resumes, ``adc_valid`` is ignored and ``sym_valid`` held low.
       Adaptation is frozen afterwards (see S3), and old-band symbols are
       discarded (see S4).
     - Bench run ``band_switch``.
   * - R8
     - With the port registers clocked 1 ns before the neighbours' 5.0 ns,
       hold on the east interface fails in silicon while sign-off passes.
     - serious
     - Every ``clk_core`` sink at most 5.0 ns late with OCV at the slow
       corner, the port register groups between 4.6 and 4.9 ns (mid of
       early and late).
     - Flat clock report of both levels on the flow's parasitics and on
       sign-off's (``make flat-timing``, ``make flat-timing-signoff``),
       judged in ``func_plc`` and ``func_tp``: latest sink and both port
       groups.
   * - R9
     - 5% derate on long unshared branches adds 0.38 ns, so 0.5 ns nominal
       skew becomes 0.88 ns against 0.7 ns.
     - serious
     - A shared spine carries most of the latency, with branches of about
       2.2 ns as a design aim. Skew, taken as the latest late arrival less
       the earliest early arrival less their common path's early-to-late
       spread, at most 0.7 ns, and nominal skew at most 0.45 ns.
     - Same flat clock report, with derates and common-path pessimism
       removal. The branch length is reported by the flow's clock report
       and not judged.
   * - R10
     - Equalizer tap memories are never initialized, so taps read X in
       simulation and random values in silicon.
     - serious
     - After reset and on a per-band clear, every tap is written (centre
       1.0, others 0) while input is ignored and the loop holds.
     - Bench runs from reset (symbols right from the first round) and
       ``tap_clear``, and the four-state reset simulation
       (``make reset-xcheck``).
   * - R11
     - A chain that leaves the mux synchronizers, clocked near the root,
       into ``clk_core`` registers clocked about 4 ns later fails hold by
       about 3 ns.
     - minor
     - A lockup latch wherever a chain leaves a register that is not on the
       ``clk_core`` tree.
     - scan_shift hold at sign-off (partition passed) and the scan shift
       simulation (``make scan-shift``).
   * - R12
     - Upright top memories have horizontal Metal4 supply stripes, parallel
       to Metal5, so Metal5 straps do not connect them.
     - minor
     - TopMetal1 straps per memory inside its pin windows, found by query.
     - Sign-off grid and ir checks at the top.
   * - R13
     - At 25 um2 a cell the first-cut partition would be 58% full.
     - minor
     - Die and partitions resized from the measured cell area at the first
       synthesis.
     - Floorplan check in CI (partition utilization).
   * - R14
     - ``mu`` can change between a symbol's two evaluations.
     - minor
     - Each subchannel latches the step and ``mu`` once per round.
     - The slip runs of R2.
   * - R15
     - The first slot after a switch can add an old-band update to
       new-band taps, or write a tap to the other band's words.
     - minor
     - The band travels with the tap address, and adaptation is frozen
       after the switch.
     - Bench run ``band_switch`` (taps of each band compared through the
       symbols after a round trip).

Second reading
==============

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A sample-clock offset leaves a carrier rotation that the interpolator
       does not remove. At 600 ppm subchannel 15 turns 3.35 degrees a
       symbol, which LMS with a one-symbol update delay cannot follow
       within a 256-QAM decision region.
     - serious
     - Each subchannel is derotated by ``(2s + 1)`` quarter turns per T/2
       sample of accumulated timing drift (the slips, plus ``mu``), from a
       sine table and a complex multiplier ahead of the equalizer. Idle
       rounds and dropped pairs move the base point with the far end's
       symbols, so they add no rotation.
     - Bench run ``slip_slow`` with exact symbols on every subchannel.
   * - S2
     - Idling a whole round at every slip consumes one sample fewer than
       arrive, so the elastic buffer overruns at the third slip and the
       rate falls to 15.98.
     - serious
     - The buffer absorbs the first slip, and a round is idled only when
       the base point has moved two T/2 samples, so one idle round follows
       every second slip.
     - Bench run ``slip_slow`` (rate figure and exact symbols over three or
       more slips).
   * - S3
     - Nine symbol periods of freeze after a band switch are too short. The
       prototype, interpolator, feed-forward line, update delay, feedback
       and buffer lag hold old-band data for about 24 periods.
     - serious
     - The freeze is a register (``FREEZE``, 24 rounds after reset), derived
       in the specification from the memories in series at ``EQ_TAPS`` = 14.
     - Bench run ``band_switch``.
   * - S4
     - With the demapper holding ``sym_ready`` low and the FIFO full, a band
       switch delivers up to 17 old-band symbols after the demapper has
       changed band.
     - serious
     - The band write discards the output register, the FIFO and the
       symbols still in flight. The interface specification states that a
       band switch cancels a pending symbol.
     - Bench run ``band_switch`` (ready held low at the write).
   * - S5
     - After a ring time-out, a late acknowledge of the old access completes
       the next one, so a write is lost but reported done.
     - serious
     - After a time-out the request stays held with its address and data,
       and new accesses are answered with an error until the old
       acknowledge has risen and fallen, or a core reset has cleared it.
     - Control unit bench (late acknowledge) and bench run ``ring_timeout``
       (a late acknowledge held across a second clock stop).
   * - S6
     - In scan capture, ring-domain registers clocked early launch into
       ``clk_core`` registers through functional logic with no lockup latch,
       and no analysis times that path.
     - serious
     - A capture-mode analysis (``scan_mode`` 1, ``scan_en`` 0, ``clk_scan``
       on every tree) without the functional hold exceptions, with hold
       closed on those crossings.
     - Not built yet. The rule is in the specification, and the capture
       analysis is first-full-pass work.

Power changes
=============

The reader had the specification with its power section, the breakdown of
run 56 and the gated RTL of both levels, and compared the old and the gated
RTL cycle by cycle over every bench run (identical traces at the ports).
P5 and P6 were found when the gated RTL was first laid out (run 58).

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - Registers with an asynchronous reset behind a clock gate take no
       edge while the reset is low. In a two-state start with the reset low
       from time zero there is no falling edge either, so they keep their
       random start values: ``registers`` with seed 5 read ``SLIP_DROPS``
       3,223 after reset, and the timing loop started from a random
       integrator. Sign-off's gate-level runs start from random states.
     - serious
     - Every gate of the top whose registers have an asynchronous reset
       opens while that reset is low; the partition's gates
       already did.
     - The reader's runs of ``registers`` and ``workload`` with seeds 5 and
       6 on the fixed RTL, the project bench, and sign-off's ``gatesim`` on
       both gated netlists from random starts (run 59).
   * - P2
     - The bench's twelve runs take 76 s against the 40 s of the
       verification notes, because the simulator models each gate cell
       (29 s with a behavioural gate in the same harness).
     - serious
     - Open: a behavioural body of ``clock_gate`` for simulation needs the
       equivalence and sign-off's ``rtl`` check to accept the split.
     - Listed in ``signoff/pending`` (``bench-time``).
   * - P3
     - The power section credited the timing loop's gains with an operand
       saving, but their operands already held between rounds.
     - minor
     - The section now names only the Farrow pair, the tap update and the
       Farrow read entry.
     - None needed.
   * - P4
     - Several commit messages of the gating give clock-pin savings above
       what run 56's fit allows (merge 2.3 against at most 1.85 mW, timing
       loop 3.4 against at most 2.68 mW).
     - minor
     - The figures in the specification and the run records are the
       fit's; the commit messages stand as written.
     - The top's power check (run 59).
   * - P5
     - One gate for the four strip stages, one for the eight MAC lanes and
       one for each return stage drove registers spread along a partition
       edge or over the MAC array, so their branches ran 2.7 to 4.3 ns below
       the hub and the top's insertion reached 5.3 ns, over the 5.0 ns limit.
     - serious
     - The strip stages beside the partitions stay on the free clock, and
       each MAC lane has its own gates.
     - The top's clock report at the tree and route stages (run 58).
   * - P6
     - Gating the merge's output registers moved the ``sym_`` port
       registers out of their 4.6 to 4.9 ns window (4.42 ns at the route
       stage).
     - serious
     - The ``sym_`` port registers stay on the free clock.
     - The top's clock report and flat timing's port windows.
   * - P7
     - The sample store's 96 lane sample registers shared one gate, whose
       branch spread over the MAC array like those of P5: the latest
       ``clk_core`` sink came to 5.258 ns (run 58).
     - serious
     - A gate for each lane's sample register.
     - Flat timing's insertion check (run 59: 4.919 ns).
   * - P8
     - The capture words of the stores and the merge FIFO's entries were
       arrays with a gated clock for each element. Sign-off's ``rtl`` check
       of the top took each for a memory that it could not map and failed
       without a compare, and its mutant check could not try the survivors
       for equivalence.
     - serious
     - Each word or entry is a register of its own in its generate block.
     - Sign-off's ``rtl`` and ``mutants`` checks of the top (run 59).

Metal-only changes through the spares
=====================================

The reader had the spare cells section of the specification, the RTL and
the trial layout of the release 1.4 spares (both levels routed, before the
release build), and had no part in the spare design. Two changes were
planned on that layout as metal-only fixes and were not built. The first
adds a 2-bit field in bits 4 and 3 of ``CTRL``, written and read over the
ring like ``ctrl_adapt_en`` and used by one AND term for each bit in the
control unit's ``clk_core`` logic. The second resets both step fields of
the partition's ``round_config`` (``eq_control``) to 8, as the control
unit's own step registers reset, so the register resets to ``10'h088`` in
place of 0. Distances are Manhattan, between cell origins in the trial
layout's DEF.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - A spare flop takes the reset net of most registers of its fence and
       clock, not of its neighbours. In the control fence 700 of the 1,006
       ``clk_core`` registers (the timing loop) are on region reset copy 2,
       so ``spare_flop_6`` and ``spare_flop_7`` at the control unit's
       registers join copy 2 through ``load_slew9244``, from a multiplexer
       500 to 600 um to the east. All 20 registers nearest each of them, and all
       231 of ``u_core_ctrl``, are on copy 1. Both copies release on the
       same edge, so the new field still resets with its neighbours, but the
       fix netlist gives a control unit register another reset net than the
       RTL does, and the proof against the RTL must show the two copies
       equal.
     - minor
     - A spare takes the reset net of most of its 20 nearest registers
       with a reset on its clock (``spare_flop_reset_neighbours``).
     - On run 61's top, each of the 66 spare flops with a reset is on the
       reset that most of the 20 nearest registers of its fence use (the
       five of ``mac_south`` are tied high).
   * - M2
     - A spare flop hangs on the clock ahead of the gates, so each bit of a
       written field needs a multiplexer as its hold loop, and its read
       term needs a NAND2 and an OAI21 (ORed into the data of
       ``bridge_rdata`` at the AOI output that is already there). A group
       has one of each, so the 2-bit field takes two groups. Only
       ``spare_55`` lies within 100 um of the ``CTRL`` logic (40 um from
       the write enable, 42 um from ``spare_flop_7``). The second,
       ``spare_59``, is 194 um from the write enable and 191 um from
       ``spare_flop_6``, and the next, ``spare_63``, 315 um.
     - minor
     - A group is placed beside each spare flop (71 at the top and 39 in
       the partition). The top keeps its spread groups except in fences
       that now have a flop's group, and the partition's spread groups
       fall from 46 to 20 to hold its utilization within a point of
       52%.
     - On run 61's layouts every spare flop has a spare multiplexer within
       47.2 um (top) and 39.3 um (partition), 27.8 and 26.9 um at the
       median. The walk-through was not repeated.
   * - M3
     - The control fence's ten ``clk_core`` spares follow its registers,
       most of which are the timing loop's. Only ``spare_flop_7`` (20 um
       from the ``CTRL`` write enable) and ``spare_flop_6`` (171 um) stand
       among the control unit's registers, and the 2-bit field takes both.
       A third bit would take ``spare_flop_8`` at 394 um, and a new 16-bit
       register like ``GUARD`` could not be added, because the fence has
       ten spares in all.
     - minor
     - The control unit (``u_core_ctrl``) counts apart from its fence and
       gets at least four spare flops among its registers
       (``spare_flop_units``), and the rest of the fence keeps eight.
     - Run 61's top: ``spare_flop_24`` to ``spare_flop_27`` stand 4 to
       10 um from control unit registers, and ``spare_flop_8`` 47 um. The
       distance to the ``CTRL`` write enable itself was not measured.
   * - M4
     - The specification gives the inverter for a changed reset value (data
       and output of the register inverted) and the tie-high cell for a
       reset value. In the partition the reset is synchronous and folded
       into the data logic. The data of ``round_config[3]`` is the inverted
       output of an AOI whose select terms are both low while ``rst_n`` is
       low, so inverting the data and output leaves the reset value as it
       was, and a constant does not serve. A bit that resets to 1 needs its
       data ORed with the inverted ``rst_n``, which is one NAND2 on the AOI
       output and ``rst_n`` (or an AOI21 or OAI21 with its third input left
       on the tie net). ``rst_n`` and its inverted copies reach only
       y = 11 to 673 um of the 988 um high partition, and a register lies up to
       515 um from them (median 107 um).
     - minor
     - The specification names, for the partition, a NAND2 on the inverted
       data and ``rst_n`` (reset value 1) and a NOR2 on the inverted data
       and inverted ``rst_n`` (reset value 0), with a spare buffer for a
       long ``rst_n`` tap. The inverter pair stays for the top's
       asynchronous resets.
     - The specification's spare cells section. No fix netlist was built
       or proved.
   * - M5
     - The specification's equivalence paragraph covers unused spares only
       (no compare point, 3,892 of 3,892 registers). After the ``CTRL``
       fix, ``spare_flop_6`` and ``spare_flop_7`` are registers of the
       design, and nothing states how the proofs pair them with the RTL's
       new field, whose name they do not carry.
     - minor
     - The specification states that a fix renames each spare it uses to
       its RTL register's name before the proofs run, with the register
       count raised by the spares used.
     - The specification's spare cells section. No fix netlist was built
       or proved.
   * - M6
     - The ring bridge's exceptions are set by clock (a 7.5 ns bound
       without hold from ``clk_ring`` to ``clk_core`` and back), so they
       cover every path between the two clocks. The ``CTRL`` field adds no
       crossing, because its data and enable come from the bridge's held
       fields on ``clk_core`` and its read value leaves through
       ``bridge_rdata``. A fix that joined the ring clock's spare
       (``spare_flop_68``, beside ``u_ring_port``) or another ring register
       to ``clk_core`` logic directly would pass timing with no
       synchronizer and no report.
     - minor
     - Not taken. Sign-off's crossing check names each crossing by its
       launching registers (``bridge_req``, ``bridge_ack``, the held
       ``bridge_`` fields and the answer fields), so a path from any other
       ring register into ``clk_core`` logic is a crossing without a
       scheme and fails it, whatever the bound says. The clock-wide bound
       stays.
     - Sign-off's ``crossings`` check on every fix netlist.

Both changes can be made on the trial layout. The ``CTRL`` field takes
``spare_flop_7`` (bit 3) and ``spare_flop_6`` (bit 4), and the multiplexer,
NAND2, OAI21, AOI21 and inverter of ``spare_55`` and of ``spare_59``. The
flops stand on leaves of the control fence's ``clk_core`` tree ahead of
every gate, as the ``CTRL`` registers do, so a multiplexer on the write
enable (output of ``_26100_``) holds them. They keep their places in the
chains (``freeze[8]``, ``spare_flop_7``, ``freeze_count[5]`` and
``guard_count[6]``, ``spare_flop_6``, ``guard_count[9]``) and their
neighbours' ``scan_en`` nets, so the chains shift through them as before
while their outputs also drive the new logic. The field resets to 0
through the flops' own reset pins. In the trial parasitics at the slow
corner the write enable arrives 3.25 ns after the clock, and the read path
into ``bridge_rdata[3]`` has 3.34 ns of slack, so about 2.5 ns remain with
the 190 um connections to ``spare_59``.

The ``round_config`` change takes ``spare_3_nand2_2`` for bit 3 and
``spare_3_a21oi_1`` for bit 7, in place of the inverters ``_33677_`` and
``_33685_``, with ``rst_n`` from the output of ``_31915_``. It needs no flop
and no clock change, because the register's clock gate opens while ``rst_n``
is low. The two gates of ``spare_3`` are 72 and 86 um from their registers,
113 and 145 um from the AOI outputs and 70 um from the ``rst_n`` copy. The
slowest paths into these inputs start at the ``rst_n`` port and have 3.41
and 3.38 ns of slack, so about 3 ns remain with 250 to 300 um of new wire
for each bit. The change adds no crossing. It is made once in the partition
for all four copies, and the top then needs the partition's new timing
views.

Nothing was built. The fix netlists were not written, routed or proved
equal to changed RTL. The slacks come from a slow-corner analysis of the
trial layout without sign-off's derates, and the new wires are estimated
from distance. The write enable, address match and read qualifier that
the ``CTRL`` fix taps were identified from the netlist's structure only.
Hold, scan capture and the don't-touch marks, which the DEF does not
carry, were not checked.

Design mends
============

The reader had the specification, the RTL and the commits of the four
mends, and had no part in them. The cases ran in small benches of the ring
port, ring node, control unit, bridge and reset synchronizers, with a
stand-in that delivers a round 99 cycles after its last sample.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - A write of GUARD is taken, and ``rst_core_n`` falls 10 ns before the
       node's next ``clk_ring`` edge and rises 15 ns later. The node still
       sees the core up on the next two edges, accepts the request and
       raises it. The core side leaves reset, sees the request low, leaves
       ``DISARMED``, then sees it rise and makes the write. The node then
       sees the reset and answers status 2, but GUARD reads the written
       value, not its reset value. The interface's table says that a
       register write in flight at a core reset is undone by it.
     - serious
     - The node and the core side keep a link that the node closes while it
       sees the core in reset. The core side stays in ``DISARMED`` until it
       has seen the link closed and open again with the request low, so a
       request raised before the node saw the reset is never taken.
     - ``core_reset_short``.
   * - D2
     - ``clk_core`` stops right after the first stage of the core side's
       request synchronizer has caught a request A, before the core side
       takes it, so ``bridge_idle`` stays high. A times out, the ring is
       reset, and a request B is raised because the node sees the core
       idle. When the clock returns, the stale stage passes A's request on
       and the core side takes B's fields, cancels, and then serves B
       again: a PROTO_DATA write lands in two words. The time-out section
       says that a new access waits until the core side is idle and that a
       late acknowledge never completes a later access.
     - serious
     - The link also closes on a ring reset and opens only once the core
       side has answered the closure by a low ``bridge_idle``, which a core
       side with a stopped clock cannot give. B is raised only after that,
       so a stale synchronizer stage can start only the access whose fields
       still stand (A, once).
     - ``proto_double_write``.
   * - D3
     - With FREEZE = 0, or a short GUARD and a small FREEZE, a round that
       took samples before a band write is delivered after the window with
       the new band and the enable on, so the loop and the 16 subchannels
       adapt on old samples while the merge discards its symbols. Band
       switch step 6 says that such a round is frozen.
     - serious
     - The control unit's enable is also low while a stale round is
       delivered.
     - The bench's short-GUARD checks.
   * - D4
     - Both resets are low and ``rst_ring_n`` is released first. The node's
       core-up flags start from their ring-reset value, so the first
       request served is accepted and answered with status 2 four edges
       later, not at once.
     - minor
     - The interface states this case.
     - Reading only.
   * - D5
     - With ``rst_core_n`` falling 1 ns before a ring edge, a request on
       the first edge after the fall becomes an access answered with status
       2, and one on the second edge is answered at once. The documents said
       the first or second edge.
     - minor
     - The interface gives the first edge, or the second where the
       synchronizer resolves late.
     - Reading only.

The other cases held: round spacings of 64 to 66 cycles on the Farrow pair,
the detector's products and widths, its clock gates in scan mode, a write of
``adapt_en`` in the cycle of a delivery, a band write in the cycle of a
delivery and with three rounds open, a second band write during the
freeze, the round count at the fastest sample rate and when ``fb_run``
falls, the merge's enable dip with symbols in the FIFO, the bridge's
fields without reset in a four-state run, the time-out with the core never
idle, a ring reset while the acknowledge is high, and the register access
latency.
