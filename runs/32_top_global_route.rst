Top: routing, and what held it at the channel mouth
===================================================

The route stage of the top (``flow/fmtrx/route.tcl``) puts the partition
diodes, routes globally, repairs setup and hold on the global routes,
balances the clock taps again and routes incrementally. It goes on to
antenna repair, fill and detailed routing only if no gcell is over
capacity and the ``clk_core`` group is within 0.375 ns of setup. No run of
the committed flow got that far. Runs 35, 36 and 39 are copies of the flow
with changes that are not committed, named below.

Load repair
-----------

Run 32 (placement of run 27, tree of run 30) repaired loads and slews on
the global routes first, as the partition does. The router's repair then
also buffered against crosstalk, which no limit asks for:

::

   [INFO RSZ-9972] Found 17344 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 25286 buffers in 20658 nets.
        0 |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -11.382 |    -4034.1 |   1143 | u_fwd_eq3.stage\[0\]\[11\]$_DFF_PP0_/D

The top's route stage therefore repairs setup and hold only.

Overflow at the channel mouth
-----------------------------

Runs 33 and 34 (placement of run 28, tree of run 31) stopped with 284 and
239 gcells over capacity, 236 of them within 100 um of the mouth of the
central channel (x = 700 to 800 um, y = 1,000 to 1,300 um). The channel is
40 um high and carries two horizontal layers (Metal3 and Metal5), about
31 tracks a gcell row, and 37 to 42 were asked for. More rounds of rip-up
did not help (67 and 70 gcells with 50 and 150 rounds on the same input).

The cause was found in a copy of the flow with channels of 80 um and
``clk_core`` declared ``-combinational`` (run 35, see below), which routed
but left about 55 memory inputs over the slew limit once extracted. The
tree stage's hold repair had put the hold buffers of the memory inputs by
their drivers at the mouth of the channel, outside every fence, and
legalization left them there, up to 700 um from the pins they delay:

::

   hold10913 (sg13g2_buf_1) at (770, 1142) -> u_sample_store.g_memory[0] A_DIN[14] at (82, 690)
   u_filter_bank.u_sample_store.g_memory[0].u_sram.u_macro/A_DIN[14]    0.60    1.60   -1.00 (VIOLATED)

87 hold buffers stood there after the tree. The tree and route stages now
move each new hold cell beside its first load, into the fence there,
before legalization. That took most of the overflow away (runs 37 and 38).

.. list-table::
   :header-rows: 1

   * - figure
     - run 33
     - run 34
     - run 37
     - run 38
   * - hold cells beside their loads
     - no
     - no
     - yes
     - yes
   * - balance again on the global routes
     - no
     - yes
     - yes
     - yes
   * - adjustment, Metal2 / Metal3 (others 0)
     - 0.3 / 0.15
     - 0.3 / 0.15
     - 0.3 / 0.15
     - 0.2 / 0.1
   * - gcells over capacity, first global route
     - 74
     - 74
     - 4
     - 1
   * - gcells over capacity after repair and balance
     - 284
     - 239
     - 7
     - 10
   * - setup WNS, ``clk_core``, global routes
     - -1.219
     - -1.247
     - -0.947
     - -1.170
   * - hold WNS, global routes
     - +0.159
     - +0.140
     - +0.135
     - +0.180

The gcells left over in runs 37 and 38 are each one or two tracks short,
in the west column and at the mouth. Every one of the worst ``clk_core``
paths starts at ``sym_ready``, which the tree record traces to the
constraints, so the stage would stop on timing even without them.

The clock on the global routes of run 38, balanced again there:

