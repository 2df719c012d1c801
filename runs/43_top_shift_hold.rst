Top: hold in scan_shift
=======================

In shift the ring domain takes ``clk_scan`` through its own test mux, about
4.5 ns ahead of the ``clk_core`` tree, so its paths into ``clk_core``
registers missed hold by up to 4.18 ns at sign-off (run 40). The flow timed
``func_plc`` only. A new stage between the tree and the route repairs hold
in ``scan_shift`` at the slow and fast corners, and two ECO stages on the
routed database repair what is left, the first in ``func_plc`` and the
second in ``scan_shift``.

First attempt: hold repair
--------------------------

With plain hold repair the shift stage put 579 delay cells in, and hold met
(+0.086 ns on placement estimates). The route stage's setup repair in
``func_plc`` then sized most of them down to ``sg13g2_buf_1``, and the shift
ECO found the misses back and repaired them again. The delay sat on the
``clk_core`` register's input, which its own ``clk_core`` paths share, and
``func_plc`` setup fell:

::

   shift: 579 hold cells, 576 moved beside their loads
   eco_shift: before, hold WNS -3.354 ns, setup WNS 9.135 ns
   final: setup WNS -1.094 ns, TNS -1.261 ns, hold WNS 0.042 ns

   Startpoint: u_core_ctrl.u_bridge.u_req_sync.sync_out$_DFF_PN1_ (clk_core)
   Endpoint: u_core_ctrl.u_bridge.access_addr[8]$_DFFE_PN0P_ (clk_core)
      0.196    6.969 v _55248_/X (sg13g2_a21o_1)
      0.635    7.604 v hold10979/X (sg13g2_dlygate4sd3_1)
      ... ten more delay cells ...
     -1.094   slack (VIOLATED)

Fix
---

The delay now goes right after the ring register, before the first gate on
the way (``flow/fmtrx/ring_hold.tcl``): for each hold miss that starts at a
register which ``clk_scan`` clocks outside the ``clk_core`` tree, one
``sg13g2_dlygate4sd3_1`` goes in front of the first gate input of the path,
and the rounds repeat until every such path meets the margin at both
corners. In function these paths are ring crossings, bounded at 7.5 ns, and
carry about 4.5 ns of delay. The ring pins in ``scan_shift`` now count from
the mean arrival of ``clk_scan`` at those registers, as they count from
``clk_ring`` in function, instead of from ``clk_core``.

.. list-table::
   :header-rows: 1

   * - figure (sign-off, slow corner)
     - run 40
     - plain hold repair
     - delay after the ring register
   * - ``scan_shift`` hold
     - -4.182 ns
     - not run
     - met (slack 81 of 81 items)
   * - ``func_plc`` setup
     - +0.645 ns
     - -1.094 ns (flow)
     - +0.531 ns
   * - delay cells
     - none
     - 579 + 158
     - 202 + 29

The shift stage also repairs setup in ``scan_shift``, where the reset pins
are reached from the ports through the synchronizers' test bypass.
