Release 1.3: the gated RTL laid out and signed off
==================================================

Run 59 is ``make -j 2 signoff SIGNOFF_ARGS=--record SIGNOFF_RELEASE=1`` on
a clean clone of commit 02b7747 with an empty build folder. It rebuilt both
levels from committed files, wrote the hand-off folder, ran the project's
checks on cores 8 to 14 beside the sign-off command on cores 0 to 7, then
``make flat-timing-signoff``, both levels under the release bars, and
``make flat-timing-compare``. It follows run 58, whose gated RTL had no
routed top with the flow of main.

Both levels give **SIGNOFF PASS** with ``--record`` and again under the
release bars, every project check of ``make signoff`` passes, and the
flat timing on sign-off's parasitics equals the flow's. The run took 80
minutes, of which the layouts of both levels took about 6. The committed
views equal the rebuilt ones (sign-off's ``rebuilt``), and main's build
folder, rebuilt from the same files, gave the same netlists, DEF and views
file for file; the band-switch, power breakdown and strict antenna runs
below ran there.

What changed since run 58
-------------------------

Each change below was found on the layouts of this run's earlier builds,
made in build folders of their own at eight threads.

.. list-table::
   :header-rows: 1

   * - cause
     - change
     - before
     - after
   * - The sample store's 96 lane registers hung on one gate spread over
       the MAC array.
     - A gate for each lane's sample register (RTL).
     - latest ``clk_core`` sink 5.258 ns (run 58)
     - 4.919 ns
   * - The partition's own branch builder put its gated registers 0.83 ns
       apart.
     - The tree builder takes the gates into its own tree.
     - 1.15 to 1.98 ns from the pin
     - 1.77 to 1.93 ns (builder's report)
   * - The place stage's setup repair gives memory pins tie cells of
       their own and stands them outside every fence: 99 stood in the mouth
       of the central channel.
     - New tie cells go beside their pins and join the fence there.
     - 12 to 96 gcells over capacity after the route stage's repair
     - 0
   * - The top's hold margin of 0.1 ns put about 1,100 hold cells into the
       same mouth.
     - 0.05 ns in the tree and route stages, as in run 58's routed pair.
     - 8 gcells over capacity
     - 0
   * - The ECO's load and slew repair also buffers nets ahead of reset pins
       against switching neighbours, and on the estimates of rerouted
       nets it strung the core reset through 60 buffers.
     - Every net that meets its limits is held while it runs.
     - recovery -6.1 ns
     - +0.303 ns, later +0.82 ns and more
   * - The core reset net toured the strips as one repaired chain, 39
       buffers deep (76 in all, release 1.2).
     - A planned tree: feed buffers at a hub at the channel's mouth and a
       buffer at each group of two region copies.
     - ``scan_shift`` bound from ``rst_core_n`` -0.553 ns in one build
       (+0.107 ns in release 1.2)
     - +0.768 ns flat; 83 buffers, 14 deep
   * - The gated branches land up to 0.3 ns after their unit's mean once
       routed, and the partitions' registers spread 0.25 ns about their
       view's latency.
     - Units aim 0.1 ns lower, the port units' extras rise by as much, and
       the partitions come 0.15 ns later.
     - latest sink 5.041 ns, flat skew 0.781 ns derated
     - 4.919 and 0.612 ns
   * - The forward launch's path to a strip, a chain of ``sg13g2_buf_1``,
       stayed at +0.160 ns after the ECO.
     - The ECO sizes every path below 0.35 ns of setup slack.
     - +0.160 ns
     - +0.409 ns on that build
   * - The first release candidate (commit 3d00bdf) failed two of
       sign-off's checks of the top: ``rtl``, whose reader took three arrays
       with a gated clock for each element for memories that it could not
       map, and ``drc``, where three short TopMetal2 straps of the grid
       builder in the central channel lay 4.4 um from a full strap
       (TM2.bR).
     - The capture words and the merge FIFO's entries are registers of their
       own (RTL, same function), and a short strap too near a full one
       moves away from it (grid script).
     - ``rtl`` and ``drc`` failed
     - both pass

Sign-off
--------

::

   SIGNOFF PASS fmtrx_eq: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS fmtrx: 31 passed; not applicable: frozen, faults, record

and under the release bars on the same build::

   SIGNOFF PASS fmtrx_eq: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS fmtrx: 32 passed; not applicable: frozen, faults

Both release runs passed the ``record`` check (17 and 18 items). The
recorded figures are committed in ``runs/signoff.csv``. The run ended with
``make signoff: every check passed``.

Sign-off's own figures, each level timed alone with its views, against
release 1.2 (run 55):

.. list-table::
   :header-rows: 1

   * - figure
     - run 55
     - run 59
   * - partition setup, slow corner, ``func_plc`` / ``func_tp`` /
       ``scan_shift``
     - +0.594 / +4.198 / +17.321 ns
     - +0.539 / +4.152 / +17.276 ns
   * - partition hold, fast / typical / slow corner
     - +0.099 ns at the fast corner
     - +0.087 / +0.174 / +0.292 ns
   * - top setup, slow corner, ``func_plc`` / ``func_tp`` / ``scan_shift``
     - +0.556 / +1.003 / +0.155 ns
     - +0.877 / +1.377 / +0.808 ns
   * - top setup, fast corner, ``func_plc`` / ``func_tp`` / ``scan_shift``
     - +2.851 / +3.083 / +4.348 ns
     - +2.851 / +3.078 / +4.676 ns
   * - top hold, fast / typical / slow corner, every mode
     - +0.061 / +0.113 / +0.202 ns
     - +0.054 / +0.121 / +0.240 ns
   * - partition clock latency, slow (budget 1.5 ns)
     - 1.332 ns
     - 1.781 ns
   * - top clock skew / port register skew / clock slew (sign-off's measures)
     - 0.450 / 0.128 ns / 61 ps
     - 0.532 / 0.213 ns / 61 ps
   * - partition IR drop, VDD / VSS, upright feed points; mirrored
     - 0.0755% / 0.0453%; 0.0761% / 0.0460%
     - 0.0408% / 0.0419%; 0.0415% / 0.0427%
   * - top IR drop at the reachable strap ends, VDD / VSS
     - 0.349% / 0.280%
     - 0.328% (3.93 mV) / 0.324% (3.89 mV)
   * - power at the workload, partition / top with partitions
     - 34.73 / 208.18 mW
     - 24.03 / 156.26 mW
   * - cells synthesized, partition / top (sign-off's ``synth_cells``)
     - 23,071 / 33,598
     - 21,150 / 31,562
   * - cell area, partition / top
     - 484,445 / 781,086 um2
     - 465,622 / 787,069 um2
   * - die area, partition / top (goals 1,360,100 / 8,480,000 um2)
     - 1,360,014 / 8,479,537 um2
     - 1,310,587 / 8,230,118 um2
   * - partition utilization
     - 51.7%
     - 52.3%
   * - wire length, partition / top
     - 1.512 / 3.931 m
     - 1.458 / 3.813 m
   * - coverage, lines / branches, partition / top
     - 100 / 99.2%, 99.3 / 98.5%
     - 100 / 99.1%, 99.3 / 98.5%
   * - mutants caught, partition (all, control) / top
     - 26 of 30, 20 of 20 / 27 of 30, 18 of 20
     - 28 of 30, 20 of 20 / 26 of 30, 19 of 20
   * - ``rtl`` compare points on random cycles, partition / top
     - 285 of 12,558 / 574 of 20,196
     - 440 of 12,339 / 578 of 20,211

The top's mutant draw of the first release candidate (below) caught 25 of
30: sign-off could not try its survivors for equivalence, because it took
three arrays of the RTL for memories. With those arrays as registers of
their own it proved three survivors of the control draw equivalent, set one
mutant of each draw aside by its rule (a memory's idle pins) and drew
another, and the draws catch 26 of 30 and 19 of 20. The four survivors of
the full draw (``fifo_drop_landed`` never reset, a bit of ``base_sum``, the
constant of ``buffer_full``'s clear, a reset copy's bypass select) and the
one of the control draw (``held`` of a reset copy stuck at 1) change nothing
that the ports show in the bench's runs. The bench is held fixed, so no test
was added.

Release candidates
^^^^^^^^^^^^^^^^^^

Two earlier ``make signoff`` runs on clean clones were stopped once their
sign-off runs had ended:

- commit 3d00bdf: the partition passed; the top failed ``rtl`` (arrays with
  a gated clock for each element read as memories that could not be
  mapped), ``drc`` (three TopMetal2 straps 4.41 um from the VDD strap in
  the central channel, TM2.bR) and its mutant draw (25 of 30);
- commit b20654d, with both fixed: the partition passed, the top failed only
  because the pending list still held the mutant row, which sign-off then
  asked to remove (26 of 30 caught). Every project check of ``make
  signoff`` passed on it.

Flat timing
-----------

``make flat-timing`` (the flow's extraction) and ``make
flat-timing-signoff`` (sign-off's) give the same figures:

.. list-table::
   :header-rows: 1

   * - figure
     - run 55
     - run 59
   * - flat setup WNS ``func_plc`` slow / fast
     - +0.377 / +2.757 ns
     - +0.375 / +2.722 ns
   * - flat setup WNS ``func_tp`` slow / fast
     - +0.987 / +3.073 ns
     - +1.365 / +3.067 ns
   * - flat setup WNS ``scan_shift`` slow / fast
     - +0.107 / +4.318 ns
     - +0.768 / +4.650 ns
   * - flat hold WNS, slow / fast, every mode
     - +0.061 to +0.065 / +0.036 ns
     - +0.203 / +0.030 ns
   * - latest ``clk_core`` sink, late, slow
     - 4.920 ns
     - 4.919 ns (0.081 ns to 5.0 ns)
   * - ``adc_`` / ``sym_`` port registers, mid, slow
     - 4.638-4.641 / 4.627-4.648 ns
     - 4.626-4.628 / 4.638-4.646 ns
   * - ``clk_core`` skew, derated less the common path / nominal
     - 0.624 / 0.361 ns
     - 0.612 / 0.352 ns

The worst flat setup path in ``func_plc`` is in the partitions' tap
datapath (``u_taps.tag`` to ``sum_im``), and in ``scan_shift`` the reset
bound from ``rst_core_n``. ``make flat-timing-compare`` sets the 28 figures of
both side by side: ``flat compare: 0 figures over the aim of 10 ps (clock)
or 20 ps (slack)``, every difference +0 ps.

Power
-----

Sign-off's power checks at the workload (typical corner, activity from the
routed netlists without cell delays), and the breakdown of ``make
power-breakdown`` on the same layouts (built in main's build folder, equal
file for file to run 59's), against release 1.2 (runs 55 and 56):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - block, ``power_mw`` of ``fmtrx``
     - 208.18 mW
     - 156.26 mW (-24.9%, aim at most 177 mW)
   * - partition: total / sequential / clock / combinational / memories
     - 34.73 / 16.75 / 5.75 / 6.37 / 5.86 mW
     - 24.03 / 8.64 / 3.86 / 5.67 / 5.85 mW
   * - partition in ``func_tp`` (14.153 ns)
     - 20.06 mW
     - 14.77 mW
   * - top's own: total / sequential / clock / combinational / memories
     - 69.26 / 30.21 / 15.13 / 13.74 / 10.19 mW
     - 60.14 / 21.25 / 15.41 / 13.42 / 10.06 mW
   * - leakage, partition / top's own
     - 0.006 / 0.011 mW
     - 0.006 / 0.011 mW

.. list-table:: By unit, mW
   :header-rows: 1

   * - unit
     - release 1.2
     - release 1.3
   * - partition: equalizer and decision feedback
     - 9.57
     - 7.10
   * - partition: Farrow interpolator
     - 7.21
     - 4.81
   * - partition: tap memories
     - 5.88
     - 5.88
   * - partition: tap update
     - 4.41
     - 3.48
   * - partition: input buffer
     - 2.17
     - 0.98
   * - partition: derotator
     - 1.69
     - 0.64
   * - partition: slicer and error
     - 1.44
     - 0.07
   * - partition: control and input registers
     - 1.22
     - 0.86
   * - partition: timing error detector
     - 1.03
     - 0.14
   * - top: filter bank MAC array
     - 15.06
     - 13.99
   * - top: DFT
     - 12.23
     - 12.33
   * - top: sample store (three memories)
     - 9.32
     - 9.13
   * - top: tap store (two memories)
     - 7.41
     - 7.12
   * - top: partition port stages
     - 6.26
     - 5.93
   * - top: timing loop
     - 5.59
     - 0.60
   * - top: merge
     - 4.93
     - 1.76
   * - top: control (with the clock trunk)
     - 4.75
     - 6.12
   * - top: output stage
     - 2.80
     - 2.05
   * - top: filter bank control, ring, clock and reset
     - 0.74
     - 0.90

.. list-table:: By cell class
   :header-rows: 1

   * - class
     - partition, 1.2
     - partition, 1.3
     - top, 1.2
     - top, 1.3
   * - register clock pins
     - 3,965 flops, 9.66 mW
     - 3,892 flops, 4.42 mW
     - 6,143 flops, 16.07 mW
     - 6,148 flops, 9.78 mW
   * - registers, the rest
     - 7.08 mW
     - 4.22 mW
     - 14.14 mW
     - 11.47 mW
   * - clock tree cells
     - 795, 5.65 mW
     - 1,581, 3.61 mW
     - 2,081, 15.07 mW
     - 2,895, 14.96 mW
   * - clock gates
     - 48, 0.10 mW
     - 92, 0.26 mW
     - 26, 0.06 mW
     - 105, 0.45 mW
   * - memories
     - 2, 5.86 mW
     - 2, 5.85 mW
     - 5, 10.19 mW
     - 5, 10.06 mW
   * - other logic
     - 18,041, 4.78 mW
     - 16,249, 4.42 mW
     - 27,030, 8.50 mW
     - 25,060, 8.29 mW
   * - repair buffers, place
     - 3,141, 1.39 mW
     - 2,261, 0.81 mW
     - 5,462, 5.03 mW
     - 5,189, 4.69 mW
   * - repair buffers, tree, shift, route and ECO
     - 155, 0.07 mW
     - 627, 0.25 mW
     - 252, 0.13 mW
     - 336, 0.30 mW
   * - hold buffers, all stages
     - 369, 0.14 mW
     - 591, 0.19 mW
     - 610, 0.08 mW
     - 813, 0.14 mW
   * - reset tree cells (constant and reset nets)
     - 674
     - 0
     - 1,227
     - 1,339
   * - tie cells
     - (with spares)
     - 935
     - (with spares)
     - 725

The registers' clock pins fell by more than half at both levels. The
partition's clock tree fell too (5.65 to 3.61 mW), but the top's did not:
each gate's registers get a subtree of their own below the gate, balanced
to the rest of the tree with delay cells, and the top's tree grew from
2,081 to 2,895 cells. The timing loop and the merge fell most in the top,
because their registers now load only in the rounds and pushes that need
them. The partition's 674 buffers on constant nets are gone (tie cells by
place). The top's reset tree cells include the 83 buffers of the planned
core reset tree and the chains on its constant nets.

Cells
-----

Buffers, inverters and delay cells in the routed netlists, by the stage
whose names they carry (``scripts/buffer_counts.py``):

.. list-table::
   :header-rows: 1

   * - level
     - run 55: repair / hold / clock tree / other
     - run 59: repair / hold / clock tree / other
   * - partition
     - 3,970 / 369 / 786 / 1,764
     - 2,888 / 591 / 1,581 / 1,191
   * - top
     - 6,925 / 610 / 1,967 / 3,076
     - 6,827 / 813 / 2,679 / 2,931

The partition's repair buffers fell by a quarter with the tie cells by
place, and its clock tree doubled, because every gate's registers get a
subtree below the gate. The power tables above give the repair and hold
buffers by stage.

Band switch
-----------

``make signoff`` ran the exact-value band-switch run and the 200-switch runs
in traffic with seeds 11 to 13 (netlist checks, passed). On the same
layouts, in main's build folder, the runs in traffic ran again with seeds of
their own, all three at once (``make band-switch-traffic
BAND_TRAFFIC_SEEDS="typ:21 slow:22 fast:23"
BAND_TRAFFIC=build/checks/band_switch_traffic_seeds2``, about 20 minutes),
and 50 switches ran with wire delays at each corner (seeds 31 to 33,
``BAND_TRAFFIC_WIRES=1 BAND_SWITCH_PLUSARGS=+switches=50``, 45 to 50
minutes side by side):

.. list-table::
   :header-rows: 1

   * - run
     - symbols equal to the replay
     - shortest phases
     - fewest edges between select changes
   * - typical, seed 21
     - 9,826 of 9,826
     - 3.750 ns
     - 281
   * - slow, seed 22
     - 10,146 of 10,146
     - 3.750 ns
     - 266
   * - fast, seed 23
     - 10,121 of 10,121
     - 3.750 ns
     - 241
   * - typical, wire delays, 50 switches, seed 31
     - 2,685 of 2,685
     - 3.750 ns
     - 287
   * - slow, wire delays, 50 switches, seed 32
     - 2,972 of 2,972
     - 3.750 ns
     - 254
   * - fast, wire delays, 50 switches, seed 33
     - 3,089 of 3,089
     - 3.750 ns
     - 255

Each run passed with no unknown value, no break of the subchannel order, no
changed waiting symbol and no FIFO drop.

RTL checks
----------

The project bench passes 12 of 12 on the RTL of run 59 with its RTL
probes, in 74.4 s for all runs on cores shared with the layouts, against
the 40 s of the verification notes (28.0 s in release 1.2). Sign-off's
``bench`` ran 15 runs on the partition and 18 on the top, and ``gatesim``
ran them on the synthesized and final netlists from three random starts
and from all ones (24 items each), all passing. The mutant draws and
coverage are in the sign-off table above.

Not run, and misses
-------------------

- The partition's clock tree misses its budget of 1.5 ns from the pin
  (1.781 ns), because the tree builder balances every branch to the gated
  ones. The flat limits that the budget serves pass. Listed in
  ``signoff/pending`` as ``partition-clock``.
- The project bench takes 74.4 s against 40 s. Listed as ``bench-time``.
- The top's TopMetal2 grid keeps two short straps of the grid builder in the
  central channel's west half 2 um apart over 1,516 um. The kit's deck does
  not flag them (sign-off's ``drc`` passed), and a stand-in check of the
  database found them; they are left as built.
- The core reset tree's multiplexer stays in the control unit's fence, 800 um
  north of the hub that holds the feed buffers.
- Glitch power was not measured on these layouts (run 57 measured release
  1.2's).
- The model's idle-neighbour run fails as before; it is not part of
  ``make signoff``.

CI (``.ci/run``) on a clean clone of commit b83b1da with an empty HOME: 11
passed, 0 failed, in 17 minutes.
