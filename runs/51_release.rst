Release 1.0: make signoff from a clean checkout
===============================================

Run 51 is ``make signoff`` on a clean clone of commit 637245b, with an
empty build folder: both levels from committed files to GDS, the hand-off
folder, the project's own checks on cores 8 to 14, and the sign-off
command on cores 0 to 7. The rebuilt DEF and GDS of both levels have the
same SHA-256 as runs 47 and 50, and the hand-off views equal the committed
``views/`` file for file.

The make call was started with ``SIGNOFF_ARGS="--record --release"``, and
the sign-off command refused that combination in both runs (``SIGNOFF
ERROR: CI and releases compare figures with the record; write it in a run
of your own``), so ``make signoff`` ended as failed on both levels and on
``flat-timing-signoff``, which had no extraction to read. Every project
check of that make call passed. The sign-off runs were then run by hand in
the same clone, in this order: the partition and the top with
``--record``, ``make flat-timing-signoff``, and the partition and the top
with ``--release``. ``make signoff`` now does the same with
``SIGNOFF_ARGS=--record SIGNOFF_RELEASE=1`` (commit a9fc034).

Sign-off
--------

::

   SIGNOFF PASS fmtrx_eq: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS fmtrx: 31 passed; not applicable: frozen, faults, record

(with ``--record``), of which the top's run shows:
   PASS  rebuilt      14 of 14 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - setup slack, slow corner
     - +0.396 ns
     - +0.352 ns (func_plc), +1.426 ns (func_tp), +1.941 ns (scan_shift)
   * - hold slack, fast corner
     - +0.073 ns
     - +0.054 ns
   * - die area against the locked goal
     - 1,360,014 of 1,360,100 um2
     - 8,479,537 of 8,480,000 um2
   * - power at the workload
     - 34.2 mW
     - 204.9 mW
   * - static IR drop
     - 0.049%
     - 0.310%
   * - line and branch coverage
     - 100%, 99.2%
     - 99.3%, 98.5%
   * - mutants caught, all and control
     - 26 of 30, 20 of 20
     - 27 of 30, 18 of 20

The release runs that followed, on the same build, pass too. A release
leaves the kit's extra DRC rules out of a level over 10,000 cells; those
ran in the recorded runs.

::

   SIGNOFF PASS fmtrx_eq: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS fmtrx: 32 passed; not applicable: frozen, faults
   PASS  record       18 of 18 items passed

Project checks
--------------

::

   make signoff: netlist-checks passed
   make signoff: flat-timing passed
   make signoff: flat-timing-bad passed
   make signoff: antenna-strict-bad passed
   make signoff: bench passed
   make signoff: bench-assert-bad passed

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - 4 partition chains (989 and 992 flops) and 16 top chains (1,367 to
       1,376) shift exactly
   * - reset from X
     - no control output unknown, RTL and placed netlists, seeds 1 to 3
   * - band switch, exact values (typical delays, seed 1)
     - 200 switches, shortest high and low 3.750 ns, 7,797 symbols equal
       to the RTL run, 200 select changes at least 534 edges apart
   * - band switch in traffic, typical, seed 11
     - 200 switches, shortest phases 3.750 ns, 10,570 symbols equal to the
       replay, fewest edges between select changes 293
   * - band switch in traffic, slow, seed 12
     - 200 switches, shortest phases 3.750 ns, 10,745 symbols equal, 286
   * - band switch in traffic, fast, seed 13
     - 200 switches, shortest phases 3.750 ns, 10,179 symbols equal, 260
   * - bad inputs of the band-switch runs
     - all ten rejected on their own check
   * - flat timing, flow's extraction
     - every mode and corner and capture met, setup +0.083 ns, hold
       +0.047 ns
   * - flat timing, sign-off extraction
     - latest sink 4.931 ns, ``adc_`` 4.636 to 4.638 ns, ``sym_`` 4.643
       to 4.660 ns, skew with derates 0.590 ns, setup +0.082 ns
   * - bench with RTL probes
     - 12 of 12 runs

The band-switch runs in traffic took 21 to 22 minutes each, side by side,
with cell delays only. Wire delays are left out of them, because a run
with them went five times slower (20 switches at the slow corner took 40
minutes and passed).

Not run in this record: the strict antenna deck, which ran on the same
GDS in run 50 (no marker), the hand-off
SDC check, which misses its 1 ps bound in 10 of 54 comparisons as listed,
and the model's idle-neighbour run, which fails as listed.

CI (``.ci/run``) on a clean clone of commit 45e0633 with an empty HOME: 11
passed, 0 failed.
