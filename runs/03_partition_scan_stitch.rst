Partition: scan stitching and the second global placement
=========================================================

Stitching by location needs the flops placed, so the placement stage now
runs global placement, stitches four chains along a serpentine of 16
upright bands, and then puts the port buffers in. The first version placed
the buffers with a second, incremental global placement.

.. list-table::
   :header-rows: 1

   * - run
     - placement after stitching
     - setup WNS
     - TNS
   * - 03
     - no stitching, buffers before placement
     - -0.053 ns
     - -0.089 ns
   * - 04
     - stitched, incremental placement
     - -0.655 ns
     - -18.969 ns
   * - (scratch)
     - not stitched, incremental placement
     - -1.091 ns
     - -34.757 ns
   * - (scratch)
     - stitched, incremental placement, timing driven
     - 0.040 ns
     - 0
   * - 05
     - stitched, buffers at their ports, no second placement
     - 0.457 ns
     - 0

Run 04 lost 0.6 ns on ``u_derotator.slot_delay[21]`` to
``u_derotator.early_rotated_i[3]``, where an ``a221oi_1`` and an ``a21oi_1``
drove 41 and 74 fF at slews near 0.9 ns. The scratch run without stitching
was worse still, so the chains are not the cause. The incremental placement
spreads the cells again without the timing weights of the first one. The
port buffer command already puts each buffer at its port, so the second
placement is dropped.

After run 05 the floorplan check traces four chains of 977 to 980 flops from
``scan_in`` to ``scan_out``, and the equivalence checker proves the placed
netlist, with the scan outputs taken off both sides, equal to the RTL
(``scan_en`` and ``scan_mode`` held at 0).

The spread between these runs shows that placed slack moves by some tenths
of a nanosecond with small changes of the flow, so a single run at +0.457 ns
says little beyond that the target is met.
