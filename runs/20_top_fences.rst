Top: wider east strip and placement fences
==========================================

In run 16 the top missed placed timing by 3.4 ns. The global placer treated
the strips as free room and spread the west column's units into them: the
output stage lay between x = 1,308 and 3,484 um along the south strip, the
timing loop along the north strip, and the 448 FIFO flops of the symbol
merge along 1.5 mm of the 60 um east strip. Only registers keep their names
in the netlist, so a fence must also take the logic in front of them.

The fix came in two runs.

- The east strip grew to 180 um, so that the merge and its landing stage
  (56,700 um2 of cells) form one block of about 570 um beside the ``sym_*``
  pins. The die is now set by its width (west column, partitions, channel,
  east strip) and the strips take what the partition rows leave of the
  1.6:1 height, 117.96 um each. The die went from 3,562.56 x 2,226.42 um to
  3,683.52 x 2,302.02 um.
- Each unit is fenced (exclusive region) in the place of the data flow.
  Registers join a region by name, strip registers by the partition pin
  that they drive or take, reset copies by the region of most of their
  reset pins, and each combinational cell by the registers that it feeds.
  Of 41,000 cells none was left without a region.
- Run 21 added: memory capture registers fixed in the row beside the pin
  that drives them, and the forward launch in its own box east of the last
  memory at the mouth of the central channel.

.. list-table::
   :header-rows: 1

   * - figure
     - run 16
     - run 20
     - run 21
   * - setup WNS / TNS
     - -3.383 / -338.3 ns
     - -2.175 / -29.5 ns
     - -0.408 / -1.1 ns
   * - failing endpoints under -0.2 ns
     - 39
     - 10
     - 2

The worst paths of run 20:

::

   -2175 u_mac_array.g_lane[5].u_lane.sum_high  from g_lane[5].u_lane.product  logic 5626 wire 2729 ps, 137 um apart, 2.1 mm of wire
   -1531 u_fwd_data_eq1.stage  from u_fwd_launch_data.stage  11 buffers 5534 ps, 3.8 mm apart
   -1078 rst_core_n to the reset copies' scan bypass  45 buffers 8009 ps, 4.1 mm apart

The MAC lanes were spread over the capture bands of all five memories and
east of the keep-out. In run 21 the remaining misses were long wires whose
buffers, put in for slew and length only, cost 0.5 to 0.6 ns each:

::

   -408 u_fwd_data_eq3.stage  from u_fwd_launch_data.stage  8 buffers 4834 ps, 3.1 mm apart
   -345 u_mac_array.g_lane[7].u_lane.product  from u_tap_store.lane_taps  logic 5118 ps, 1.3 mm apart

Not checked in these runs: routing, and any seed other than the default.
