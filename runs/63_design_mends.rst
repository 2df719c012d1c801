Design mends at the ports: round spacing, adaptation enable, short GUARD, bridge resets
=======================================================================================

Run 63 is ``make -j 2 signoff SIGNOFF_ARGS=--record`` on commit 87b757a.
Both levels were first built on a clean clone of commit 69e5b4b in an empty
build folder (``make fmtrx_eq fmtrx handoff``, 9 minutes),
their text views and pictures were committed from that build with ``make
views`` and ``make images`` (commit 87b757a, which changes nothing else),
and
``make signoff`` then ran in the same build folder on that commit, which
rebuilt nothing, because no input of a stage had changed. It ran the
project's checks on cores 8 to 14 beside the sign-off command on cores 0
to 7 (51 minutes).

Both levels give **SIGNOFF PASS** with ``--record``, and ``make signoff``
passed every project check, the band-switch runs with the timed cell
models included, which failed on run 62's layouts. The run is not a
release: release 1.4 stays commit 5630335 (run 61).

What changed since run 62
-------------------------

The RTL changed for five faults at the ports, each with a bench run that
failed before its mend and passes after it.

.. list-table::
   :header-rows: 1

   * - fault
     - mend
     - bench run
   * - Rounds 65 or 66 cycles apart: the timing error detector's product,
       issued on the Farrow multiplier pair in cycle 24 of slot 3, met the
       next round's first Horner steps, so slot 0's samples and
       ``ted_sum`` were wrong.
     - The detector has a multiplier pair of its own, so a round holds
       the Farrow pair for 64 cycles at most (+1,638 cells a partition in
       synthesis).
     - ``round_spacing``: 410 and 403 of 592 symbols differed at 65 and 66
       cycles.
   * - The adaptation enable reached the loop at the delivery and the
       partitions five cycles later with ``round_start``, so a CTRL or
       band write between them split a round.
     - The band and the enable are taken once a round with the delivery
       and go to the loop and the partitions together.
     - ``adapt_enable``: 7 split rounds.
   * - With GUARD below about 100 cycles a round of samples taken before a
       band write started after the window and reached the demapper.
     - The control unit counts the rounds in flight at the write and
       drops each at the merge, whatever GUARD is. Such a round is also
       frozen, because with FREEZE = 0 or a short window it came after
       the window with the new band and the enable on (design review,
       D3).
     - ``short_guard``: ``sym_valid`` high 1.2 us after the write's
       answer; with FREEZE = 0, 7 stale rounds adapted.
   * - A ring reset cleared the bridge's request fields, and a core reset
       its answer, while the other domain could take them, and
       ``rst_core_n`` reached the ring node's logic without a
       synchronizer.
     - The fields have no reset and load only as the request rises, the
       answer is held through a core reset, and the node sees the core
       reset through a two-stage synchronizer.
     - ``bridge_resets`` (RTL probes): 4 errors.
   * - With ``clk_core`` stopped in a prototype access, a ring reset and a
       new read, the old access answered the new one.
     - The node raises a request only while the core side's idle flag,
       synchronized, is high.
     - ``proto_clock_stop``: GUARD read as the prototype word.

The layout scripts changed with them:

- The partition's tree has two root buffers beside the pin, pads stop at
  the tree's latest register, and the leaves of the ungated registers keep
  to the leaf span. With the detector's registers one root put the latest
  sinks at 1.598 ns, and a leaf that drove spare flops 200 um apart gave a
  typical clock slew of 162 ps (limit 150 ps) in a first sign-off of this
  run's RTL.
- The partition's outline grew with its cells, to keep 52% utilization:
  1,357,125 um2 against 1,310,587 um2 (locked goal 1,360,100 um2), and the
  top's to 8,451,272 um2 (goal 8,480,000 um2). The top's power feed points
  were generated again from its new outline.
- The top's tree target is 0.03 ns earlier (4.22 ns), because the first
  build put the latest partition register 5.009 ns after the source.

Sign-off
--------

::

   SIGNOFF PASS fmtrx_eq: 29 passed; not applicable: lock, frozen, levels, faults, record
   SIGNOFF PASS fmtrx: 30 passed; not applicable: lock, frozen, faults, record
   make signoff: every check passed

