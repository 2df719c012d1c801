=========================================
Melonite-FMTRX interface specification
=========================================

The block ``fmtrx`` takes 12-bit ADC samples on its west edge, turns them
into soft symbols for 16 subchannels and hands these to the demapper on its
east edge. Both edges run on ``clk_core``, the output of a glitch-free mux
that selects ``clk_plc`` (power-line band) or ``clk_tp`` (twisted-pair
band). Software reaches the block over a register ring on the north edge,
which runs on ``clk_ring`` and crosses into ``clk_core`` through a
handshake. This note gives what the testbench and the neighbouring blocks
see at these ports. The internal structure is in the plan.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - port
     - frequency
     - use
   * - ``clk_plc``
     - 133.33 MHz (7.5 ns)
     - PLL output A, drives ``clk_core`` in the power-line band
   * - ``clk_tp``
     - 70.656 MHz (14.153 ns)
     - PLL output B, drives ``clk_core`` in the twisted-pair band
   * - ``clk_ring``
     - 20 MHz (50 ns)
     - register ring
   * - ``clk_scan``
     - 25 MHz (40 ns)
     - every register when ``scan_mode`` is high
   * - ``rst_core_n``
     - asynchronous
     - resets everything on ``clk_core``, active low
   * - ``rst_ring_n``
     - asynchronous
     - resets the ring node, active low

All four clocks are asynchronous to each other. ``clk_plc`` must run
during a core reset and when it ends, and both PLL outputs must run during
a band switch, because the mux synchronizes its select in each source's
domain. At other times the output that does not drive ``clk_core`` may
stop.
``clk_core`` itself is not a port. It stops for a gap of at most 45 ns at
each band switch (see below).

Each reset is asserted asynchronously and released on the second rising
edge of its clock after the pin rises. In this note "the reset ends" means
that edge.

Ports
=====

Port delays count from the mean arrival of ``clk_core`` at the port
registers, which is balanced to the same 5.0 ns insertion delay as the
front end and the demapper. The first figure of a pair is for
``func_plc``, the second for ``func_tp``. Every input except ``sym_ready``
is registered at its pin, and every output comes from a register.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - timing
   * - ``adc_sample``
     - in
     - 12
     - ``clk_core``
     - input delay 3.0 / 5.7 ns, at least 0.5 ns
   * - ``adc_valid``
     - in
     - 1
     - ``clk_core``
     - as ``adc_sample``
   * - ``sym_valid``
     - out
     - 1
     - ``clk_core``
     - output delay 3.4 / 6.4 ns, at least 0 ns
   * - ``sym_index``
     - out
     - 4
     - ``clk_core``
     - as ``sym_valid``
   * - ``sym_i``, ``sym_q``
     - out
     - 12 each
     - ``clk_core``
     - as ``sym_valid``
   * - ``sym_ready``
     - in
     - 1
     - ``clk_core``
     - input delay 3.4 / 6.4 ns, not registered
   * - ``ring_in_valid``, ``ring_in_resp``, ``ring_in_write``
     - in
     - 1 each
     - ``clk_ring``
     - input delay 25 ns of 50 ns
   * - ``ring_in_node``
     - in
     - 4
     - ``clk_ring``
     - as above
   * - ``ring_in_addr``
     - in
     - 10
     - ``clk_ring``
     - as above
   * - ``ring_in_data``
     - in
     - 16
     - ``clk_ring``
     - as above
   * - ``ring_in_status``
     - in
     - 2
     - ``clk_ring``
     - as above
   * - ``ring_out_*``
     - out
     - as ``ring_in_*``
     - ``clk_ring``
     - output delay 25 ns of 50 ns
   * - ``scan_mode``
     - in
     - 1
     - static
     - 0 in both functional modes
   * - ``scan_en``
     - in
     - 1
     - ``clk_scan``
     - 0 in both functional modes
   * - ``scan_in``
     - in
     - 16
     - ``clk_scan``
     - input delay 16 ns of 40 ns
   * - ``scan_out``
     - out
     - 16
     - ``clk_scan``
     - output delay 16 ns of 40 ns

