Release 1.2: both levels rebuilt from committed files and signed off
=====================================================================

Run 55 is ``make -j 2 signoff SIGNOFF_ARGS=--record SIGNOFF_RELEASE=1`` on
a clean clone of commit af74fa2 with an empty build folder. It rebuilt both
levels from committed files, wrote the hand-off folder, ran the project's
checks on cores 8 to 14 beside the sign-off command on cores 0 to 7, then
``make flat-timing-signoff``, both levels under the release bars, and
``make flat-timing-compare``. It took 73 minutes, of which the layouts of
both levels took about 6.

The flow's final figures equal run 53's (top setup +0.469 ns, partition
+0.377 ns), and sign-off's ``levels`` and view checks found the committed
views of run 53 equal to the rebuilt ones. The GDS of run 53 was not kept,
so the layouts were not compared file by file.

Run 54, the same call on commit 9bd2991 with run 53's layouts in its build
folder, was cut off when its machine shut down. Before that the partition
had given SIGNOFF PASS with its figures recorded, and one project check had
failed: ``flat-timing-bad``, whose bad input put 1.5 pF on the first clock
leaf net in the SPEF's name map. That net had become a leaf behind a clock
gate, whose registers stand early in the window, so the bad run failed hold
(-0.655 ns) but not skew, which the check requires. Commit af74fa2 takes the
first leaf below a tap of the main tree instead; on the same layouts the bad
run then failed skew at 4.359 ns derated and was rejected. Run 54's record
of the partition was lost with the machine; run 55 recorded it again.

Sign-off
--------

::

   SIGNOFF PASS fmtrx_eq: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS fmtrx: 31 passed; not applicable: frozen, faults, record

with ``--record``, and under the release bars on the same build::

   SIGNOFF PASS fmtrx_eq: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS fmtrx: 32 passed; not applicable: frozen, faults

Both release runs passed the ``record`` check (17 and 18 items). The
recorded figures are committed in ``runs/signoff.csv``.

Release 1.1 and release 1.2
---------------------------

Run 52 signed off the layouts of run 51 (release 1.1, commit 68aa105); run
55 signs off those of run 53 rebuilt. Flat timing gives the flow's
extraction (``make flat-timing``) and sign-off's (``make
flat-timing-signoff``); in run 55 each figure is the same on both (``flat
compare: 0 figures over the aim of 10 ps (clock) or 20 ps (slack)``).

.. list-table::
   :header-rows: 1

   * - figure
     - run 52, flow extraction
     - run 52, sign-off extraction
     - run 55, both extractions
   * - flat setup WNS ``func_plc`` slow / fast
     - +0.083 / +2.569 ns
     - +0.082 / +2.590 ns
     - +0.377 / +2.757 ns
   * - flat setup WNS ``func_tp`` slow / fast
     - +1.420 / +3.067 ns
     - +1.406 / +3.068 ns
     - +0.987 / +3.073 ns
   * - flat setup WNS ``scan_shift`` slow / fast
     - +2.211 / +5.168 ns
     - +1.906 / +5.013 ns
     - +0.107 / +4.318 ns
   * - flat hold WNS, slow / fast, every mode
     - +0.082 / +0.047 ns
     - +0.100 / +0.029 ns
     - +0.061 to +0.065 / +0.036 ns
   * - latest ``clk_core`` sink, late, slow
     - 4.821 ns
     - 4.931 ns
     - 4.920 ns (0.080 ns to 5.0 ns)
   * - ``adc_`` / ``sym_`` port registers, mid, slow
     - 4.511 / 4.531 ns from
     - 4.636-4.638 / 4.643-4.660 ns
     - 4.638-4.641 / 4.627-4.648 ns
   * - ``clk_core`` skew, derated less the common path / nominal
     - 0.635 ns / -
     - 0.590 ns / -
     - 0.624 / 0.361 ns

The run 52 columns are those of run 51's layouts (run 53 record,
correlation), which run 52 signed off unchanged.

Sign-off's own figures, each level timed alone with its views:

