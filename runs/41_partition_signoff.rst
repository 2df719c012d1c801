Partition: full sign-off
========================

The partition was built in ``build/`` from committed files with
``make fmtrx_eq`` (synthesis to GDS and the three corner views), and the
sign-off command ran on it in full, in all three modes at all three
corners, with ``-j 8 --record``. It took 38 minutes.

The run before it, on the same layout, failed two checks. ``structure``
found ``scan_mode`` unread in the partition, which has no reset bypass or
clock mux, so the port is now allowed with that reason. ``gatesim`` failed
all 22 runs at time 0: the gate-level runs start the bench's variables and
every register at random, so the ring check fired on a clock edge at time 0
that was no real one, and the merge's one-hot assertion fired before the
reset had reached it. The bench now states a start value for each of its
variables, drops both resets at time 0 so every asynchronous reset sees an
edge, and judges the ring after a whole ring cycle; the two RTL assertions
are disabled in reset. The mutant shortfall of the run before (23 of 30)
was closed by the tap-clear case.

::

   PASS  slack        45 of 45 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  ir           2 of 2 items passed
   figures: synth_cells=23071 core_area_um2=1.3078e+06 cell_area_um2=4.8033e+05
   power_mw=34.676 setup_slack_ns=0.46744 hold_slack_ns=0.050323
   SIGNOFF PASS fmtrx_eq: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 19 (first full run)
     - this run
   * - verdict
     - FAIL (structure, gatesim, mutants)
     - PASS
   * - setup, func_plc, slow
     - +0.467 ns
     - +0.467 ns
   * - hold, fast
     - +0.050 ns
     - +0.050 ns
   * - IR drop, VDD and VSS
     - 0.047%, 0.042%
     - 0.047%, 0.042%
   * - mutants, all and control
     - 23 of 30, 18 of 20
     - 26 of 30, 19 of 20

Not judged here: flat timing with the top, and the partition's views
against the top's use of them, which the top's run and the project's own
flat timing script are for. The IR drop feeds the partition where the top's
TopMetal2 straps will cross it (``scripts/power_sources.py``); the top's
own drop is not run yet. DRC ran the main and extra rules, not the density
rules.