Drivers are taken as ``sg13g2_buf_4`` and loads as 20 fF.

ADC input
=========

A sample is taken on every rising edge of ``clk_core`` with ``adc_valid``
high, while the block is out of reset and outside a band-switch window.
Samples must come one every two cycles at most, so ``adc_valid`` must be
low in the cycle after a sample. The block counts the samples it takes and
assumes no phase of ``adc_valid``. Samples are 12-bit two's complement.

While ``CTRL.fb_run`` is 0 the filter bank ignores samples and its frame
count restarts at 0 when ``fb_run`` rises.

Symbol output
=============

Symbols leave on valid/ready. A symbol is transferred on a rising edge of
``clk_core`` at which ``sym_valid`` and ``sym_ready`` are both high.
``sym_ready`` drives the output register's load enable and the FIFO read
directly, so the next symbol is shown in the cycle after a transfer and a
symbol advances exactly when it is taken. While ``sym_valid`` is high and
``sym_ready`` low, ``sym_index``, ``sym_i`` and ``sym_q`` hold their value.

The only cases where ``sym_valid`` falls without a transfer are the flush
at the start of a band switch and a core reset. While ``sym_valid`` is low
the other ``sym_`` outputs carry no meaning.

Symbols come in subchannel order 0 to 15 within a round, 16 per 64 cycles
when the demapper holds ``sym_ready`` high. A round in which the timing
loop slips gives no symbol at all, so an idle gap of 64 cycles is normal.
``sym_i`` and ``sym_q`` are the equalized value before slicing, 12-bit two's
complement.

Behind the output register sits a FIFO of 16 entries. A symbol that
arrives while all 16 entries are full is dropped and counted in
``FIFO_DROPS``. A symbol taken from the output register in the same cycle
does not make room for it. With ``sym_ready`` held low the block therefore
keeps the 17 oldest symbols and drops the rest.

Register ring
=============

The ring carries one slot per ``clk_ring`` cycle in each direction. A slot
with ``valid`` low is empty and its other fields are ignored.

.. list-table::
   :header-rows: 1

   * - field
     - width
     - request
     - response
   * - ``valid``
     - 1
     - 1
     - 1
   * - ``resp``
     - 1
     - 0
     - 1
   * - ``write``
     - 1
     - 1 write, 0 read
     - copied from the request
   * - ``node``
     - 4
     - destination node
     - copied from the request
   * - ``addr``
     - 10
     - register address
     - copied from the request
   * - ``data``
     - 16
     - write data, ignored for a read
     - read data, or the write data for a write
   * - ``status``
     - 2
     - ignored
     - see the status codes

