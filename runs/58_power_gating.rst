Clock gating at the workload's enables: partition measured, top not closed
===========================================================================

Run 58 is the set of layouts of the gated RTL (commit 65fd254 of the RTL,
flow as on main) made in build folders of their own at eight threads, with
sign-off's power check on the partition and the RTL checks of both levels.
It follows the breakdown of run 56. No layout of this RTL reached the end of
the top's flow, so nothing here is signed off and release 1.2 (commit
af74fa2) stays the signed-off state.

What changed
------------

- The register groups that run 56 showed clocked in every cycle while their
  data changes in one of 20 to 200 are clocked through ``clock_gate`` by the
  pipeline's own enables: 92 gates in the partition (3,892 flops, most of
  them behind a gate), 98 in the top. The unit notes list each group and
  its enable.
- The partition's three slot delay lines are one, the tap write mask is two
  flops, and the Farrow read entry holds between loads.
- The filter bank skips the memory reads of samples before sample 0, 240 of
  the 512 read cycles of the first 16 frames after every start.
- The placement gives constant pins tie cells by place in the partition
  (``flow/tie_cells.tcl``), and the top's shift-mode repair keeps its
  buffers.

Integration found four faults in the first merge, each fixed before the
figures below:

- One gate for the four strip stages, one for the eight MAC lanes and one
  for the return stage of each partition drove registers spread over a
  partition edge or the whole MAC array, and their branches ran 2.7 to
  4.3 ns below the top's hub against 2.0 ns for the rest, so the top's
  insertion reached 5.3 ns. The strip stages beside the partitions went back
  to the free clock and the lanes got a gate each.
- The gated merge output registers are the ``sym_`` port registers, and
  their arrival left the port window (4.42 ns at the route stage). They
  went back to the free clock.
- The review's first finding (the design review, power changes): gated
  registers with an asynchronous reset took no reset in a two-state start
  with the reset already low. Every such gate of the top now opens with
  the reset.

Partition
---------

