Partition: first route
======================

The route stage takes the partition with its tree through global route,
timing and hold repair on the global routes, antenna repair, fill and
detailed route. Global routing capacity is cut by 0.65 on Metal2, 0.5 on
Metal3 and 0.15 on Metal4 and Metal5, to leave Metal2 room beside the cell
pins.

::

   violation type: Vertical congestion
           comment: capacity:15 usage:16 congestion:1
           bbox = (1029.6000, 705.6000) - (1036.8000, 712.8000) on Layer -
   [INFO GRT-0752] Incremental routing of 0 nets left an overflow of 1. ...
   [INFO DRT-0199]   Number of violations = 109.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO GRT-0012] Found 26 antenna violations.
   [INFO GRT-0302] Inserted 27 jumpers for 26 nets.
   route: setup WNS 0.595 ns, TNS 0.000 ns, hold WNS 0.130 ns, utilization 51.8%

Two gcells near the east end of the upper memory's pin edge were one track
over capacity after global routing, and detailed routing cleared them. The
router's own check ends with no violation, and the antenna rule was met by
jumpers on 27 nets. Signal wires use Metal2 to Metal5 only (Metal2 363 mm,
Metal3 532 mm, Metal4 328 mm, Metal5 298 mm).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - hold WNS
     - utilization
   * - place
     - +0.290 ns
     - -0.688 ns
     - 50.1%
   * - tree
     - +0.494 ns
     - +0.102 ns
     - 51.7%
   * - route (global-route parasitics)
     - +0.595 ns
     - +0.130 ns
     - 51.8%

The slacks above are the router's, at the slow corner in ``func_plc``, on
parasitics estimated from the global routes. Sign-off's timing group was
then run on the routed DEF (``--only timing``), with the partition's port
budgets of half the period added to a copy of its configuration, since the
committed one has no port entries yet. It extracts parasitics afresh and
times all three modes at the three corners:

::

   PASS  slack        45 of 45 items passed, 102 s
   figures: period_ns=7.5 setup_slack_ns=0.65888 hold_slack_ns=0.009229 ...

Hold at the fast corner passed by 9 ps only, because the tree and route
stages repaired hold at the slow corner alone. Both stages now load the
slow and the fast corner and repair hold at both. That left 75 ps at the
fast corner, but one memory output now drove more than its Liberty allows:

::

   fail capacitance/func_plc/slow_1p08V_125C: 1 pins over; worst u_taps_re.u_macro/A_DOUT[1] 65.82 fF (at most 64)

Extraction finds a few percent more capacitance than the global routes, so
the route stage now repairs loads and slews with a margin of 10% before
timing repair.

.. list-table::
   :header-rows: 1

   * - routed partition, sign-off timing
     - hold at slow corner only
     - hold at both corners
     - and load margin
   * - setup, slow, ``func_plc``
     - +0.659 ns
     - +0.556 ns
     - +0.349 ns
   * - setup, slow, ``func_tp`` / ``scan_shift``
     - +4.181 / +17.304 ns
     - +4.060 / +17.184 ns
     - +4.103 / +17.226 ns
   * - hold, fast corner, all modes
     - +0.009 ns
     - +0.075 ns
     - +0.079 ns
   * - hold, slow corner
     - +0.133 ns
     - +0.200 ns
     - +0.214 ns
   * - electrical
     - pass
     - 1 pin over
     - pass
   * - utilization
     - 51.8%
     - 51.8%
     - 51.9%

In the last run four gcells were one track over after global routing,
again cleared by detailed routing. The figures of the routed runs in the
table of runs are sign-off's. With the last flow every item of sign-off's
timing group passes: slack,
clocks, electrical, corners, parasitics, sdc, constrained and exceptions.
Clock latency is 1.543 ns and skew 0.156 ns by sign-off's count, over the
1.5 ns that the partition's tree may take. The router ends with no
violation after each run.

Not checked: the kit's DRC deck, LVS, the power grid's drop, and the GDS,
which is not written yet.
