Partition: clock tree latency
=============================

The partition's internal tree may take 1.5 ns from the ``clk_core`` pin to
every register and memory clock pin at the slow corner. The tree of run 16
took 1.51 to 1.64 ns. We read it on the placed partition of that run, with
the stage's own settings.

Cause
-----

The latest sinks were all behind the 48 clock gates of the input buffer
(``u_buffer.g_slot[*].g_entry[*].u_gate``), which gate 32 registers each
and sit near the data pins on the south edge, as far from the clock pin on
the north edge as the die allows. The worst path of the builder's tree:

::

   0.162 ^ clkbuf_0_clk_core/X (sg13g2_buf_16)
   0.456 ^ clkbuf_1_0_0_clk_core/X (sg13g2_buf_8)       906 um east and south, round the memories
   0.698 ^ clkbuf_2_1__f_clk_core/X (sg13g2_buf_8)
   0.877 ^ clkbuf_3_2__f_clk_core/X (sg13g2_buf_8)
   1.032 ^ clkbuf_leaf_1_clk_core/X (sg13g2_buf_8)
   1.280 ^ u_buffer.g_slot[1].g_entry[4].u_gate.u_icg/GCLK (sg13g2_slgcp_1)
   1.448 ^ clkbuf_0__00148_/X (sg13g2_buf_16)
   1.568 ^ clkbuf_2_3__f__00148_/X (sg13g2_buf_8)
   1.718 ^ clkbuf_leaf_7__00148_/X (sg13g2_buf_4)

The builder reached the gates as ordinary leaves, about 1.0 ns after the
pin, and then hung three levels behind each ``sg13g2_slgcp_1``, whose 32
registers spread over about 270 by 100 um. It then balanced every other
register and both memories to that branch within the skew limit, so the
whole tree was as late as the gated branches. ``report_clock_skew`` showed
the same, with a gate clock pin as the earliest sink:

::

   1.70 source latency u_buffer.write_pointer[1][3]$_SDFFE_PP0P_/CLK ^
  -0.83 target latency u_buffer.g_slot[1].g_entry[2].u_gate.u_icg/CLK ^

The memory clock pins (1.51 to 1.54 ns) were not among the latest sinks.

Builder settings alone
----------------------

In run 17 we first tried the builder's own settings on the same placement.
The tree moves by up to 0.4 ns between settings that differ little, so no
setting gave a tree that met the budget with any margin:

.. list-table::
   :header-rows: 1

   * - tree
     - latency (ps)
     - skew (ps)
   * - as in run 16 (clusters of 60 um, skew 0.15 ns)
     - 1,512 to 1,637
     - 125
   * - leaf slew 150 ps
     - 1,468 to 1,598
     - 130
   * - leaf slew 200 ps
     - 1,652 to 1,812
     - 160
   * - clusters of 40 um
     - 1,575 to 1,683
     - 108
   * - no balancing behind gates
     - 1,326 to 2,243
     - 917
   * - clusters of 50 to 120 um, skew 0.15 or 0.2 ns (12 trees)
     - best 1,437 to 1,545, worst 1,676 to 1,795
     -
   * - one buffer feeding all gates, the same 12 settings
     - best 1,372 to 1,485, worst 1,807 to 1,932
     -

Fix
---

From run 18 the tree stage builds the gated branches itself before the
builder runs, from settings of the partition:

- each gate's registers are halved along the wider side until no group
  holds more than eight, and each group gets an ``sg13g2_buf_8`` leaf at
  its middle;
- an ``sg13g2_buf_16`` at the middle of the leaves drives them, and the
  gate is moved beside it;
- the gates are fed in groups of six by ``sg13g2_buf_8``, and one
  ``sg13g2_buf_16`` trunk at (1050, 520) um, east of the memory stack and
  level with the gap between the memories, drives the eight feeds.

The builder then builds the tree of ``clk_core`` alone. It sees the trunk
as one sink whose insertion delay runs through the gates, joins it near
the root, and balances the other 2,434 sinks to it. The gated branches
have two levels behind the gate in place of three, and the gates are
reached about 0.2 ns earlier.

Over the same 12 settings of cluster size and skew as above, the tree
with these branches gave 1,334 to 1,498 ps at its latest sink, against
1,545 to 1,795 without them. We kept the stage's settings of run 16.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 16
     - this run
   * - latency at the builder (ps)
     - 1,512 to 1,637
     - 1,341 to 1,467
   * - skew at the builder (ps)
     - 125
     - 126
   * - levels
     - 7 to 9
     - 7 to 8
   * - clock buffers
     - 1,453
     - 544 from the builder and 249 in the gated branches
   * - hold buffers
     - 302
     - 325
   * - tree stage setup / hold WNS
     - +0.531 / +0.101 ns
     - +0.503 / +0.100 ns
   * - utilization after the tree
     - 51.8%
     - 51.4%

The latency above is the builder's, without derates, on estimated wires.
The routed and extracted partition gives 1.14 to 1.43 ns at the slow
corner with the 5% derates (run 19).

The placement of this run already has the density columns
beside the memories (run 19). Without them the same tree stage gave 1,237 to
1,339 ps.

Not checked: how the result moves with a new netlist. The builder's part
of the tree still moves by about 0.15 ns with small changes, so the stage
reports the latency (``tree_latency.rpt``) and each run should be read.