.. list-table::
   :header-rows: 1

   * - sinks (ns, mid of early and late)
     - run 33 (tree balance only)
     - run 38
   * - top registers
     - 4.424 to 4.603
     - 4.616 to 4.730
   * - ``adc_`` / ``sym_`` port registers
     - 4.470 to 4.472 / 4.541 to 4.555
     - 4.626 to 4.628 / 4.645 to 4.659
   * - memory clock pins
     - 4.548 to 4.551
     - 4.674 to 4.677
   * - partition registers (pin plus the view's tree)
     - 4.570 to 4.673
     - 4.676 to 4.710
   * - spine, mux output to hub
     - 2.659
     - 2.667
   * - longest branch below the hub
     - 2.014
     - 2.063
   * - skew, nominal / with derates less the spine
     - 0.249 / 0.491
     - 0.114 / 0.363

The trunks to far taps run faster on Metal5 and TopMetal1 than the tree
stage's estimate, which takes every clock wire as Metal5, so without the
second balance the port groups fell below 4.6 ns and the skew grew.

Copies of the flow through detailed routing
-------------------------------------------

Three copies of the flow went on through detailed routing and the final
stage, with ``clk_core`` declared ``-combinational`` in the ``func_plc``
constraints and detailed routing let start with a few gcells over
capacity (up to 10, and 20 in run 39). Runs 35 and 36 were also run from
the floorplan with ``channel_width`` at 80 um (the die grows to
3,725.76 x 2,328.48 um and the strips shrink to 111.19 um), where
placement with the default seed gave -0.434 ns against the -0.375 ns
target. Run 39 keeps the committed floorplan and placement of run 28 and
differs from the committed flow only in the constraint and the overflow
allowed.

.. list-table::
   :header-rows: 1

   * - figure (slow corner, ``func_plc``)
     - run 35 (80 um)
     - run 36 (80 um)
     - run 39 (40 um)
   * - hold cells beside their loads
     - no
     - yes
     - yes
   * - gcells over capacity, first global route / after repair
     - 8 / 8
     - 3 / 3
     - 3 / 11
   * - router violations
     - 0
     - 0
     - 0
   * - antenna violations after repair
     - 0 (225 found)
     - 0
     - 0 (237 found)
   * - setup WNS, extracted: ``clk_core`` / reset recovery
     - +0.045 / -0.151
     - -0.053 / -0.211
     - -0.272 / +0.736
   * - setup WNS, ``scan_in[0]`` to ``u_clock_mux.plc_enable``
     - -3.698
     - -3.710
     - -3.574
   * - hold WNS, extracted
     - +0.050
     - -0.017
     - +0.069
   * - slew and load violations, extracted
     - about 55
     - 3
     - 19

The clock of run 39 on the extracted routes:

::

   final: adc           13 sinks  mid 4.794 to 4.796 (mean 4.795)  early from 4.519  late to 5.071
   final: memory         5 sinks  mid 4.729 to 4.732 (mean 4.731)  early from 4.460  late to 5.001
   final: partition      4 sinks  mid 4.719 to 4.752 (mean 4.736)  early from 4.437  late to 5.036
   final: register    5937 sinks  mid 4.712 to 4.917 (mean 4.829)  early from 4.441  late to 5.208
   final: sym           35 sinks  mid 4.734 to 4.749 (mean 4.743)  early from 4.461  late to 5.023
   final: spine      mux output to hub 2.709 ns (early 2.556, late 2.862)
   final: branches   longest below the hub 2.208 ns
   final: skew       0.205 ns nominal, 0.465 ns with derates less the shared spine

Every sink lies within 4.3 to 5.0 ns and both port groups within 4.6 to
4.9 ns. The skew is within its limits, but the longest branch is 8 ps over
2.2 ns (21 ps in run 36): the leaf nets come out later extracted than on
the global routes, by up to 0.2 ns in the farthest taps. A third balance
on the extracted design, as an ECO, would take that back. The worst
``clk_core`` path of run 39 is a MAC lane accumulator
(``g_lane[7].u_lane.sum_high[0]`` to ``sum_high[21]``, -0.272 ns), and the
slew misses are at memory data inputs (up to 0.83 ns against 0.6 ns).

Open, in order: the ``clk_core`` generated clock and the crossing
constraints of the tree record, the last few gcells at the channel mouth,
the slew at the memory data inputs, the MAC accumulator path, hold at the
fast corner, and the other two modes. Not run in the committed flow: antenna repair, fill, detailed
routing, the final stage and extraction.
