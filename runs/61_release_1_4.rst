Release 1.4: spare cells, the partition's own clock tree and the layout's open findings
=====================================================================================

Run 61 is ``make -j 2 signoff SIGNOFF_ARGS=--record SIGNOFF_RELEASE=1`` on
a clean clone of commit 5630335 with an empty build folder. It rebuilt both
levels from committed files, wrote the hand-off folder, ran the project's
checks on cores 8 to 14 beside the sign-off command on cores 0 to 7, then
``make flat-timing-signoff``, both levels under the release bars, and
``make flat-timing-compare``. The function is that of release 1.3: the RTL
and the testbench did not change, and ``signoff lock`` passes.

Both levels give **SIGNOFF PASS** with ``--record`` and again under the
release bars, every project check of ``make signoff`` passes, and the flat
timing on sign-off's parasitics equals the flow's in all 28 figures. The
run took 84 minutes, of which the layouts of both levels took about 10.
The committed views equal the rebuilt ones (sign-off's ``rebuilt``). CI
(``.ci/run``, empty HOME) passed on a clean clone of commit c308c97: 11
passed, 0 failed, 16 minutes.

The final DEF of each level in the clone equals, byte for byte, the one in
the build folder where the candidate was closed, so the runs below that
ran there (the band switch with second seeds and with wire delays, the
glitch power and the power breakdown) are on run 61's layouts.

What changed since run 59
-------------------------

.. list-table::
   :header-rows: 1

   * - cause
     - change
     - before
     - after
   * - Neither level had a spare flop, so no later fix could add state in
       the metal layers alone.
     - Spare scan flops with a reset, one for each 100 registers of a fence
       and clock, placed beside their registers before the tree, on the
       clock ahead of the gates and stitched into the chains; a spare gate
       group beside each, with AOI, OAI, XOR, a buffer and a tie-high cell
       added to every group (specification, spare cells; design review,
       M1 to M6).
     - 0 spare flops; 46 and 80 groups of five cells
     - 39 and 71 spare flops; 59 and 137 groups of ten cells
   * - The tree builder hung three or four buffer levels behind each weak
       gate of the partition and balanced the rest of the tree to the
       slowest gate.
     - The tree stage builds the partition's tree with the same levels to
       every register, a gate copy for each further eight leaves, trunk
       spans of 250 and 600 um and delay cells ahead of early drivers.
     - 1.77 to 1.93 ns (builder), sign-off's mean 1.781 ns
     - 1.29 to 1.55 ns (tree stage), sign-off's mean 1.300 ns
   * - The core reset's bypass multiplexer stayed in the control unit's
       fence, because it kept its group when the tree script moved it.
     - It joins the fence at the hub, its inputs are buffered afresh, and
       the reset tree is held before the place stage's setup repair.
     - 810 um from the hub; ``scan_shift`` bound from ``rst_core_n``
       +0.768 ns flat
     - at the hub; ``scan_shift`` bound +1.488 ns flat
   * - The grid builder stacks its added TopMetal2 straps at the LEF's 2 um
       spacing, and the script compared only a VDD strap against a VSS one
       of a short pair.
     - Every added strap moves up until it clears every strap below it by
       5 um, with its vias and pin shapes.
     - the channel's VDD and VSS straps 2 um apart over 1,516 um (lower
       edges at y = 1,126 and 1,138 um)
     - 5 um apart (y = 1,126.34 and 1,141.34 um), 5 um from the full VDD
       strap below
   * - A scan enable buffer that the timing-driven placement made stood in
       the control fence, 2,700 um from its net at the merge, and sign-off
       read a 2.98 ns input slew (first candidate).
     - The top's place stage moves every buffer that stands over 1,000 um
       from all pins of its nets back to its loads (4 in run 61).
     - ``electrical`` failed on 7 pins
     - passes
   * - The wire-delay workload of release 1.2 differed from the model,
       because the bench's falling-edge drive overtook the slower clock
       tree of the timed cell models at the ADC port (run 60).
     - The timed runs of ``make glitch-power`` delay ``adc_*`` and
       ``sym_ready`` by a quarter period.
     - ``make glitch-power`` failed on release 1.2's layouts
     - passes on run 61's layouts, every symbol equal to the model's

Sign-off
--------

::

   SIGNOFF PASS fmtrx_eq: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS fmtrx: 31 passed; not applicable: frozen, faults, record

and under the release bars on the same build::

   SIGNOFF PASS fmtrx_eq: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS fmtrx: 32 passed; not applicable: frozen, faults

Both release runs passed the ``record`` check (17 and 18 items), and the
run ended with ``make signoff: every check passed``. The project checks
gave: scan shift through the 4 partition chains and 16 top chains, no
output unknown after reset on the RTL and the placed netlists of both
levels (seeds 1 to 3), the bench's twelve runs in 69.8 s, the hand-off SDC
check with 36 worst slacks and 4,866 port slacks within 1 ps (largest
difference 0.0000 ns), the mirrored partitions' IR drop (VDD 0.0587%, VSS
0.0408%), the keep-out free on every layer, and each bad input rejected.

