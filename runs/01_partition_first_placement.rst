Partition: first placement
==========================

The first netlist of ``fmtrx_eq`` that elaborated (``EQ_TAPS`` = 12) went
through floorplan, power grid, scan swap and global placement with
``repair_design``. Timing is the slow corner in ``func_plc`` with scan
flops, the clock gates, 5% OCV and 250 ps of uncertainty, on ideal clocks.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis
     - 28,942 (4,162 registers)
   * - cell area, placed
     - 540,283 um2
   * - core
     - 1,396.80 x 1,031.94 um
   * - utilization, placed
     - 51.0%
   * - setup WNS / TNS
     - -0.161 / -0.452 ns
   * - hold WNS
     - -0.678 ns

The partition is 1.7 times the 17,000 cells of the estimate, so the die of
the first cut does not hold it. The floorplan script sizes the core from the
measured area, which gave the core above.

The worst path ran from ``u_taps.tag[2][11]`` through the operand select of
the tap filter into the first partial-product stage of
``u_taps.u_filter_ii``. A ``sg13g2_nand2_1`` on it drove 91 fF with a 0.88 ns
slew. That is a sizing matter for timing repair after the tree, and the path
is within the target of -0.375 ns.

Hold misses by 0.68 ns at the write port of the tap memories
(``B_DIN`` after ``sdfrbpq``), because the memory asks for 0.915 ns of hold
at the slow corner. Hold repair after the tree takes this on.

Not checked: routing, the tree, any corner but the slow one.