Sign-off's power check on the routed partition of the gated RTL, against
run 56:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (run 56)
     - gated RTL (run 58)
   * - power_mw
     - 34.73
     - 23.90 (-31.2%)
   * - sequential / clock / combinational / memories, mW
     - 16.75 / 5.75 / 6.37 / 5.86
     - 8.62 / 3.59 / 5.83 / 5.85
   * - register clock pins, mW (the breakdown's fit)
     - 9.66
     - 4.43
   * - clock tree cells, mW
     - 5.65
     - 3.34
   * - repair buffers at placement, cells
     - 3,141
     - 2,221
   * - equalizer and decision feedback / Farrow / tap update, mW
     - 9.57 / 7.21 / 4.41
     - 7.12 / 4.78 / 3.59
   * - setup / hold, flow, slow / fast corner
     - +0.377 / +0.092 ns
     - +0.335 / +0.097 ns
   * - utilization, routed
     - 51.7%
     - 52.5% on the outline derived again (1,326.72 x 987.84 um die)
   * - clock pin to sinks
     - 1.18 to 1.47 ns
     - 1.15 to 1.98 ns

Four partitions at 23.90 mW and the top at its release 1.2 figure of
69.26 mW would give 164.9 mW, 21% under release 1.2. That is an estimate
from two runs, not sign-off's figure of a routed block.

The gated branches are the cause of the wider spread. Each gate's
registers hang below a trunk, a feed buffer, the gate, a driver and a leaf
buffer, and the gates of the tap datapath hold up to 232 flops behind one
driver, so their registers arrive 0.7 ns after the builder's own. Two
changes to the branch builder were tried and taken back: a second level of
drivers (spread 0.81 ns) and delay cells after the earlier gates (spread
1.08 ns, because the latest branch moved with them). Without the builder,
with the tree builder of the flow taking the gates into its own tree, the
registers arrive 1.52 to 1.97 ns after the pin (0.45 ns apart; the builder
reports 1.68 to 1.85 ns), with setup +0.435 ns and hold +0.072 ns. That
is the better start for the next pass, but the flow was left as it is,
because the top could not be routed to judge it in flat timing.

Top
---

.. list-table::
   :header-rows: 1

   * - run
     - partition outline
     - top RTL
     - gcells over capacity, global route / after repair
     - hold cells at route
   * - release 1.2 (run 55)
     - 1,356.00 x 1,002.96 um
     - release 1.2
     - 0 / 0
     - 132
   * - flow only, release 1.2 RTL
     - release 1.2
     - release 1.2
     - 116 after repair, with tie cells and reset trees in the top too
     -
   * - gated partition only
     - derived (52%)
     - release 1.2
     - 1,010 / 979
     - 133
   * - gated partition only
     - 50%
     - release 1.2
     - 734 / 741
     - 129
   * - gated, both levels
     - 50%
     - gated
     - 5 / 165
     - 795
   * - gated, both levels
     - 51%
     - gated
     - 97 / 605
     - 1,064
   * - gated, both levels (final RTL)
     - derived (52%)
     - gated
     - 939 / 777
     - 710
   * - gated, both levels (final RTL), the partition's gates in the flow's
       own tree
     - derived (52%)
     - gated
     - 0 / 8
     - 1,094
   * - the same with the top's hold margin at 0.05 ns instead of 0.1 ns
     - derived (52%)
     - gated
     - 0 / 0, routed to the end
     - 1,133

Every overflow lies at the mouth of the central channel by the west column
(x 700 to 800 um, y 1,000 to 1,200 um), where the long nets from the filter
bank to the partitions meet the clock spine. It moves by hundreds of gcells
between runs that differ only in the partition's outline, so the channel's
demand sits at its capacity in release 1.2 already, and the gated top adds
580 to 1,000 more hold cells at the route stage on top of that. The top's clock
tree of the final RTL balanced (route stage: ``adc_`` 4.42, ``sym_`` 4.47 to
4.48 ns, latest sink 4.75 ns) but its derated skew was 0.835 ns.

The last run, with the partition's gates in the flow's own tree, came
nearest: no overflow after global route and 8 gcells after the hold repair,
a derated skew of 0.546 ns at the route stage and +0.355 ns at the shift
stage. The route stage still stops on any overflow, so it has no routed
top either. Its hold cells (1,094) are where the next pass should start.

With the top's hold margin at 0.05 ns as well, the top routed and went
through its ECO and final stages: setup +0.182 ns and hold +0.031 ns in the
flow, ``adc_`` 4.638 to 4.642 ns and ``sym_`` 4.629 to 4.637 ns, but the
latest ``clk_core`` sink at 5.258 ns and a derated skew of 0.899 ns. The
late sinks are the sample store's 96 lane sample registers behind one gate
that spreads them over the store, the same fault as P5, so they want a
gate for each lane. Sign-off's power check on these layouts:

.. list-table::
   :header-rows: 1

   * - level
     - release 1.2 (run 56)
     - gated, both layouts routed (run 58)
   * - partition power_mw
     - 34.73
     - 23.83
   * - top's own power_mw (sequential / clock / combinational / memories)
     - 69.26 (30.21 / 15.13 / 13.74 / 10.19)
     - 60.54 (21.27 / 15.93 / 13.28 / 10.06)
   * - block, top with four partitions
     - 208.18
     - 155.9 (-25.1%), the sum of the two checks
   * - top's clock tree cells
     - 2,081 cells, 15.07 mW
     - 3,036 cells, 15.53 mW

The top's clock tree draws more, not less: each gate's registers get a tree
of their own below the gate, balanced to the rest with delay cells. Its
registers' clock pins fell from 16.07 to 9.68 mW. These layouts are not
signed off (the clock limits above fail, and no sign-off run, flat timing
or IR drop was made on them), and both flow changes stay out of main until
they are judged there.

The reset trees of the first flow change were taken out of the top: built
by place before the repair, they did not shorten the shift-mode path from
``rst_core_n`` (the repair's repeaters across the die set it), and that run
overflowed as well. The top's shift stage, with the repair's buffers kept,
ended at +1.254 ns in one run and -0.952 ns in the run of the final RTL
(release 1.2: -0.879 ns at that stage, +0.107 ns flat after the ECO).

RTL checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - partition
     - top
   * - bench (sign-off), project bench
     - 15 of 15, 12 of 12
     - 18 of 18, 12 of 12
   * - lines / branches covered
     - 100% / 99.1%
     - 99.28% / 98.50%
   * - mutants, all / control
     - 28 of 30 (93.3%) / 20 of 20
     - 25 of 30 (83.3%, a miss) / 15 of 20 (75%)
   * - equivalence, sign-off's ``equiv`` and ``rtl``
     - pass (3,892 registers; 440 compare points on random cycles)
     - not run
   * - project bench time, twelve runs
     - 76.2 s (against 40 s, a miss; 28.0 s in release 1.2)
     -

The partition's figures are from its own branch at its last RTL commit,
which equals this RTL's partition. The top's survivors are listed in
``signoff/pending``.

Not run
-------

The top's power (no routed layout), flat timing, IR drop, the hand-off
views, the netlist simulations and the band-switch runs of release 1.3,
gate-level simulation of the gated netlists, and the equivalence check of the top's netlist against its RTL.
