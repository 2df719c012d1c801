Top: constraint faults mended, routed through the final stage
===============================================================

Run 40 takes the top from synthesis through the final stage and the GDS
merge in the committed flow, with the partition's final views. It mends
the three constraint faults that the tree record traced, moves the clock
mux output stage to the clock pins at placement, and clears the last
gcells over capacity. Nothing was changed outside the constraints, the
top's flow scripts and settings, and the scan stitching.

Constraints
-----------

- ``clk_core`` is declared ``-combinational`` in all three modes, so its
  late source latency no longer runs through the clock-to-output of
  ``u_clock_mux.plc_enable``.
- ``func_plc`` gets a ``set_max_delay 7.5 -ignore_clock_latency`` and a
  ``set_false_path -hold`` from ``clk_core`` to ``clk_plc``, for the band
  select into ``u_clock_mux.u_plc_sync.meta``. ``func_tp`` lacked the same
  pair from ``clk_core`` to ``clk_tp``, for the band select into
  ``u_tp_sync``, and has it now.
- ``scan_in[0]`` met the falling-edge ``plc_enable`` at the head of chain
  0. The stitching now starts every chain that carries another domain on
  one ``clk_core`` flop (the first of its share that is not a
  synchronizer's first stage), followed by a lockup latch, so the port
  meets a ``clk_core`` register in every mode, as its budget assumes.
  Chain 0 now starts at ``u_adc_port.sample[1]``. The port budgets are
  unchanged, and there is no exception on a scan port.

Sign-off's early run on the synthesized netlist passes ``sdc`` (35 of 35),
``constrained`` (26 of 26) and ``exceptions`` (3 of 3), with 43 exceptions.

Placement and tree
------------------

The mux output stage, scan bypass and source buffers (13 cells) have a
fence of their own, 30 um wide at the west edge between the keep-out and
the memory row. The tree stage found the mux output 54 um from
``clk_plc`` and no longer moves it.

The first placement with that fence stopped at the supply check, because
a lockup latch's tie cell stood in the first row above the keep-out west
of its edge, where the power grid leaves out the lower rail:

::

   [WARNING PSM-0039] Unconnected instance scan_lockup_0_2_7727/VDD at location (56.987um, 461.276um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

That part of the row is now a placement blockage.

Routing
-------

Two faults in the route stage had kept the overflow up:

- The router writes its congestion report only when it finds congestion.
  The stage counted the report left by an earlier run in the same build
  folder, so a clean route read as 6 and 8 gcells over capacity. Each
  report is now removed before the route that writes it. Runs 33 to 38 had
  the same count and may have read old reports too.
- Hold cells were moved onto the pin of their first load. For a memory
  pin that is inside the memory, and legalization then took the cell to
  any free site of the fence (one buffer on the tap store data went to
  x = 747 um, y = 106 um, over 500 um from both its memories). A pin inside a
  block now counts as standing 10 um past the nearest edge, and a cell
  with several loads goes to their middle.

Global routing takes the full capacity of every layer. The adjustments
were compared on one tree database, each in a fresh folder:

.. list-table::
   :header-rows: 1

   * - adjustment, Metal2 / Metal3
     - gcells over capacity, first route / after repair and balance
     - ``clk_core`` setup WNS after repair (ns)
   * - 0.3 / 0.15
     - 13 / 16
     - +0.603
   * - 0.2 / 0.1 (as before)
     - 6 / 8
     - +0.388
   * - 0.1 / 0.05
     - 2 / 5
     - +0.515
   * - 0 / 0
     - 0 / 0
     - +0.486

Results
-------

Slow corner, ``func_plc``, from the stage logs:

::

   route: global route, 0 gcells over capacity, setup WNS 0.229 ns, hold WNS -0.027 ns
   route: repaired, 0 gcells over capacity, setup WNS 0.630 ns (clk_core 0.630 ns), hold WNS 0.121 ns
   route: 0 router violations
   final: 0 antenna violations
   final: setup WNS 0.487 ns, TNS 0.000 ns, hold WNS 0.005 ns, utilization 77.2%
   gds: fmtrx, 360 cells, 39 via cells, written to .../fmtrx/final.gds

.. list-table::
   :header-rows: 1

   * - figure (slow corner)
     - run 38 / 39
     - run 40
   * - ``sym_ready`` setup, extracted
     - -1.18 (run 31, placement)
     - +1.368
   * - ``scan_in[0]`` setup, extracted
     - -3.574
     - +3.805 (to ``u_adc_port.sample[1]``)
   * - band select to ``u_plc_sync.meta``
     - -1.618 (run 29, tree)
     - +5.887 (bound of 7.5 ns)
   * - gcells over capacity after repair
     - 10 / 11
     - 0
   * - ``clk_core`` setup WNS, global routes
     - -1.170 (run 38)
     - +0.630
   * - setup WNS, extracted
     - -3.574 (run 39)
     - +0.487
   * - hold WNS, extracted
     - +0.069 (run 39)
     - +0.005 (``scan_in[11]``)
   * - router / antenna violations
     - 0 / 0 (run 39)
     - 0 / 0
   * - slew and load violations, extracted
     - 19 (run 39)
     - 6 slew, 2 load
   * - mux output from ``clk_plc``
     - 1.5 mm before the tree stage moved it
     - 54 um

The ``func_tp`` figures on the same database: ``sym_ready`` +4.816,
``scan_in[0]`` +10.253 and the band select +5.887 ns.

The clock on the extracted routes:

::

   final: adc           13 sinks  mid 4.864 to 4.867 (mean 4.866)
   final: memory         5 sinks  mid 4.792 to 4.795 (mean 4.794)
   final: partition      4 sinks  mid 4.751 to 4.808 (mean 4.780)
   final: register    5941 sinks  mid 4.715 to 4.928 (mean 4.843)
   final: sym           35 sinks  mid 4.782 to 4.804 (mean 4.797)
   final: spine      mux output to hub 2.666 ns (early 2.518, late 2.815)
   final: branches   longest below the hub 2.261 ns
   final: skew       0.213 ns nominal, 0.475 ns with derates less the shared spine

Sign-off
--------

Sign-off's timing on ``final.def`` (``--only timing``), with extracted
parasitics in all three modes at all three corners:

.. list-table::
   :header-rows: 1

   * - mode
     - setup slack, slow / typical / fast (ns)
     - hold slack, slow / typical / fast (ns)
   * - ``func_plc``
     - +0.645 / +2.334 / +2.859
     - +0.171 / +0.083 / +0.032
   * - ``func_tp``
     - +2.746 / +3.028 / +3.197
     - +0.171 / +0.083 / +0.032
   * - ``scan_shift``
     - -0.115 / +2.765 / +4.348
     - -4.182 / -2.678 / -1.867

``parasitics`` and ``corners`` pass, ``electrical`` fails on the slew and
load misses below, and ``slack`` fails in ``scan_shift`` only:

::

   fail recovery/scan_shift/slow_1p08V_125C: -0.11542 ns (at least 0), rst_core_n to u_symbol_merge.write_pointer[2]$_DFFE_PN0P_/RESET_B; 6 of 1420 endpoints miss
   fail hold/scan_shift/slow_1p08V_125C: -4.1815 ns (at least 0), u_ring_node.bridge_wdata[1]$_DFFE_PP0P_/Q to u_core_ctrl.u_bridge.access_wdata[1]$_DFFE_PN0P_/D; 28 of 13237 endpoints miss
   fail output_hold/scan_shift/slow_1p08V_125C: -3.9172 ns (at least 0), u_ring_port.ring_out_node[1]$_DFF_PP0_/Q to ring_out_node[1]; 35 of 80 endpoints miss

In shift the ring domain is clocked from ``clk_scan`` through its test mux,
about 4.5 ns ahead of the ``clk_core`` tree. The ring bridge's data paths
into ``clk_core`` registers and the ``ring_out_*`` ports, whose budget
counts from the ``clk_core`` registers, therefore miss hold by up to 4.2 ns.
The flow repairs hold in ``func_plc`` only. Every lockup latch meets hold
(+0.11 ns and more at the fast corner).

The scan shift simulation of the placed netlists passes all 16 top chains
(1,367 to 1,376 flops) and the partition's four.

Open
----

- Six memory data inputs of the sample store miss the slew limit (up to
  0.99 ns against 0.6 ns), and two register outputs the load limit (0.33
  and 0.31 pF against 0.30). Their drivers are hold cells and repair
  buffers that still stand far from the memory pins, one delay cell
  (``hold10674``) at the channel mouth, 700 um from its pin, and why it
  ended there was not found. The top has no ECO stage that repairs them on
  the routed design.
- The longest branch below the hub is 2.261 ns, 61 ps over its target of
  2.2 ns.
- The ``scan_shift`` misses above: hold from the ring domain into
  ``clk_core`` and at the ``ring_out_*`` ports, and recovery from
  ``rst_core_n``. The top's stages time ``func_plc`` at the slow corner
  only.
- The merged GDS holds every standard cell that both the partition and the
  top use twice over (``sg13g2_buf_16`` with 466 shapes against 233 in the
  kit), because the partition's GDS and the kit's cell library are read
  into one library and a second cell of the same name is added to the
  first. The shapes coincide. No DRC or LVS was run on the top.
- Only sign-off's timing items and its early run were run on the top.
