Top: full sign-off passes in all three modes
============================================

The top was built from committed files and the sign-off command ran on it
in full with ``--record``, in all three modes at all three corners, on the
partition's run 42. It took 37 minutes with ``-j 8``, and DRC ended last, at 35.
The layout is the one of runs 44 and 45 with the 0.08 ns margin on the
ring crossings in the shift ECO.

::

   PASS  structure    7 of 7 items passed
   PASS  crossings    9 of 9 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   28 of 28 items passed
   PASS  slack        81 of 81 items passed
   PASS  clocks       24 of 24 items passed
   PASS  sdc          35 of 35 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  lvs          11 of 11 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   figures: synth_cells=33598 core_area_um2=8.35e+06 cell_area_um2=7.6144e+05 power_mw=207.4
   setup_slack_ns=0.59429 hold_slack_ns=0.03159
   SIGNOFF PASS fmtrx: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - mode
     - setup slack, slow / typical / fast (ns)
     - hold slack, slow / typical / fast (ns)
   * - ``func_plc``
     - +0.594 / +2.096 / +2.709
     - +0.212 / +0.099 / +0.032
   * - ``func_tp``
     - +1.063 / +2.867 / +3.078
     - +0.212 / +0.099 / +0.032
   * - ``scan_shift``
     - +1.507 / +3.693 / +4.872
     - +0.212 / +0.099 / +0.032

.. list-table::
   :header-rows: 1

   * - figure
     - run 40
     - this run
   * - ``scan_shift`` hold, slow corner
     - -4.182 ns
     - +0.212 ns
   * - ``scan_shift`` recovery, slow corner
     - -0.115 ns
     - met (setup +1.507 ns)
   * - slew and load misses
     - 6 and 2
     - 0
   * - IR drop, VDD and VSS
     - not run
     - 0.317%, 0.293%
   * - DRC, LVS
     - not run
     - clean, 177,914 instances compared
   * - coverage, lines and branches
     - not run
     - 99.3%, 98.5%

The project's own checks on the same layout:

::

   scan shift fmtrx: 16 chains PASS (timed, 122 s)
   reset fmtrx netlist seed 1: PASS, checks 493 errors 0, data outputs seen X after reset: none
   FIGURE clk_core edges 375554, shortest high 3.750 ns at 205.500 ns, shortest low 3.750 ns at 201.750 ns
   FIGURE values 7797 symbols compared with the reference (7797 there), 0 differ, 0 streams of another length
   band switch timed seed 1: PASS (1486 s)
   flat: func_plc slow setup WNS +0.433 ns, TNS +0.000 ns, 0 failing endpoints PASS
   flat: func_plc fast hold WNS +0.038 ns, 0 failing endpoints PASS
   flat: scan_capture fast hold WNS +0.038 ns, 0 failing endpoints PASS
   flat: func_plc slow clock insertion, every sink, early from 4.201 to late 4.998 ns
         (mid 4.462 to 4.715), limit 4.3 to 5.0 ns, 6199 sinks outside FAIL
   flat: func_plc slow clock skew, with derates less the common path 0.518 ns, limit 0.70 ns PASS
   FLAT TIMING FAIL

The flat run fails only on the lower bound of the insertion window (run
44), which stands in ``signoff/pending``.

Not judged: DRC ran without the density rules, and the strict antenna
deck was not run on the top. The ``rtl`` check rests 574 of 20,196
compare points (the DFT multiplier) on random cycles. The clock branch
below the hub is 2.26 ns against the plan's 2.2 ns, measured by the flow's
clock report only.
