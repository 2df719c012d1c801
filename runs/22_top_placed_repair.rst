Top: timing repair at placement
===============================

The top's cross-die nets (the forward bus to four partitions, the reset
distribution, the controls between the registers and the merge) are 3 to
4 mm long. The placement stage repaired them for slew and length only, so
the top now also repairs setup after legalization, with ideal clocks. The
partition does not, and its placement is unchanged (the same DEF and
reports with and without the new lines of the placement script).

Four runs failed or came out worse before that worked:

- Run 22 failed the placement check: 128 capture registers of the tap
  memories stood in a box of the MAC region while they belonged to the
  stores. A fixed register now belongs to the box that it stands in.
- Run 23: repair reached +0.113 ns and then lost it in its closing pass,
  which sizes every cell at once for area, to -1.379 ns:

  ::

        35c |      47 |    1338 |       29 |      0 |     4 |    +0.0% |    0.113 |        0.0 |      0 |
      final |      47 |    1448 |      255 |      0 |     4 |    +0.1% |   -1.379 |      -31.5 |     69 |

  The closing pass is now left out.
- Run 24 (with a new partition view and top netlist) had the core reset
  synchronizer in the launch box. ``rst_core_n`` then reached the copies'
  scan bypass, which synthesis takes straight from the pin, through 67
  buffers and 13 mm of wire. The synchronizer went back to the clock mux
  beside its pin. A buffer for each strip and for the east strip on the two
  reset nets, tried outside the flow, made it worse (-0.99 against +0.46 ns
  without), and was dropped.
- Run 25 failed the placement check again: four capture registers stood
  across the border of two boxes of one region, because the box edges were
  not on the row grid. They are now snapped to rows and sites.

.. list-table::
   :header-rows: 1

   * - run
     - before repair
     - after repair
   * - 22
     - not kept
     - -0.946 ns (failed region check)
   * - 23
     - -1.267 ns
     - -1.419 ns
   * - 24
     - -5.368 ns
     - -2.424 ns
   * - 25
     - not kept
     - -1.166 ns (failed region check)

The repair also puts in a few hold buffers (8 to 14) although only setup
is asked for. They were left in. Not checked: routing.
