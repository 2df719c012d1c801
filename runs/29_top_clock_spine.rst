Top: clock spine, taps and balance
==================================

The top's ``clk_core`` tree is built by its own stage (``flow/fmtrx/tree.tcl``)
from the placed design: a spine of ``sg13g2_buf_16`` from the mux output to
a hub in the middle of the central channel, trunks from the hub to 30 taps,
the tree builder below the register taps, and delay cells that balance the
taps. Runs 29 and 30 start from the placement of run 27, run 31 from that
of run 28.

Before the spine could start at the clock pins, the mux itself had to move.
Placement had put its output stage, scan bypass and pin buffers (13 cells)
in the control fence at y = 1,958 um, 1.5 mm north of ``clk_plc``, because
only clock pins follow them and the fences place cells by the registers
they feed. The stage moves them into the front fence beside the pins.

Run 29, the first spine, balanced each tap as a whole and let the builder
make the trees below the clock gate taps:

::

   tree: register    5795 sinks  mid 4.552 to 4.840 (mean 4.700)  early from 4.269  late to 5.136
   tree: branches   longest below the hub 2.239 ns
   tree: skew       0.289 ns nominal, 0.574 ns with derates less the shared spine

The spread came from behind the 26 clock gates, whose branches differed by
0.3 ns (``u_output_stage.g_bank[1]`` at 4.84 ns against
``u_dft.g_rotated[15]`` at 4.55 ns), and the builder put two levels in front
of six gates. The hub also drove 18 loads, over the kit's fanout limit. From
run 30:

- each gate behind a gate tap is balanced on its own, by a pad before its
  clock pin;
- gate taps and the memory tap drive their loads through one level of
  buffers at the loads, and the builder works only below register taps;
- a driver of the spine or a trunk with more than eight loads gets a level
  of buffers, six loads each;
- taps in the strips were taken for partition taps by their names
  (``u_eq0_inputs``) and placed in the channel, which is fixed.

.. list-table::
   :header-rows: 1

   * - figure (slow corner, ns from the mux output, mid of early and late)
     - run 29
     - run 30
     - run 31
   * - top registers
     - 4.552 to 4.840
     - 4.684 to 4.787
     - 4.693 to 4.786
   * - ``adc_`` / ``sym_`` port registers
     - not found / 4.726 to 4.741
     - 4.731 to 4.734 / 4.730 to 4.739
     - 4.693 to 4.695 / 4.727 to 4.745
   * - memory clock pins
     - 4.654 to 4.764
     - 4.732 to 4.748
     - 4.724 to 4.739
   * - partition registers (pin plus the view's tree)
     - 4.634 to 4.662
     - 4.696 to 4.775
     - 4.695 to 4.774
   * - spine, mux to hub
     - 2.602
     - 2.755
     - 2.754
   * - longest branch below the hub
     - 2.239
     - 2.032
     - 2.032
   * - skew, nominal / with derates less the spine
     - 0.289 / 0.574
     - 0.103 / 0.359
     - 0.093 / 0.350
   * - setup WNS, ``clk_core`` group
     - +0.135
     - +0.13
     - -1.154
   * - hold WNS
     - +0.144
     - +0.127
     - +0.014
   * - clock and delay cells (builder, spine, trunks, pads)
     -
     - 1,871
     - 1,794

In run 31 the widest partition spread (4.695 to 4.774) is the view's own
tree, from its min to its max clock tree path. The worst setup paths after
the tree in runs 29 to 31 are crossings that passed with ideal clocks:

::

   -5.346 scan_in[0] -> u_clock_mux.plc_enable (SCD, clk_plc falling)
   -1.618 u_core_ctrl.u_switch.band_select -> u_clock_mux.u_plc_sync.meta (clk_core to clk_plc)
   -1.154 sym_ready -> u_symbol_merge.sym_q[11] (run 31 only)
   -0.823 scan_in[1] -> u_ring_node.active (SCD, clk_ring, max delay 7.5)

Most of these come from the constraints, not from the tree. ``clk_core`` is
a generated clock without ``-combinational``, so its late source latency
runs through the clock-to-output of the enable register
``u_clock_mux.plc_enable`` (1.24 ns to the mux output) and its early one
through the pin buffers (0.30 ns). Register-to-register paths get that back
as common-path pessimism (1.87 ns on the MAC path), but a port delay with a
reference pin does not. The ``sym_ready`` path thus lost about 1.7 ns, and
hold repair had already put 1.6 ns of delay cells into it. The same
placement and tree timed with a copy of the ``func_plc`` constraints whose
``clk_core`` has ``-combinational``:

.. list-table::
   :header-rows: 1

   * - path (run 31, placement estimate)
     - as committed
     - with ``-combinational``
   * - ``sym_ready`` to ``u_symbol_merge.sym_q[11]``, setup
     - -1.18
     - +0.09
   * - ``sym_ready`` hold
     - +0.04
     - +1.31
   * - ``scan_in[1]`` to ``u_ring_node.active``, max delay
     - -0.85
     - +0.43
   * - ``scan_in[0]`` to ``u_clock_mux.plc_enable``
     - -5.37
     - -4.10
   * - worst ``clk_core`` path
     - -1.18
     - -0.07 (MAC lane)

``scan_in[0]`` still fails, because the chain starts on a ``clk_plc``
falling-edge register while its port budget counts from ``clk_core``. The
band select into ``u_clock_mux.u_plc_sync.meta`` has no ``set_max_delay
-ignore_clock_latency`` in ``func_plc`` (the ``func_tp`` constraints have the
opposite one). The tree is not the place to mend any of them.

From run 37 the stage moves each new hold cell beside its first load (225
cells), because the repair had left the memory inputs' hold buffers at
the mouth of the central channel (see the route record). The clock
figures above moved by 7 ps at most.

Not checked: the fast corner (the stage loads the slow corner only), the
other two modes, and the latency of the partition's registers in a flat
netlist. The partition figures come from its slow view.