This block is node 3 (``4'h3``). Each slot is handled as follows:

- A request (``resp`` = 0) to node 3 is taken off the ring. Only the
  node's own refusals are answered at once in the request's slot: another
  access in flight or a late handshake still open (status 1) and a core in
  reset (status 2). Every other request is answered as an access, by a
  response in an empty slot.
- Every other valid packet, including responses with ``node`` = 3, is
  passed on unchanged.
- A response that waits is put into the first empty slot. Traffic that
  passes through is never held back for it.
- An empty slot that carries no response leaves with every field 0.

Edges are counted as rising edges of ``clk_ring``. A packet taken from
``ring_in_*`` on edge ``n`` leaves on ``ring_out_*`` after edge ``n + 1``.
This holds for passed-on packets and for answers given at once.

.. list-table::
   :header-rows: 1

   * - status
     - meaning
   * - 0
     - done
   * - 1
     - rejected: unknown address, write to a read-only register, another
       access in flight, a band write during a band switch, a prototype
       access while the filter bank runs, or a tap clear while one is busy
   * - 2
     - the core is in reset, or a core reset aborted the access
   * - 3
     - time-out, ``clk_core`` did not answer

The data field of a response is the read data for a read with status 0,
the write data for any write, and 0 for a read with a nonzero status.

One access at a time
--------------------

The node serves one access at a time. An access is in flight from the edge
that takes its request until its response is put on ``ring_out_*``. A
request to node 3 taken before that edge is answered at once with status 1,
and one taken on that edge or later is served.

On a ring with empty slots, the response to a register access leaves 6 or 7
edges after the request was taken, in either band, except for the first
access after a reset (see reset of one domain). An accepted access to
PROTO_DATA waits for the prototype memory, and its response leaves 7 edges
after the request while ``clk_core`` runs on ``clk_plc`` and 8 edges after
it while ``clk_core`` runs on ``clk_tp``. An access that meets the clock
gap of a band switch can take one edge more. On a busy ring the response
waits for the first empty slot.

Time-out
--------

When the core side has not answered 64 ring cycles after the request was
taken, the node answers with status 3. The answer leaves 66 edges after the
edge that took the request, or in the first empty slot after that. This
covers a ``clk_core`` that has stopped before or during the access. The
core side can still finish the access when its clock returns, so a write
answered with status 3 may yet take effect.

Until that late handshake has completed (the core side's acknowledge has
risen and fallen), or a core reset has cleared it, every new request to
node 3 is answered at once with status 1. A late acknowledge therefore
never completes a later access. After a ring reset the node raises a
request only once the core side has shown, after the reset, that it has
seen the request fall and is idle (see reset of one domain), so neither
the acknowledge of an access cut by that reset nor a request that the core
side caught before it acts on a later access.

Register map
============

Registers are 16 bits wide at a 10-bit address, all in ``clk_core``. Bits
not listed read as 0 and are ignored on a write. An address outside this
table is rejected with status 1, for reads and writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x4D58
     - constant
   * - 0x001
     - CTRL
     - RW
     - 0x0000
     - [0] band, [1] fb_run, [2] adapt_en
   * - 0x002
     - STATUS
     - RO
     - live
     - [0] select_active, [1] switching, [2] clear_busy, [3] fb_running
   * - 0x003
     - GUARD
     - RW
     - 0x0400
     - [15:0] guard length in ``clk_core`` cycles
   * - 0x004
     - FREEZE
     - RW
     - 0x0018
     - [15:0] adaptation freeze after a band switch, in rounds
   * - 0x005
     - STEP_FF
     - RW
     - 0x0008
     - [3:0] feed-forward LMS step as a right shift
   * - 0x006
     - STEP_FB
     - RW
     - 0x0008
     - [3:0] feedback LMS step as a right shift
   * - 0x007
     - LOOP_KP
     - RW
     - 0x003C
     - [15:0] proportional gain of the timing loop
   * - 0x008
     - LOOP_KI
     - RW
     - 0x0008
     - [15:0] integral gain of the timing loop
   * - 0x009
     - TAP_CLEAR
     - WO
     - reads 0
     - [0] band whose equalizer taps are cleared in all partitions
   * - 0x00A
     - FIFO_DROPS
     - RO
     - 0
     - symbols dropped at a full FIFO
   * - 0x00B
     - SLIP_DROPS
     - RO
     - 0
     - rounds in which the timing loop dropped a T/2 pair
   * - 0x00C
     - IDLE_ROUNDS
     - RO
     - 0
     - idle rounds after the start-up fill
   * - 0x010
     - PROTO_ADDR
     - RW
     - 0x0000
     - [8] band, [7:0] tap index n of h[n]
   * - 0x011
     - PROTO_DATA
     - RW
     - none
     - prototype tap h[PROTO_ADDR]

The scaling of LOOP_KP and LOOP_KI is given in the timing loop section
of the plan.

Side effects:

- A write of CTRL that changes ``band`` starts a band switch.
- ``adapt_en`` lets the equalizers and the timing loop adapt, except during
  a band switch and its freeze. A write of it acts from the first round
  whose delivery completes after the write.
- A write of TAP_CLEAR starts a clear of the taps of band ``data[0]``. A
  read of it returns 0 with status 0.
- The three counters count up by one for each event and stop at 0xFFFF.
  Only a core reset clears them. A write to them is rejected.
- A read or write of PROTO_DATA that is done (status 0) increments
  PROTO_ADDR[7:0] afterwards, wrapping from 255 to 0 within the same band.
  A rejected access leaves PROTO_ADDR as it was.
- ``STATUS.switching`` is high from the band write until the freeze after
  it has ended. ``STATUS.select_active`` shows the source that drives
  ``clk_core`` (0 ``clk_plc``, 1 ``clk_tp``).

Prototype access
================

The prototype h[0] to h[255] of each band is loaded through PROTO_ADDR and
PROTO_DATA. Software writes PROTO_ADDR once and then writes 256 words to
PROTO_DATA in order. A read of PROTO_DATA returns h[PROTO_ADDR] and
advances in the same way. The prototype memories are read in every cycle
while the filter bank runs, so an access to PROTO_DATA is rejected with
status 1 while ``CTRL.fb_run`` or ``STATUS.fb_running`` is 1. The response
to an accepted access is sent only after the filter bank has finished the
memory access.

Band switch
===========

A write of CTRL with a new value of ``band`` starts a band switch. We call
the time from that write until GUARD cycles of the new clock after the
mux output resumes the window. The steps below give its exact ends, with
``w`` the ``clk_core`` cycle in which the write is accepted.

1. In the clock cycle after the write, the block stops taking ADC samples,
   and the filter bank switches to the new band's prototype. The equalizers
   use the new band's taps from the first round whose delivery completes
   after the write.
2. From the fourth cycle after the write, the block holds ``sym_valid`` low
   and discards its output register, its FIFO and every symbol still in the
   equalizers' pipelines. A symbol shown on ``sym_*`` then leaves without a
   transfer. Symbols taken in the three cycles before are ordinary
   transfers on the old clock. The discard reaches the east strip through
   two register stages, which is why it comes later than the rest. The
   block also discards every round that took an ADC sample in or before the
   cycle of the write, also one that starts after the window.
3. The mux select changes in the same fourth cycle, after the discard has
   reached the merge, so no symbol can be transferred on the new clock
   before it. The mux stops the old clock
   within about three of its cycles and starts the new one within about
   three of the new clock's cycles. ``clk_core`` is stopped in between.
4. ``STATUS.select_active`` shows the new source from the second rising
   edge of the new clock at ``clk_core``.
5. The window ends GUARD + 1 cycles later. Counted in rising edges of the
   new PLL output after the edge that starts cycle ``w + 4`` (in which
   ``sym_valid`` falls), ``adc_valid`` is honoured again from edge
   GUARD + 6 or GUARD + 7 when the new clock is ``clk_tp`` and GUARD + 9 or
   GUARD + 10 when it is ``clk_plc``, one edge later where a synchronizer
   resolves late. Symbols of rounds whose samples were all taken after the
   window are delivered from then on. GUARD may have any value, 0 included.
6. The timing loop and the equalizers take the adaptation enable once a
   round, in the cycle in which the round's delivery completes, and that
   value holds for the loop and all 16 subchannels for the whole round. A
   round whose delivery completes after the band write is frozen in the
   timing loop and in every partition. The freeze ends, and
   ``STATUS.switching`` falls, in the cycle after the FREEZE-th round start
   after the window, or when the window ends with FREEZE = 0. Rounds
   delivered after that adapt again (if ``adapt_en`` is set).

The response to the CTRL write is sent as for any write, before the window
has ended. Its handshake can meet the clock gap, which delays it by at
most one ring cycle.

GUARD and FREEZE are read at the start of the window, so a write to them
during a switch counts from the next one. A second write of CTRL that
changes ``band`` while the window lasts is rejected with status 1, so the
mux select never changes before the mux has settled. A write of CTRL with
the same band is done as usual during the window, and so is every other
register access. A band write during the freeze, after the window, starts
a new switch and restarts the freeze.

Integration notes
-----------------

The front end and the demapper take their clocks from the same PLL outputs
and are switched by their own ring writes. Software does this:

1. Write CTRL with the new band. Wait for the response.
2. Write the front end's and the demapper's band registers.
3. Poll ``STATUS.switching`` until it is 0 before relying on adapted
   symbols. ``STATUS.select_active`` shows when our mux has switched.

The front end may send samples with the old clock or none at all during
the window, because the block ignores ``adc_valid`` until the window ends.
A delivery left incomplete at the write is completed by the first samples
after the window, and that round is discarded. The demapper sees
``sym_valid`` low during the whole window and receives no symbol of the
old band after the CTRL write, for any GUARD. It must have switched to
the new clock before the window ends. At the reset value of GUARD (1,024
cycles) this leaves 7.7 us after our mux resumes on ``clk_plc`` and 14.5 us
on ``clk_tp``, and GUARD must be raised if the two ring writes and the
neighbours' own switch take longer.

Tap clear
=========

A write of TAP_CLEAR makes every partition write the equalizer taps of the
chosen band back to their start values (centre feed-forward tap 1.0, all
others 0). While this runs, ``STATUS.clear_busy`` is 1 and a further write
of TAP_CLEAR is rejected with status 1. A clear of band b while band b
adapts restarts b's taps at the clear. A tap update in flight for that
band is overwritten by the clear's writes, which come later. The exact
cycle rule is in the equalizer section of the plan.

Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - request to node 3 while another access is in flight
     - answered at once, status 1
   * - request to node 3 during a core reset
     - answered at once, status 2, or, when taken on the first rising edge
       of ``clk_ring`` after ``rst_core_n`` falls (the second where the
       synchronizer resolves late), as an access in flight with status 2
   * - core reset while an access is in flight
     - answered with status 2 in the first empty slot; a register write
       made before the reset is undone by it, none is made after it, and a
       prototype write may have reached the memory
   * - core reset after the acknowledge was seen, response not yet out
     - the response keeps status 0; the reset came after the access and
       undoes a register write
   * - ring reset while an access is in flight
     - no response is sent; the access may or may not have taken effect
   * - ``clk_core`` stopped during an access
     - answered with status 3, see time-out
   * - request to node 3 after a time-out, before the late handshake ends
     - answered at once, status 1
   * - band write while a band switch window lasts
     - rejected, status 1, CTRL unchanged
   * - other register access during a band switch
     - done as usual
   * - PROTO_DATA access while ``fb_run`` or ``fb_running`` is 1
     - rejected, status 1, PROTO_ADDR unchanged
   * - write of CTRL.fb_run = 1 while a prototype access waits
     - cannot happen, one access at a time
   * - TAP_CLEAR while ``clear_busy`` is 1
     - rejected, status 1
   * - tap clear of the band that adapts
     - the clear wins, see tap clear
   * - symbol arrives at a full FIFO
     - dropped and counted, a take in the same cycle does not make room
   * - symbol at a full FIFO in the cycle of a band-switch flush
     - discarded by the flush, not counted
   * - band switch while a symbol waits on ``sym_*``
     - ``sym_valid`` falls without a transfer
   * - counter event in the cycle of a read of that counter
     - the read returns the value before the event

Reset of one domain
===================

Each reset acts on its own domain alone. No port takes a transfer while
the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - port or register
     - ``rst_core_n`` low, ``rst_ring_n`` high
     - ``rst_ring_n`` low, ``rst_core_n`` high
   * - ``clk_core``
     - switches to ``clk_plc`` glitch-free and keeps running
     - unaffected
   * - ``adc_valid``, ``adc_sample``
     - ignored
     - taken as usual
   * - ``sym_valid``
     - 0, a waiting symbol is lost
     - as usual
   * - ``sym_index``, ``sym_i``, ``sym_q``
     - 0
     - as usual
   * - ``sym_ready``
     - ignored
     - as usual
   * - ``ring_in_*``
     - taken as usual; requests to node 3 are answered with status 2
     - ignored, packets are lost
   * - ``ring_out_*``
     - as usual
     - every field 0
   * - registers and counters
     - reset values
     - kept
   * - access in flight
     - answered with status 2
     - lost, no response

After ``rst_core_n`` rises, the core side of the bridge is ready within
about 80 ns, including the switch back to ``clk_plc`` when the reset hit
while ``clk_tp`` was selected. The ring node keeps answering status 2 for
at least 150 ns, so that the core side is ready before it gets a request.
Counting the rising edges of ``clk_ring`` after ``rst_core_n`` rises, a request
taken on edge 1, 2 or 3 is answered with status 2, and one taken on edge 4
or later is served. Because ``rst_core_n`` is asynchronous, the
count can be one edge longer when it rises within a flop's setup or hold
window of a ``clk_ring`` edge. The node learns of a core reset through a
two-stage synchronizer on ``clk_ring``, so a request taken on the first
rising edge of ``clk_ring`` after ``rst_core_n`` falls (the second where the
synchronizer resolves late) is taken as an access and answered with status
2 in the first empty slot. The same holds for the first request after a
ring reset that ends while ``rst_core_n`` is still low.

The ring node and the core side of the bridge keep a link between them.
The node closes it on a ring reset and while it sees the core in reset.
The core side takes no request after its own reset, or after it has seen
the link closed, before it has seen the link closed and open again, and
the node opens the link only after the core side has answered the closure.
A request that the node took or raised before it saw a core reset is
therefore never carried out after that reset, however short the reset, and
a write answered with status 2 never takes effect after it. The first
access after either reset waits for the link. Counting rising edges of
``clk_ring`` after the reset pin rises, a register access taken on edge 3
to 6 after a ring reset, or on edge 4 to 6 after a core reset, is answered
after edge 12 (9, 8, 7 or 6 edges after it was taken) while ``clk_core``
runs on ``clk_plc``, and after edge 12 or 13 while it runs on ``clk_tp``.
Later accesses take their usual time.

Note that ``clk_plc`` must run when ``rst_core_n`` rises. If it does not,
the core side stays in reset and the link stays closed, so every access
times out with status 3 until the clock runs.

After ``rst_ring_n`` rises, the reset ends on the second rising edge of
``clk_ring``. ``ring_in_*`` is taken from the third rising edge on, and a
request taken there is served once the link is open. A packet presented
for an earlier edge is lost. If the core side was still finishing an
access from before the ring reset, the new access waits until the core
side has finished it and is idle. If that does not happen within the
time-out, for example because ``clk_core`` has stopped, the new access is
answered with status 3. The same holds when ``clk_core`` stopped while the
core side was idle, because the link then stays closed until the clock
runs again.

After a core reset, ``fb_run`` is 0 and ADC samples are ignored until
software sets it. The first sample counted is the first one taken after
``fb_run`` rises, and the first symbol follows the start-up fill of the
filter bank and the equalizers.

Test mode
=========

With ``scan_mode`` high, ``clk_scan`` clocks every register, the
synchronizers of the mux and the ring domain included, and both resets go
straight to the registers. ``scan_en`` selects shifting. ``scan_in[k]``
and ``scan_out[k]`` are the ends of chain k. In the functional modes
``scan_out`` carries the state of the last register of each chain and has
no meaning.
