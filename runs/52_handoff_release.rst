Release 1.1: hand-off SDCs a corner, the PLL keep-out and the strap ends
========================================================================

Run 52 is ``make signoff SIGNOFF_ARGS=--record SIGNOFF_RELEASE=1`` on a
clean clone of commit bf48c8b. Its build folder held the two levels of run
51 (``build/fmtrx`` and ``build/fmtrx_eq``) and nothing else. Every layout
stage found its inputs unchanged and did not run. The GDS merge of both
levels ran again, because its rule goes by file dates, and wrote the same
GDS (SHA-256 equal); commit d433dff then made that rule go by content
too. The DEF of both levels is that of runs 47, 50 and 51.
Everything after the layout ran: the hand-off folder, the project's checks
on cores 8 to 14, and the sign-off command on cores 0 to 7.

What changed since run 51
-------------------------

The three changes are in the hand-off and in the top's power feed points.
The design, the constraints and the layout scripts did not change.

- The hand-off SDC check of run 51 missed its 1 ps bound in 10 of 54
  comparisons, because one SDC a mode named one reference register a clock
  for every corner, where the project's constraints take the register
  nearest the mean arrival at each corner. The clock reconvergence credit
  between a port path and its reference register follows the shared part of
  the tree, so the choice moved worst slacks by up to 9.3 ps. The hand-off
  now has one SDC a mode and corner (18 files), and the check compares every
  port's setup and hold slack as well as the worst slacks.
- The top's LEF obstructed its whole outline, the PLL keep-out included, so
  the chip could not place its PLL there. It now leaves the keep-out open on
  every layer, gives the L-shaped footprint on ``OVERLAP``, and a new check
  holds the opening to the routed GDS.
- The IR analysis of the top fed both ends of every TopMetal2 strap,
  including five ends inside the block that the chip cannot reach through
  the abstract. It now feeds the 91 ends at the die's west and east edges
  and at the keep-out, and the LEF opens TopMetal2 in front of each.

Sign-off
--------

::

   SIGNOFF PASS fmtrx_eq: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS fmtrx: 31 passed; not applicable: frozen, faults, record

with ``--record``, of which the top's run shows::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      20 of 20 items passed, 2 s
   PASS  ir           2 of 2 items passed, 559 s
   PASS  drc          3 of 3 items passed, 1482 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s

The figures that the two runs wrote into ``runs/signoff.csv`` are the same
as run 51's, so the file did not change. The release runs on the same
build:

::

   SIGNOFF PASS fmtrx_eq: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS fmtrx: 32 passed; not applicable: frozen, faults
   PASS  record       18 of 18 items passed, 0 s

A release leaves the kit's extra DRC rules out of a level over 10,000
cells; those ran in the recorded runs.

.. list-table::
   :header-rows: 1

   * - figure
     - run 51
     - run 52
   * - top static IR drop, ``VDD``
     - 0.310% (3.72 mV), 48 feed points
     - 0.342% (4.10 mV), 45 feed points
   * - top static IR drop, ``VSS``
     - 0.302% (3.63 mV), 48 feed points
     - 0.309% (3.71 mV), 46 feed points
   * - hand-off SDC check
     - 44 of 54 within 1 ps (worst slacks only)
     - 36 worst slacks and 4,866 port slacks within 1 ps, 18 SDCs
   * - top LEF over the PLL keep-out
     - obstructed on every layer
     - open over 460.56 um on every layer, 91 strap corridors open on
       TopMetal2

Every other sign-off figure of both levels equals run 51's (setup +0.396
and +0.352 ns, hold +0.073 and +0.054 ns, partition IR 0.049%, mutants
26 of 30 and 20 of 20 in the partition, 27 of 30 and 18 of 20 in the top,
and the ``rtl`` check's 286 of 12,558 and 576 of 20,196 compare points on
random cycles). ``make signoff`` took 64 minutes.

Project checks
--------------

::

   make signoff: netlist-checks passed
   make signoff: flat-timing passed
   make signoff: flat-timing-bad passed
   make signoff: antenna-strict-bad passed
   make signoff: bench passed
   make signoff: bench-assert-bad passed
   make signoff: handoff-check passed
   make signoff: handoff-check-bad passed
   make signoff: view-modes-bad passed
   make signoff: keepout-check-bad passed

The keep-out check of the top's GDS, which the hand-off LEF waits for::

   keepout: fmtrx keep-out 0 0 460.800 460.800 um, no wire and no cell inside; cells at its edge overhang by 0.240 um
   keepout: 91 strap corridors free of TopMetal2 and TopVia2
   keepout: free square 460.560 um on every layer PASS

The standard cells along the keep-out's east and north edges reach 0.24 um
into it with their wells and implants, so the LEF opens the 460.56 um
square and not the 460.80 um that the layout blocks.

The netlist checks give the figures of run 51: scan shift through the 4
partition chains (989 and 992 flops) and the 16 top chains (1,367 to
1,376), no control output unknown after reset (RTL and placed netlists,
seeds 1 to 3), the exact band-switch run (7,797 symbols equal to the RTL,
shortest phases 3.750 ns), and the band switch in traffic at the typical,
slow and fast corners (10,570, 10,745 and 10,179 symbols equal to the
replay, fewest clock edges between select changes 293, 286 and 260). Every
bad input of these runs, the bench assertion, the antenna deck, the flat
timing, the hand-off SDC check, the view modes and the keep-out check was
rejected on its own check. Flat timing met setup and hold in every mode
and corner and in capture, setup +0.083 ns (``func_plc``, slow) and hold
+0.047 ns (fast) on the flow's extraction. On the sign-off extraction
(``make flat-timing-signoff``) it gave setup +0.082 ns and hold +0.100 ns
in ``func_plc`` at the slow corner, the latest sink at 4.931 ns, the
``adc_`` and ``sym_`` port registers at 4.636 to 4.638 and 4.643 to
4.660 ns and the derated skew 0.590 ns, as in run 51.

Band switch in traffic, second seeds
------------------------------------

After run 52, on the same routed netlists, the band switch in traffic ran
again at each corner with seeds of its own, all three at once
(``make band-switch-traffic BAND_TRAFFIC_SEEDS="typ:21 slow:22 fast:23"
BAND_TRAFFIC=build/checks/band_switch_traffic_seeds2``, 21 minutes):

.. list-table::
   :header-rows: 1

   * - corner, seed
     - symbols equal to the replay
     - shortest phases
     - fewest edges between select changes
   * - typical, 21
     - 9,770 of 9,770
     - 3.750 ns
     - 281
   * - slow, 22
     - 10,190 of 10,190
     - 3.750 ns
     - 266
   * - fast, 23
     - 10,116 of 10,116
     - 3.750 ns
     - 241

Each run made 200 switches with no unknown value, no break of the
subchannel order, no changed waiting symbol and no FIFO drop, and passed.

Then 50 switches ran with wire delays at each corner (seeds 31, 32 and 33,
``BAND_TRAFFIC_WIRES=1 BAND_SWITCH_PLUSARGS=+switches=50``, 80 minutes side
by side): 2,708, 2,983 and 3,053 symbols equal to the replay, shortest
phases 3.750 ns, nothing unknown, and all three passed. The verification
plan's netlist checks section gives their figures.

Not run in this record: the strict antenna deck, which ran on the same GDS
in run 50 (no marker), and the model's idle-neighbour run, which fails as
listed.

CI (``.ci/run``) on a clean clone of commit 68aa105 with an empty HOME: 11
passed, 0 failed, in 12 minutes.