.. list-table::
   :header-rows: 1

   * - figure
     - run 52
     - run 55
   * - partition setup, slow corner (every mode)
     - +0.396 ns
     - +0.594 ns (``func_plc``), +4.198 (``func_tp``), +17.321 (``scan_shift``)
   * - partition hold, fast corner
     - +0.073 ns
     - +0.099 ns
   * - top setup, slow corner, ``func_plc`` / ``func_tp`` / ``scan_shift``
     - +0.352 / +1.426 / +1.941 ns
     - +0.556 / +1.003 / +0.155 ns
   * - top setup, fast corner, ``func_plc`` / ``func_tp`` / ``scan_shift``
     - not kept
     - +2.851 / +3.083 / +4.348 ns
   * - top hold, fast / typical / slow corner, every mode
     - +0.054 ns at the fast corner
     - +0.061 / +0.113 / +0.202 ns
   * - partition clock latency, slow (limit 1.5 ns)
     - not kept
     - 1.332 ns
   * - top clock skew / port register skew / clock slew (sign-off's measures)
     - 0.524 / 0.150 ns / 60 ps (run 50)
     - 0.450 / 0.128 ns / 61 ps
   * - partition IR drop, VDD / VSS
     - 0.049% / -
     - 0.0755% / 0.0453%; mirrored feed points 0.0761% / 0.0460%
   * - top IR drop at the 91 reachable strap ends, VDD / VSS
     - 0.342% / 0.309%
     - 0.349% (4.19 mV) / 0.280% (3.36 mV)
   * - power at the workload, partition / top with partitions
     - 34.16 / 204.86 mW
     - 34.73 / 208.18 mW
   * - cells synthesized, partition / top (sign-off's ``synth_cells``)
     - 23,071 / 33,598
     - 23,071 / 33,598
   * - cell area, partition / top
     - 483,245 / 764,403 um2
     - 484,445 / 781,086 um2
   * - wire length, partition / top
     - 1.515 / 3.812 m
     - 1.512 / 3.931 m
   * - coverage, lines / branches, partition and top
     - not kept
     - 100 / 99.2%, 99.3 / 98.5%
   * - mutants caught, partition (all, control) / top
     - 26 of 30, 20 of 20 / 27 of 30, 18 of 20
     - 26 of 30, 20 of 20 / 27 of 30, 18 of 20
   * - ``rtl`` compare points on random cycles, partition / top
     - 286 of 12,558 / 576 of 20,196
     - 285 of 12,558 / 574 of 20,196

The top's sign-off now reads its least setup in ``scan_shift``, on the
reset bound through the test bypass that flat timing gives at +0.107 ns
(run 53 record). Sign-off times the partition through its view there, and
with the cell library of its own platform (Open, in the README).

Buffers, inverters and delay cells in the routed netlists, by the stage
whose names they carry (``scripts/buffer_counts.py``; run 52's netlists
rebuilt from commit 68aa105 to the same final figures, top setup +0.083 ns
and partition +0.338 ns in the flow):

.. list-table::
   :header-rows: 1

   * - level
     - run 52: repair / hold / clock tree / other
     - run 55: repair / hold / clock tree / other
   * - partition
     - 3,946 / 325 / 820 / 1,768
     - 3,970 / 369 / 786 / 1,764
   * - top
     - 6,668 / 495 / 2,079 / 3,055
     - 6,925 / 610 / 1,967 / 3,076

Project checks
--------------

::

   make signoff: netlist-checks passed
   make signoff: flat-timing passed
   make signoff: flat-timing-bad passed
   make signoff: flat-timing-compare-bad passed
   make signoff: antenna-strict-bad passed
   make signoff: bench passed
   make signoff: bench-assert-bad passed
   make signoff: handoff-check passed
   make signoff: handoff-check-bad passed
   make signoff: view-modes-bad passed
   make signoff: keepout-check-bad passed
   make signoff: ir-mirrored passed
   make signoff: ir-mirrored-bad passed
   make signoff: every check passed

The netlist checks: scan shift through the 4 partition chains (989 and 992
flops) and 16 top chains (1,373 and 1,376), no data output unknown after
reset in RTL and netlists of both levels (seeds 1 to 3), the exact
band-switch run (7,797 symbols in 201 streams equal to the RTL, shortest
phases 3.750 ns), and the band switch in traffic at the typical, slow and
fast corners with seeds 11 to 13 (10,560, 10,669 and 10,162 symbols in 201
streams, none unknown, fewest clock edges between select changes 293, 288
and 260, 25 to 26 minutes each). Every bad input was rejected on its own
check. The hand-off SDC check read all 18 SDCs with every worst slack and
every port slack within 1 ps of the flow.

CI (``.ci/run``) on a clean clone of commit af74fa2 with an empty HOME: 11
passed, 0 failed, in 14 minutes, beside run 55.

Not run or open
---------------

- The strict antenna deck is not part of ``make signoff`` (only its bad
  input is). It ran after run 55 on run 55's top GDS with the partitions
  (``make antenna-strict`` in the same clone): 31 rules read, 0 markers,
  ANTENNA STRICT PASS, as on run 53's GDS.
- The model's idle-neighbour run was not part of this run and fails as
  listed.
- The band-switch runs in traffic with second seeds and with wire delays
  ran on the layouts of run 52 and were not repeated.
