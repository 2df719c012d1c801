Partition: first clock tree
===========================

The tree stage builds the partition's ``clk_core`` tree from the clock pin,
reads the constraints again so that the port budgets count from the mean
arrival of the tree, and repairs setup, then hold with a margin of 0.1 ns.
Leaves take at most eight sinks and the skew limit is 0.15 ns.

The first run on the placed partition of run 05 gave:

::

   [INFO CTS-0018]     Created 1236 clock buffers.
   [INFO CTS-0901]  Latency 1466.0 - 1567.6 ps, skew 101.6 ps, largest slew at a register 96.3 ps, wire 105126 um
   [INFO RSZ-0046] Found 162 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1021 hold buffers.
   tree: setup WNS 0.534 ns, TNS 0.000 ns, hold WNS 0.100 ns, utilization 53.5%

The 162 hold ends are the write ports of the tap memories. The list of
cells that the stage bars had ``sg13g2_dl*`` for the latches, which also
barred the delay cells ``sg13g2_dlygate4sd*``, so hold was mended with
plain buffers. With the latches named one by one, 250 hold cells did the
same, and the utilization fell to 53.1%.

53.1% after the tree is above the 52% that the routed partition must have.
The floorplan's allowance for cells added after synthesis went from 8% to
the 12% measured here, and the next run sized the core for it.

The latency was over the partition's budget of 1.5 ns. Three changes of the
tree settings were tried on the same placement:

.. list-table::
   :header-rows: 1

   * - tree
     - buffers
     - latency (ps)
     - skew (ps)
     - utilization
   * - clusters of 60 um, ``buf_2`` to ``buf_8``, skew 0.15 ns
     - 1,236
     - 1,466 to 1,568
     - 102
     - 53.1%
   * - clusters of 120 um
     - 745
     - 1,572 to 1,688
     - 117
     - 52.6%
   * - ``buf_4`` to ``buf_16``
     - 1,162
     - 1,512 to 1,637
     - 125
     - 53.2%
   * - skew 0.3 ns
     - 1,390
     - 1,270 to 1,549
     - 278
     - 52.9%

Wider clusters save buffers but lengthen the leaf wires, stronger buffers
do not shorten a tree whose depth is set by the fanout limit, and a looser
skew only lowers the earliest sinks. We kept the first settings. On the
resized core of the next run the same settings gave:

::

   [INFO CTS-0018]     Created 1466 clock buffers.
   [INFO CTS-0901]  Latency 1385.6 - 1466.9 ps, skew 81.3 ps, largest slew at a register 92.4 ps, wire 108207 um
   [INFO RSZ-0032] Inserted 231 hold buffers.
   tree: setup WNS 0.573 ns, TNS 0.000 ns, hold WNS 0.101 ns, utilization 51.6%

Not checked: hold at the fast corner (only the slow corner is loaded in the
stage), and the latency of the views against the top's tree.

On the next netlist of the partition (23,073 cells, 3,965 registers, run 12)
the same settings gave a latency of 1,512 to 1,637 ps with 125 ps of skew,
1,453 buffers and 217 hold cells, so the 1.5 ns budget is not yet met with
any margin.
