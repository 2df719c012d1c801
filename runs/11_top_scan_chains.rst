Top: scan chains
================

The top's sixteen chains were stitched with the same script as the
partition's, which takes each chain through the partition that its
``scan_in`` port leads to. Three faults were met on the way.

The first stitch found the partition behind ``scan_in[8]`` to ``scan_in[11]``
only. Timing-driven global placement had put buffers on the other twelve
scan inputs: after it, the net of ``scan_in[0]`` led to ``rebuffer7341``
(``sg13g2_buf_2``), while ``scan_in[8]`` still led straight to
``u_eq2/scan_in[0]``. The script now follows buffers to the partition pin and removes the ones
that are left driving nothing.

With the chains through the partitions, the top missed by 2.8 ns from
``u_eq1`` to ``scan_out[7]`` and by 1.9 ns from ``scan_in[0]`` to
``u_clock_mux.plc_enable`` in ``func_plc``. Both run across the die: the scan
ports are on the north edge, ``u_eq1`` is in the south row, and the
``clk_plc`` synchronizers sit by the keep-out. A chain now has half of its
top flops before the partition and half after it, and in the functional
modes the scan ports keep a nominal 1 ns outside (half the period before),
since no tester drives or samples them there. Sign-off's early run refuses a
budget of 0 (``max above 0``).

The ring domain, the two mux synchronizers and the ``clk_core`` domain were
first put one after the other at the head of chain 0. In ``func_plc`` the
lockup latch between the ``clk_tp`` and the ring flops then started a path
from ``clk_tp`` to ``clk_ring`` through a scan input, a crossing that the
constraints do not bound:

::

   -1.229 clk_ring Startpoint: scan_lockup_0_2 (negative level-sensitive latch clocked by clk_tp) Endpoint: u_ring_node.active$_DFFE_PP0P_

The ``clk_plc`` and ``clk_tp`` synchronizers now lead chain 0 and the ring
domain leads chain 1, so every change of domain in a chain is one whose
crossing is already bounded (``clk_plc`` and ``clk_tp`` both ways,
``clk_tp`` and ``clk_ring`` into ``clk_core``).

.. list-table::
   :header-rows: 1

   * - top, ``func_plc``, placed
     - before
     - after
   * - setup WNS
     - -5.010 ns (``scan_in[6]`` into ``u_eq1``)
     - -3.281 ns (filter bank output stage)
   * - setup TNS
     - -233.3 ns
     - -161.4 ns
   * - chains traced by the floorplan check
     - none
     - 16, 361 to 364 top flops each, 3 lockup latches

Not checked: the shift itself (no simulation of the chains yet), and hold in
``scan_shift`` across the lockup latches, which needs the tree.
