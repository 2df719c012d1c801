Both levels from a clean build
==============================

The tree and route stages first took the fast corner's memory view from a
make variable that a stage's prerequisites inherit, so a rebuild of the
placement triggered from the route target could have seen two corners.
The variable now goes to those two stages alone, and both levels were built
again from an empty build folder with ``make all fmtrx_eq.route``.

.. list-table::
   :header-rows: 1

   * - level, stage
     - setup WNS
     - setup TNS
     - hold WNS
     - utilization
   * - ``fmtrx_eq``, place
     - +0.290 ns
     - 0
     - -0.688 ns
     - 50.1%
   * - ``fmtrx_eq``, tree
     - +0.531 ns
     - 0
     - +0.101 ns
     - 51.8%
   * - ``fmtrx_eq``, route (sign-off timing)
     - +0.430 ns
     - 0
     - +0.077 ns
     - 51.9%
   * - ``fmtrx``, place
     - -3.383 ns
     - -338.3 ns
     - -0.543 ns
     - 82.1%

The partition's figures match the runs before, so the flow repeats itself.
The top had new RTL (33,540 cells, 6,004 registers, regional copies of the
core reset). Its worst path is now in the symbol merge:

::

   -3.383 clk_core Startpoint: u_sym_land_data.stage[0][26]$_DFF_P_ Endpoint: u_symbol_merge.fifo_word[5][0]$_DFFE_PP_

36 cells, 16 of them buffers and seven on loads over 80 fF. The 448 FIFO
flops of the merge lie between x = 2,879 and 3,536 um and y = 711 and
2,211 um, that is along the 60 um east strip and out into the north strip,
so the write data and its select fan out over 1.5 mm. A wider east strip,
or a FIFO that sits as one block beside the ``sym_*`` pins, would shorten
these wires. This is open.

The floorplan check passes on both levels, the bad input is rejected, and
the equivalence proof of the placed partition passes.
