Top: placed timing within 5% of the period
==========================================

With the box edges on the row grid (run 26) the top met the target of
-0.375 ns for the first time. Global routing of that placement overflowed
in 1,118 gcells, almost all of them vertical, in the capture bands of the
two tap memories and in the launch box: the MAC array had only those two
narrow bands and the corner east of the keep-out. In run 27 the MAC region
also takes the band of the third sample memory, which the stores, at 7%,
did not need.

.. list-table::
   :header-rows: 1

   * - figure
     - run 16
     - run 26
     - run 27
   * - placed setup WNS / TNS
     - -3.383 / -338.3 ns
     - -0.165 / -0.41 ns
     - +0.190 / 0 ns
   * - before the timing repair
     -
     - -4.396 ns
     - -2.007 ns
   * - setup WNS on global routes
     - not run
     - -0.70 ns
     - 0.00 ns
   * - gcells over capacity (sum of overflow)
     - not run
     - 1,118 (1,976)
     - 258 (477)
   * - west column cells, placed
     -
     -
     - 598,000 um2 in 1.14 mm2, 53%

The global routes were taken outside the flow, with the partition's layer
adjustments (0.65 on Metal2, 0.5 on Metal3, 0.15 above).

The closest paths of run 27 are the MAC multipliers' first stage, straight
from the tap capture registers, and the reset pin's path to the copies:

::

   190 u_mac_array.g_lane[3].u_lane.product  from u_tap_store.lane_taps  logic 4750 ps, 24 gates, 1.1 mm apart
   273 _53431_ (scan bypass of a reset copy)  from rst_core_n  50 buffers 6360 ps, 4.0 mm apart

The same inputs placed with other seeds of the global placer gave -0.912 ns
(seed 2) and -0.012 ns (seed 3), so the figure depends on the draw. Seed 2
missed on ``u_core_ctrl.u_switch.flush`` to ``u_symbol_merge.fifo_word``
(-0.48 ns, 3.7 mm, then the write enables of 448 flops) and on
``rst_core_n`` to the copies (-0.91 ns). Both cross the die in one cycle
without the strip registers that the data buses have.

Not checked: routing in the flow, the clock tree, and the other modes.
