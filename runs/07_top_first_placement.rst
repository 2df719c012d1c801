Top: first placement
====================

The top was synthesized with the four partitions as black boxes, timed by
the partition's slow view from its placed database, and placed with the
same stage scripts as the partition. The top's chains are not stitched.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis
     - 32,584 (5,821 registers), with 4 partitions and 5 memories
   * - die
     - 3,514.08 x 2,196.18 um
   * - cell area, placed
     - 695,732 um2
   * - setup WNS / TNS
     - -6.136 / -685.5 ns
   * - hold WNS
     - -0.536 ns

The first placement failed ``check_setup``:

::

   Warning: There are 2 input ports missing set_input_delay.
     rst_core_n
     rst_ring_n
   Warning: There are 16 unconstrained endpoints.
     scan_out[0]
     ...

The resets now carry an input delay of 0 against the clock of their
synchronizers, which only marks them as driven from outside, and their
``set_max_delay`` still decides the path. The scan outputs were
unconstrained because the partitions' views had no arc to ``scan_out``
while the partition ties it low. With the partition's chains stitched, the
view has those arcs and the check passes.

The worst paths, read from the report:

- ``u_filter_bank.u_dft.tag_index[2][0]`` to ``u_filter_bank.u_dft.g_im[3][21]``,
  -6.1 ns: 35 logic cells and 30 buffers. ``second_b`` (from ``tag_index[2]``)
  picks the old value, the swap of real and imaginary parts and the negation
  for all eight 22-bit accumulators of the second stage, and the adders
  follow in the same cycle. This is for the RTL: decode ``turns``,
  ``negate_*`` and the clear of ``old_*`` one stage earlier, per lane.
- ``u_core_reset.released`` to the reset pins of 5,800 flops (recovery),
  -1.7 ns: the buffers that repair put on this net form a chain of more than
  40 stages across the west column and the strips. This is for the flow (a
  planned reset tree) and for the RTL (a registered copy of ``core_rst_n``
  per region would shorten it).

An earlier run, on RTL that has since changed, missed by
8.3 ns in ``u_timing_loop`` (``u_ted_land.stage`` to ``u_timing_loop.error``);
that path no longer shows.

After the partition was resized (run 09) the die grew to 3,562.56 x
2,226.42 um (run 10). The filter bank's DFT no longer leads the list at the
new RTL. The top now misses by 5.0 ns from ``scan_in[6]`` into ``u_eq1``
and by 2.7 ns from ``u_eq1`` to ``scan_out[4]``: the top's chains are not
stitched, so these ports run straight across the die from the north edge
to a partition in the south row. The worst functional path is
``u_filter_bank.u_output_stage.read_count[2]`` to ``out_i[14]`` at -2.96 ns,
25 gates and 16 buffers on wires of up to 0.14 pF. The reset recovery
passes with 0.12 ns to spare.
