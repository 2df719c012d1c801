Top: single registers that drove across the die
===============================================

Run 27 met the placed target with the flow's default seed, but the same
inputs placed with seeds 2 and 3 missed it. Reading those paths showed
single registers with loads millimetres away and no strip registers:

::

   -0.461 u_core_ctrl.u_switch.flush -> u_symbol_merge.fifo_word (448 write enables, 3.7 mm)
   -0.878 rst_core_n -> scan bypass of all 15 reset copies (one net, 50 to 57 buffers)
          u_tap_store.lane_taps -> g_lane[l].u_lane.product (24 to 30 gates behind the read register)

The RTL was changed at the cause. The merge's flush, enable and round
strobe leave the control from their own registers and land in a register
stage beside the merge, with the same two extra cycles for all three. Each
reset copy's scan bypass is an instantiated mux fed by the synchronized
reset, so synthesis can no longer take it from the pin. The taps pass a
register in the MAC array before the multipliers, aligned with the
samples, so the filter bank's output is unchanged. The first reset copy
was split per unit. Because the discard now reaches the merge in the fourth
cycle after a band write, the mux select moves in that cycle as well.

Seeds 2 to 5 were run with a copy of the placement script that passes the
seed to global placement; the committed flow uses the default seed.

.. list-table::
   :header-rows: 1

   * - seed
     - before (WNS / TNS, ns)
     - after (WNS / TNS, ns)
   * - 1 (flow default)
     - +0.190 / 0
     - +0.234 / 0
   * - 2
     - -0.878 / -81.77
     - +0.398 / 0
   * - 3
     - -0.012 / -0.023
     - +0.179 / 0
   * - 4
     - +0.386 / 0
     - +0.493 / 0
   * - 5
     - +0.156 / 0
     - +0.421 / 0

The worst paths after the change are local logic (the MAC lane
accumulators and the DFT multiplier). Synthesis gives 33,647 cells and
6,136 registers. Hold at placement reads -0.516 to -0.598 ns with ideal
clocks, which the tree stage repairs. Not run here: routing, the other two
modes and the equivalence proof of the top.
