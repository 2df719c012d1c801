Top: clk_core insertion on flat timing
======================================

The flat timing script reads both routed levels as one netlist, with each
level's extraction, and measures every ``clk_core`` sink from the mux
output, the partitions' registers and memories included (21,870 sinks).
The specification asks for 4.3 to 5.0 ns at the slow corner with OCV, and
the script judges each sink's early arrival against the lower bound and
its late arrival against the upper one.

With the tree aimed at 4.72 ns (the mid of early and late, on placement
estimates) the extracted sinks came out 0.1 to 0.2 ns later, because the
trunks and leaves lose more on their routes than the estimate allows, and
the late arrivals reached 5.21 ns:

::

   flat: func_plc slow clock insertion, every sink, early from 4.401 to late 5.212 ns
         (mid 4.670 to 4.924), limit 4.3 to 5.0 ns, 21636 sinks outside FAIL
   flat: func_plc slow clock skew, with derates less the common path 0.515 ns, limit 0.70 ns PASS

A first attempt aimed the tree at 4.55 ns, and a second at 4.48 ns, with
the merge unit, which holds the ``sym_`` port registers, padded 0.06 ns past
the others so that its group stays at 4.6 ns or later:

.. list-table::
   :header-rows: 1

   * - figure (flat timing, slow corner)
     - aimed at 4.72 ns
     - aimed at 4.55 ns
     - aimed at 4.48 ns, merge +0.06 ns
   * - every sink, early to late
     - 4.401 to 5.212 ns
     - 4.273 to 5.079 ns
     - 4.202 to 4.999 ns
   * - every sink, mid of early and late
     - 4.670 to 4.924 ns
     - 4.538 to 4.792 ns
     - 4.463 to 4.716 ns
   * - sinks outside 4.3 to 5.0 ns
     - 21,636
     - 2,751
     - 6,086, all under 4.3 ns early
   * - ``adc_`` port registers, mid
     - 4.853 ns
     - 4.734 ns
     - 4.651 ns
   * - ``sym_`` port registers, mid
     - 4.777 to 4.798 ns
     - 4.646 to 4.667 ns
     - 4.663 to 4.683 ns
   * - skew with derates less the common path
     - 0.515 ns
     - 0.519 ns
     - 0.518 ns
   * - ``func_plc`` setup, flow
     - +0.398 ns
     - +0.570 ns
     - +0.433 ns

Aimed at 4.44 ns the ``adc_`` and ``sym_`` groups fell to 4.566 and
4.576 ns. The balance pads in steps of its delay cells, so 4.46 and 4.48 ns
give the same tree.

The window cannot hold the sinks as built. The OCV derates spread each
sink by about 0.27 ns on either side of its mid at 4.7 ns, so the mids must
lie within 0.166 ns of one another, and they spread by 0.254 ns: 0.21 ns
among the top's registers, which come from the leaf trees under the taps
and grow from 0.09 ns on the estimates to 0.21 ns on the routes, and the
partitions' own tree (0.14 ns at sign-off). Aiming the tree lower moves
both ends together. The layout keeps the second attempt, which meets the
specification's 5.0 ns on every sink with OCV, and misses the 4.3 ns lower
bound by 0.098 ns on the early side of the partitions' earliest sinks. The
miss stays listed. Closing it needs the sinks' own spread brought under
0.17 ns, in the top's leaf trees and inside the partition.

Long wires
----------

The same run's sign-off electrical check failed one slew, 2.758 ns at
``rebuffer7644/A`` against 2.507 ns, on a 2.2 mm net between two repair
buffers, where the flow's timer reads 0.32 ns. The ECO stage now puts a
repeater in the middle of every two-pin net longer than 1.8 mm (four nets),
and counts a load or slew within 15% of its limit as a miss, because
sign-off extracts about 11% more capacitance at the slow corner. The
electrical check then passes 28 of 28.
