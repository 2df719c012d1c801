Ring bridge link: a short core reset and a stopped clk_core
===========================================================

Run 64 is ``make -j 2 signoff SIGNOFF_ARGS=--record`` on commit 1e431fd.
Both levels were first built on a clean clone of commit 21f8718 in an
empty build folder (``make fmtrx_eq fmtrx handoff`` and ``make
flat-timing``, 10 minutes), their text views and the top's picture were
committed from that build with ``make views`` and ``make images`` (commit
1e431fd, which changes nothing else), and ``make signoff`` then ran in the
same build folder, which rebuilt nothing. It took 44 minutes.

Both levels give **SIGNOFF PASS** with ``--record``, and ``make signoff``
passed every project check. The run is not a release: release 1.4 stays
commit 5630335 (run 61).

What changed since run 63
-------------------------

Two faults of the ring bridge (design review, D1 and D2) had one cause:
one side of the bridge trusted a state of the other side that was older
than a reset. A core reset of one ring cycle or less let the core side arm
before the node had seen the reset and take the request that the node
raised in that time, so a write answered with status 2 took effect. A
``clk_core`` stopped just after the core side's synchronizer caught a
request kept ``bridge_idle`` high through a ring reset, the node raised the
next request, and the stale stage started an access with its fields
before the real request started it again.

The node and the core side now keep a link (``bridge_open``). The node
closes it on a ring reset and while it sees the core in reset, and opens
it only once the core side has answered the closure by driving
``bridge_idle`` low. The core side arms only after it has seen the link
closed and open again with the request low. A first version opened the
link on any low ``bridge_idle``, which a disarmed core side also drove
before it had seen the closure. A random stress of the node and the bridge
(short core resets, ring resets and ``clk_core`` stops at random phases)
then found the bridge blocked for good after a core reset of a few
nanoseconds and a ``clk_core`` stop of about 150 ns. ``bridge_idle`` now
stays high until the closure is seen. On the present RTL the stress ran
504,000 episodes (1,000 seeds with ``clk_core`` running as ``rst_core_n``
rises, 500 without, and 600 with other reset synchronizers and disturbance
mixes) with no access carried out twice, no write carried out after a
status 2 answer and no blocked bridge. The stress is outside the
repository.

.. list-table::
   :header-rows: 1

   * - bench run
     - before the mend
     - after
   * - ``core_reset_short``, 24 placements
     - 23 writes answered with status 2 took effect
     - none
   * - ``proto_double_write``, 4 passes
     - B in two words in every pass
     - A late once, B once
   * - project bench
     - 17 runs pass
     - 19 runs pass (85.0 s in ``make signoff``)

The first access after either reset waits for the link: on the top bench
a register access taken on edge 3, 4 or 5 after a ring reset is answered
after 9, 8 or 7 edges, and one on edge 4 or 5 after a core reset after 8
or 7 edges, always after edge 12 from the release. Later accesses take 6
edges, as before.

The layout changed in one place. With the new RTL's first build, the
placement repair put 141 buffers into the first 160 um of the central
channel (47 in run 63) and global routing left 98 gcells there over
capacity. A placement blockage keeps that part of the channel free of
cells. The same build then routed globally with no gcell over capacity,
and run 64's with 1 after repair (2 allowed). The partition is built from
unchanged inputs and equals run 63's.

Sign-off
--------

::

   SIGNOFF PASS fmtrx_eq: 29 passed; not applicable: lock, frozen, levels, faults, record
   SIGNOFF PASS fmtrx: 30 passed; not applicable: lock, frozen, faults, record
   make signoff: every check passed