Sign-off's ``lock`` group did not apply in the run's folder, which has no
copy of the locked files beside it. Every project check of ``make signoff``
passed: the scan shift through every chain, the reset checks from X, the
exact-value band switch on the routed netlists with the timed cell models
(7,797 of 7,797 symbols equal to the RTL's), the band switch in traffic at
the typical, slow and fast corners (7,798, 8,000 and 7,386 symbols equal
to the replay), the flat timing on both extractions with 0 figures over
the compare's aim, the project's bench (17 of 17 runs in 104.0 s), the
hand-off SDC check, the keep-out check, the mirrored IR drop and the bad
input of each. The worst flat ``func_plc`` path is
``u_fwd_launch_data.stage[0][21]`` to ``u_fwd_data_eq3.stage[0][21]``,
and the flat ``scan_shift`` bound is the path from ``rst_core_n`` to
``u_ret_eq3.stage[0][0]``.

.. list-table::
   :header-rows: 1

   * - figure (slow corner unless named)
     - run 62
     - run 63
   * - partition setup / hold (fast corner), sign-off
     - +0.460 / +0.103 ns
     - +0.784 / +0.107 ns
   * - top setup ``func_plc`` / ``func_tp`` / ``scan_shift``, sign-off
     - +0.411 / +1.381 / +1.231 ns
     - +0.586 / +1.375 / +0.444 ns
   * - top hold, fast / typical / slow corner, sign-off
     - +0.064 / +0.118 / +0.212 ns
     - +0.065 / +0.102 / +0.184 ns
   * - partition clock latency, sign-off's mean (budget 1.5 ns)
     - 1.296 ns
     - 1.213 ns
   * - partition sinks after the pin, tree stage
     - 1.288 to 1.488 ns
     - 1.174 to 1.428 ns
   * - partition clock skew / port skew / clock slew, sign-off
     - 0.232 / 0.118 ns / 146 ps
     - 0.261 / 0.113 ns / 119 ps
   * - top clock skew / port skew / clock slew, sign-off
     - 0.573 / 0.252 ns / 79 ps
     - 0.568 / 0.242 ns / 61 ps
   * - flat setup ``func_plc`` / ``func_tp`` / ``scan_shift``
     - +0.360 / +1.370 / +1.193 ns
     - +0.529 / +1.358 / +0.413 ns
   * - flat hold, fast / slow corner
     - +0.040 / +0.168 ns
     - +0.040 / +0.151 ns
   * - latest ``clk_core`` sink, late (limit 5.0 ns)
     - 4.934 ns
     - 4.967 ns
   * - ``adc_`` / ``sym_`` port registers, mid (4.6 to 4.9 ns)
     - 4.616-4.618 / 4.644-4.664 ns
     - 4.677-4.679 / 4.636-4.640 ns
   * - flat skew with the derates / nominal (0.70 / 0.45 ns)
     - 0.649 / 0.378 ns
     - 0.678 / 0.397 ns
   * - longest branch below the hub, final (aim 2.2 ns)
     - 2.552 ns
     - 2.541 ns
   * - IR drop, partition upright / mirrored VDD, VSS / top
     - 0.0622% / 0.0594%, 0.0461% / 0.320%
     - 0.0466% / 0.0428%, 0.0423% / 0.282%
   * - power at the workload, partition / top with partitions
     - 24.42 / 158.61 mW
     - 24.54 / 159.14 mW
   * - cells synthesized, partition / top
     - 21,150 / 31,586
     - 22,788 / 31,554
   * - cell area, partition / top
     - 468,748 / 806,372 um2
     - 493,230 / 798,463 um2
   * - die area, partition / top
     - 1,310,587 / 8,230,118 um2
     - 1,357,125 / 8,451,272 um2
   * - partition utilization
     - 52.5%
     - 52.5%
   * - mutants caught, partition / top (all; control)
     - run 61: 93.3% / 86.7%
     - 96.7%, 100% / 86.7% (26 of 30), 95%
   * - bench, project's runs
     - 12 runs, 66.2 s
     - 17 runs, 104.0 s

Not run or not met
------------------

- The design review's reading of the mends found two bridge faults that
  stay open (D1, a core reset shorter than about two ring cycles, and D2,
  a ``clk_core`` stopped after the core side's synchronizer caught a
  request). Neither has a bench run.
- The control unit's bench (``tests/units/control``) fails seed 1 with 6
  errors on the bridge mend, seen on the mend's own commits before the
  integration; it was not run on this commit.
- The five new bench runs are in the project's bench only, four with RTL
  probes; sign-off's bench keeps its twelve.
- The flat ``scan_shift`` bound fell from +1.193 to +0.413 ns; not traced.
- Not run on these layouts: ``make power-breakdown``, ``make
  glitch-power``, the band switch with second seeds or wire delays, the
  strict antenna deck, and the spare-cell walk-through.
- The bench takes 104.0 s against 40 s, as listed.
