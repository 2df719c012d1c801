Partition: rebuilt from a clean build folder, full sign-off
==========================================================

The partition was built again from committed files in an empty build
folder (``make fmtrx_eq``, 8 threads), and the sign-off command ran on it in
full, in all three modes at all three corners. The build took two minutes
and the sign-off run 25 minutes (``-j 8``). The layout is the one of run 41:
sign-off reads the same slack, power and cell count.

::

   PASS  slack        45 of 45 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  ir           2 of 2 items passed
   PASS  record       17 of 17 items passed
   figures: synth_cells=23071 core_area_um2=1.3078e+06 cell_area_um2=4.8033e+05
   power_mw=34.676 setup_slack_ns=0.46744 hold_slack_ns=0.050323
   SIGNOFF PASS fmtrx_eq: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

The ``rtl`` check notes that 430 of its 12,558 compare points (the
derotator's phase) rest on 20,000 random cycles and are not proved. DRC ran
the main and extra rules, not the density rules.