Sign-off's ``lock`` group did not apply in the run's folder; ``signoff
lock`` passes in the project's checkout. ``make signoff`` ran the scan
shift through every chain, the reset checks from X, the exact-value band
switch on the routed netlists (7,797 of 7,797 symbols equal), the band
switch in traffic at the typical, slow and fast corners (7,781, 7,843 and
7,365 symbols equal to the replay), the flat timing on both extractions
(0 figures over the compare's aim), the project's bench, the hand-off SDC
check, the keep-out check, the mirrored IR drop and the bad input of each.
The worst flat ``func_plc`` path is ``u_filter_bank.u_dft.u_multiplier``'s
``held_re[2]`` to ``common_high[25]``, and the flat ``scan_shift`` bound is
the path from ``rst_core_n`` to ``u_ret_eq0.stage[0][0]``.

.. list-table::
   :header-rows: 1

   * - figure (slow corner unless named)
     - run 63
     - run 64
   * - partition setup / hold (fast corner), sign-off
     - +0.784 / +0.107 ns
     - +0.784 / +0.107 ns
   * - top setup ``func_plc`` / ``func_tp`` / ``scan_shift``, sign-off
     - +0.586 / +1.375 / +0.444 ns
     - +0.573 / +1.369 / +1.162 ns
   * - top hold, fast / typical / slow corner, sign-off
     - +0.065 / +0.102 / +0.184 ns
     - +0.063 / +0.129 / +0.225 ns
   * - partition clock latency (sign-off's mean) / skew / port skew / slew
     - 1.213 / 0.261 / 0.113 ns / 119 ps
     - 1.213 / 0.261 / 0.113 ns / 119 ps
   * - top clock skew / port skew / clock slew, sign-off
     - 0.568 / 0.242 ns / 61 ps
     - 0.578 / 0.281 ns / 73 ps
   * - flat setup ``func_plc`` / ``func_tp`` / ``scan_shift``
     - +0.529 / +1.358 / +0.413 ns
     - +0.330 / +1.360 / +1.122 ns
   * - flat hold, fast / slow corner
     - +0.040 / +0.151 ns
     - +0.040 / +0.180 ns
   * - latest ``clk_core`` sink, late (limit 5.0 ns)
     - 4.967 ns
     - 4.941 ns
   * - ``adc_`` / ``sym_`` port registers, mid (4.6 to 4.9 ns)
     - 4.677-4.679 / 4.636-4.640 ns
     - 4.658-4.660 / 4.651-4.669 ns
   * - flat skew with the derates / nominal (0.70 / 0.45 ns)
     - 0.678 / 0.397 ns
     - 0.686 / 0.405 ns
   * - longest branch below the hub, final (aim 2.2 ns)
     - 2.541 ns
     - 2.558 ns
   * - IR drop, partition upright / mirrored VDD, VSS / top
     - 0.0466% / 0.0428%, 0.0423% / 0.282%
     - 0.0466% / 0.0428%, 0.0423% / 0.308%
   * - power at the workload, partition / top with partitions
     - 24.54 / 159.14 mW
     - 24.53 / 159.56 mW
   * - top clock power / wire length
     - 16.07 mW / 3.758 m
     - 16.43 mW / 3.786 m
   * - cells synthesized, partition / top
     - 22,788 / 31,554
     - 22,788 / 31,638
   * - cell area, top
     - 798,463 um2
     - 797,975 um2
   * - mutants caught, partition / top (all; control)
     - 96.7%, 100% / 86.7%, 95%
     - 96.7%, 100% / 86.7%, 95%

Not run or not met
------------------

- Power at the workload is 159.56 mW, 0.16 mW over the 159.4 mW that
  release 1.4 set as its aim (release 1.3's 156.3 mW and 2% for the spare
  flops). The top's clock power rose 0.36 mW and its wire length 0.7% with
  the new placement. Release 1.4 itself (run 61, 158.8 mW) is unchanged.
  No layout change was made for it.
- The flat ``func_plc`` setup fell from +0.529 to +0.330 ns, still above
  the +0.3 ns aim; the worst path moved into the filter bank's DFT
  multiplier and was not traced further.
- The control unit's bench (``tests/units/control``, seed 1) does not
  finish on the new RTL, because it leaves the link's wires open.
- ``proto_double_write`` rests on a restart margin of 0.05 to 1.75 ns,
  which holds only without delays.
- Not run on these layouts: ``make power-breakdown``, ``make
  glitch-power``, the band switch with second seeds or wire delays, the
  strict antenna deck, and the spare-cell walk-through.
- The bench takes 85.0 s against 40 s, as listed.
