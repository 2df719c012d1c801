Top: first full sign-off runs
=============================

The first full run of the sign-off command on the top took 38 minutes with
``-j 8``, two thirds of it in DRC. It passed 23 checks, slack among them
(81 of 81 items in all three modes), LVS, IR drop (0.32%), gatesim (22 of
22), mutants and coverage, and failed eight:

::

   FAIL  structure    fail latch: 5 latches not listed under [[allow]] what = "latch": scan_lockup_0_1, ...
   FAIL  crossings    fail unlisted/func_plc: 64 crossings with no [[crossing]] entry
   FAIL  electrical   fail slew/func_plc/slow_1p08V_125C: 1 pins over; worst rebuffer7644/A 2.758 ns (at most 2.507)
   FAIL  sdc          fail uncertainty/scan_shift: clk_ring: no [[timing.clock]] gives uncertainty_ns
                      fail limits/scan_shift: set_max_delay: 16 (at most 7.5)
   FAIL  equiv        fail macros: 16 of 1682 macro inputs differ from the synthesised netlist: u_eq3/scan_in[0], ...
   FAIL  rtl          error registers: 574 of 6150 registers' next states are undecided, with differences elsewhere
   FAIL  drc          fail rule/TM2.bR: 1 of '5.25. TM2.bR : Min. space of TopMetal2 lines ...' at (257.87, 478.75)
   ERROR record       runs/signoff.csv has no row for fmtrx

.. list-table::
   :header-rows: 1

   * - check
     - cause
     - fix
   * - structure
     - the lockup latches of the scan stitching
     - listed under ``[[allow]]`` with their reason
   * - crossings
     - no ``[[crossing]]`` entries at the top
     - the ring handshake, its qualified data, the clock mux's
       synchronizers (gated by the band select and the other enable) and
       the two resets are listed
   * - electrical
     - a 2.2 mm net between two repair buffers
     - a repeater in the middle of each two-pin net over 1.8 mm (run 44)
   * - sdc
     - a generated ``clk_ring`` in ``scan_shift`` that the locked limits do
       not know, and a 16 ns reset bound over the locked 7.5 ns
     - the ring pins count from ``clk_scan``; the bound is 7.5 ns again, and
       the reset ports' input delays name ``clk_scan``, since ``clk_core``
       added its 0.587 ns source latency to a bound that ignores clock
       latency (recovery had read -0.117 ns)
   * - equiv, rtl
     - the stitching feeds the partitions' ``scan_in`` from top chain
       segments, where the RTL feeds them from the ports
     - the partitions' ``scan_in`` pins are held at 0 in the comparison;
       with ``scan_en`` at 0 a partition takes nothing from them, which its
       own comparison shows with ``scan_in`` free. The undecided registers
       went with the differences: ``rtl`` then passed, with 574 of 20,196
       compare points resting on random cycles
   * - drc
     - the grid builder fills the band between the keep-out and the memory
       row with two short TopMetal2 straps 4.5 um apart
     - the upper strap moves up 0.5 um with its vias and its pin shape
       (the second run still failed here, because the pin shape had stayed)
   * - record
     - no row of the top in ``runs/signoff.csv``
     - the final run is made with ``--record``

Removing either band strap instead left cells of the band unconnected
(``PSM-0069`` at the placement stage's supply check). Moving the whole
TopMetal2 grid by 5 or 10 um only moved the short straps with it.

The second full run, on the layout with every fix but the pin shape,
passed 29 checks and failed ``drc`` (the same TM2.bR) and ``record``. The
third, with the pin shape moved and the tree aimed at 4.48 ns (run 44),
passed ``drc`` and failed one slack item:

::

   fail hold/scan_shift/fast_1p32V_m40C: -0.012668 ns (at least 0),
        u_ring_node.bridge_wdata[3]$_DFFE_PP0P_/Q to u_core_ctrl.u_bridge.access_wdata[3]$_DFFE_PN0P_/D;
        4 of 13237 endpoints miss, by 0.03158 ns in all

Sign-off's fast corner takes 12% less capacitance than the flow's
extraction, and the shift ECO had left the ring crossings 0.03 ns of
margin. It now leaves them 0.08 ns (one more delay cell), and sign-off's
slack check then passed 81 of 81 items, with +0.032 ns of hold. Run 46 is
the full run on that layout.