Sign-off's own figures, each level timed alone with its views, against
release 1.3 (run 59):

.. list-table::
   :header-rows: 1

   * - figure
     - run 59
     - run 61
   * - partition setup, slow corner, ``func_plc``
     - +0.539 ns
     - +0.532 ns
   * - partition hold, fast corner
     - +0.087 ns
     - +0.108 ns
   * - top setup, slow corner, ``func_plc`` / ``func_tp`` / ``scan_shift``
     - +0.877 / +1.377 / +0.808 ns
     - +0.659 / +1.259 / +1.521 ns
   * - top setup, fast corner, ``func_plc`` / ``func_tp`` / ``scan_shift``
     - +2.851 / +3.078 / +4.676 ns
     - +2.864 / +3.084 / +5.022 ns
   * - top hold, fast / typical / slow corner, every mode
     - +0.054 / +0.121 / +0.240 ns
     - +0.055 / +0.093 / +0.168 ns
   * - partition clock latency, slow (budget 1.5 ns)
     - 1.781 ns
     - 1.300 ns
   * - partition clock skew / port register skew / clock slew
     - 0.213 / 0.118 ns / 67 ps
     - 0.291 / 0.116 ns / 142 ps
   * - top clock skew / port register skew / clock slew
     - 0.532 / 0.213 ns / 61 ps
     - 0.533 / 0.213 ns / 61 ps
   * - partition IR drop, VDD / VSS, upright feed points; mirrored
     - 0.0408% / 0.0419%; 0.0415% / 0.0427%
     - 0.0615% / 0.0414%; 0.0587% / 0.0408%
   * - top IR drop at the reachable strap ends, VDD / VSS
     - 0.328% / 0.324%
     - 0.303% (3.64 mV) / 0.304% (3.64 mV)
   * - power at the workload, partition / top with partitions
     - 24.03 / 156.26 mW
     - 24.41 / 158.79 mW
   * - cells synthesized, partition / top
     - 21,150 / 31,562
     - 21,150 / 31,562
   * - cell area, partition / top
     - 465,622 / 787,069 um2
     - 469,434 / 796,581 um2
   * - die area, partition / top (goals 1,360,100 / 8,480,000 um2)
     - 1,310,587 / 8,230,118 um2
     - 1,310,587 / 8,230,118 um2
   * - partition utilization
     - 52.3%
     - 52.6%
   * - wire length, partition / top
     - 1.458 / 3.813 m
     - 1.459 / 3.767 m
   * - coverage, lines / branches, partition / top
     - 100 / 99.1%, 99.3 / 98.5%
     - 100 / 99.1%, 99.3 / 98.5%
   * - mutants caught, partition (all, control) / top
     - 28 of 30, 20 of 20 / 26 of 30, 19 of 20
     - 28 of 30, 20 of 20 / 26 of 30, 19 of 20
   * - ``rtl`` compare points on random cycles, partition / top
     - 440 of 12,339 / 578 of 20,211
     - 439 of 12,339 / 574 of 20,211

The partition's VDD drop rose because the new tree's root buffer
(``sg13g2_buf_16``) stands at the clock pin on the north edge, where the
worst point now lies (0.738 mV at the root). The top's drop fell with the
channel straps moved apart.

How sign-off treats the spare flops
-----------------------------------

- ``equiv`` and ``rtl`` have no compare point on a spare flop, because with
  ``scan_en`` at 0 its output reaches no port and no register. Both count
  the design's registers alone: 3,892 of 3,892 in the partition and
  6,143 of 6,143 in the top, as in run 59.
- ``clocks`` counts each spare as a clock pin of the tree: 3,935 in the
  partition (3,896 in run 59, 39 spares) and 6,228 in the top.
- The project's scan-shift check shifts through them with the rest: four
  partition chains of 983 and 982 flops (973 in run 59) and
  16 top chains of 1,361 to 1,372 links, each passing a partition's chain.
- ``slack`` times their scan inputs in ``scan_shift``. Their data inputs are
  constant.

Flat timing
-----------

``make flat-timing`` and ``make flat-timing-signoff`` time both routed
levels as one, on the flow's and on sign-off's parasitics, and give the
same figures:

.. list-table::
   :header-rows: 1

   * - figure (slow corner unless named)
     - run 59
     - run 61
   * - setup ``func_plc`` / ``func_tp`` / ``scan_shift``
     - +0.375 / +1.365 / +0.768 ns
     - +0.469 / +1.239 / +1.488 ns
   * - hold, fast / slow corner
     - +0.030 / +0.203 ns
     - +0.032 / +0.134 ns
   * - latest ``clk_core`` sink, late (limit 5.0 ns, 30 ps to spare)
     - 4.919 ns
     - 4.961 ns
   * - ``adc_`` / ``sym_`` port registers, mid (4.6 to 4.9 ns)
     - 4.626-4.628 / 4.638-4.646 ns
     - 4.672-4.673 / 4.638-4.646 ns
   * - skew with the derates / nominal (0.70 / 0.45 ns)
     - 0.612 / 0.352 ns
     - 0.679 / 0.392 ns
   * - longest branch below the hub (flow's report, aim 2.2 ns)
     - 2.536 ns
     - 2.558 ns

The ``scan_shift`` bound is the path from ``rst_core_n`` through the
reset multiplexer, now at its hub. The skew's ends are the lockup latch of
chain 0 and a merge register, 0.021 ns inside the limit.

Band switch
-----------

``make signoff`` ran the exact-value band-switch run and the 200-switch runs
in traffic with seeds 11 to 13 (netlist checks, passed). On the same
layouts, in the build folder where the candidate was closed, the runs in
traffic ran again with seeds of their own (``make band-switch-traffic
BAND_TRAFFIC_SEEDS="typ:21 slow:22 fast:23"``, about 45 minutes side by
side), and 50 switches ran with wire delays at each corner (seeds 31 to
33, ``BAND_TRAFFIC_WIRES=1 BAND_SWITCH_PLUSARGS=+switches=50``, about 75
minutes side by side on shared cores). Every run passed, with every
phase of ``clk_core`` at 3.750 ns or longer:

.. list-table::
   :header-rows: 1

   * - run
     - symbols equal to the replay
   * - typical / slow / fast, seeds 11 / 12 / 13, 200 switches
     - 10,590 / 10,726 / 10,155
   * - typical / slow / fast, seeds 21 / 22 / 23, 200 switches
     - 9,786 / 10,185 / 10,104
   * - typical / slow / fast, seeds 31 / 32 / 33, wire delays, 50 switches
     - 2,691 / 2,972 / 3,089

The wire-delay runs applied 320,445, 316,875 and 323,980 input delays
(longest 0.552, 0.652 and 0.457 ns).

Power and glitches
------------------

Sign-off's power at the workload, and ``make power-breakdown`` on the same
layouts (mW):

.. list-table::
   :header-rows: 1

   * - class
     - partition, run 59
     - partition, run 61
     - top's own, run 59
     - top's own, run 61
   * - registers (clock pins)
     - 8.64 (4.42)
     - 8.60 (4.54)
     - 21.25 (9.78)
     - 21.19 (9.90)
   * - clock tree cells and gates
     - 3.86
     - 4.10
     - 15.41
     - 16.29
   * - memories
     - 5.85
     - 5.85
     - 10.06
     - 10.06
   * - other logic
     - 4.42
     - 4.40
     - 8.29
     - 8.19
   * - repair and hold buffers
     - 1.25
     - 1.23
     - 5.13
     - 4.98
   * - spare cells (gates only in run 59, not listed apart)
     -
     - 0.23 (707 cells)
     -
     - 0.42 (1,517 cells)
   * - all
     - 24.03
     - 24.41
     - 60.14
     - 61.14

The block draws 158.79 mW, 1.6% over release 1.3 and under release 1.4's
limit of 159.4 mW (release 1.3's 156.3 mW and 2% for the spare flops'
clock pins). The partition draws
14.95 mW in ``func_tp`` (14.77 mW in run 59).

``make glitch-power`` ran on the same layouts (92 minutes on shared cores):
the three runs of the workload without delays, with cell delays and with
cell and wire delays checked all 3,735 symbols against the model and
passed, each ending on the bench's watchdog at the window's end as the
target expects. In the settled window (3,072 cycles) the block draws
218.66 mW without delays, 267.48 mW with cell delays (+22.3%) and
265.82 mW with cell and wire delays (+21.6%): the partition 34.97, 43.45
and 43.16 mW a copy, the top's own cells 78.79, 93.67 and 93.19 mW. Run 57
gave +20.1% with cell delays on release 1.2's layouts.

What failed or was not checked
------------------------------

- The partition's clock tree misses its 1.5 ns budget at the latest 56
  sinks (up to 1.548 ns at the tree stage), although sign-off's mean is
  1.300 ns. Sizing their driver up (1.562 ns) or down (1.640 ns) made them
  later, and balancing every driver both ways raised the partition to
  24.76 mW, which the power limit does not leave room for. The row
  ``partition-clock`` stays in ``signoff/pending`` with these figures.
- The bench takes 69.8 s against 40 s (``bench-time``, unchanged cause).
- The longest clock branch below the top's hub is 2.558 ns against the
  aim of 2.2 ns. Nothing was changed for it.
- The central channel's mouth crowds the top's route. Two partition
  versions before this one left 57 and 12 gcells over capacity there; run
  61 has none, and the check was not changed.
- The spare design was reviewed on a trial layout before the fixes M1 to
  M3 went in. The walk-through was not repeated on run 61's layout, and no
  fix netlist was built or proved.
- The placement rule for a synchronizer's bypass still misses the reset
  multiplexer, and its comment says otherwise. The reset tree script moves
  the multiplexer instead.
- The strict antenna deck was not run on release 1.4's GDS.
- The earlier candidates of this release were built in working folders
  only; the first failed sign-off's ``electrical`` check on the stray scan
  enable buffer (found with ``--only``), which the place stage now moves.
