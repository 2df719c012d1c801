================================
Melonite-FMTRX integration notes
================================

``fmtrx`` is the receive path of a one-port power-line and twisted-pair
modem in IHP SG13G2. It takes 12-bit ADC samples from the analog front end
on its west edge and hands soft symbols to the demapper on its east edge.
Software reaches it over the register ring on its north edge. The chip
places it as one hard block. Four copies of the equalizer partition
``fmtrx_eq`` are already placed in its layout, but ``fmtrx.v`` only
instantiates them (``u_eq0`` to ``u_eq3``) and holds no module for
``fmtrx_eq``. Any timing of the top's netlist therefore needs
``fmtrx_eq_CORNER.lib`` for the four instances, and timing it flat needs
``fmtrx_eq.v`` with ``fmtrx_eq_CORNER.spef`` read on each instance.

These notes are for the chip team and assume only the hand-off folder.
The layouts of both levels are those of run 53, and each figure names the
run or the check that measured it. A figure that names an earlier run was
measured on the layouts of runs 47 (partition) and 50 (top), or on their
identical rebuilds in runs 51 and 52, and has not been repeated on those
of run 53.

Hand-off folder
===============

``make handoff`` writes the folder ``build/handoff/melonite_fmtrx``, and
``MANIFEST.sha256`` in it lists every file with its SHA-256 checksum
(``sha256sum -c MANIFEST.sha256`` checks a copy).

.. list-table::
   :header-rows: 1

   * - item
     - top (``fmtrx/``)
     - partition (``fmtrx_eq/``)
   * - layout, GDS
     - ``fmtrx.gds``, with the partition as a cell
     - ``fmtrx_eq.gds``
   * - abstract, LEF
     - ``fmtrx.lef``
     - ``fmtrx_eq.lef``
   * - timing views, Liberty
     - ``fmtrx_MODE_CORNER.lib``, nine
     - ``fmtrx_eq_CORNER.lib``, three
   * - routed netlist
     - ``fmtrx.v``
     - ``fmtrx_eq.v``
   * - parasitics, SPEF
     - ``fmtrx_CORNER.spef``
     - ``fmtrx_eq_CORNER.spef``
   * - constraints, one SDC a mode and corner
     - ``fmtrx.MODE.CORNER.sdc``, nine
     - ``fmtrx_eq.MODE.CORNER.sdc``, nine
   * - west and east pin orders
     - ``fmtrx.pin_order.txt``
     -

MODE is ``func_plc``, ``func_tp`` or ``scan_shift``, and CORNER is
``slow`` (1.08 V, 125 C), ``typ`` (1.20 V, 25 C) or ``fast`` (1.32 V,
-40 C). ``reports/`` holds the check of the SDCs, the comparison of the
views with the netlists and the comparison of the partition's modes,
which are described below. The LEF, Liberty, SDC and pin order files are
also kept in the repository under ``views/``, where sign-off holds them
equal to the build.

The folder holds no file of the kit. Both levels are built from these
libraries of the IHP SG13G2 PDK, which the chip takes from its own copy
of the kit:

.. list-table::
   :header-rows: 1

   * - library
     - cells in the block
     - files
   * - ``sg13g2_stdcell``
     - standard cells of both levels
     - ``sg13g2_stdcell.lef``, ``sg13g2_stdcell.gds``,
       ``sg13g2_stdcell_slow_1p08V_125C.lib``,
       ``sg13g2_stdcell_typ_1p20V_25C.lib``,
       ``sg13g2_stdcell_fast_1p32V_m40C.lib``
   * - ``sg13g2_sram``, ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - five in the top
     - the cell name with ``.lef``, ``.gds``, ``_slow_1p08V_125C.lib``,
       ``_typ_1p20V_25C.lib`` and ``_fast_1p32V_m55C.lib``
   * - ``sg13g2_sram``, ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - two in each partition
     - the cell name with ``.lef``, ``.gds``, ``_slow_1p08V_125C.lib``,
       ``_typ_1p20V_25C.lib`` and ``_fast_1p32V_m55C.lib``

Note that the kit characterizes the memories' fast corner at -55 C, not at
the standard cells' -40 C. The fast views, the SDC check and the flat
timing pair the memories' ``_m55C`` files with the standard cells'
``_m40C`` file, and a chip session at the fast corner must pair them the
same way to read the block as these did. The GDS of each level already
holds the kit's cell and memory layouts. The layout read the standard
cells' LEF from the open flow's IHP SG13G2 platform, whose copy differs
from the kit's only in its bus bit characters (``<>`` for ``[]``).

The parasitics of both levels are OpenROAD's extraction of the routed DEF
with the platform's extraction rules and the via resistances of the
technology LEF, which is how sign-off extracts them. The top's files come
from its ``func_plc`` view sessions and the partition's from its view
sessions, and each equals the extraction of its level's final DEF. Every
file holds the nominal extraction, and its header scales the capacitance
for the corner: ``C_UNIT`` is 1 PF in the typical file, 1.12 PF in the
slow file and 0.88 PF in the fast file. The three files of a level differ
in that line and the ``*DATE`` line only.

We compared each of the six files with sign-off's extraction of the same
corner on the layouts of run 53 (``build/signoff/fmtrx/parasitics`` and
``build/signoff/fmtrx_eq/parasitics``). Each equals sign-off's file line
for line, headers included, except the ``*DATE`` line. A chip session on
these files therefore reads the parasitics that sign-off reads, at every
corner.

Outline and placement
=====================

.. list-table::
   :header-rows: 1

   * - block
     - die (um)
     - note
   * - ``fmtrx``
     - 3,683.52 x 2,302.02
     - origin at the lower left corner, placed upright (R0)
   * - ``fmtrx_eq``
     - 1,356.00 x 1,002.96
     - four instances inside ``fmtrx``: ``u_eq0`` and ``u_eq1`` upright
       in the south row, ``u_eq2`` and ``u_eq3`` mirrored (MX) in the
       north row

Utilization, with the memories and the partitions counted, is 77.5% in the
top and 51.7% in the partition (run 53).

The block must be placed upright, because its pin edges face fixed
neighbours: the front end and the PLL on the west, the demapper on the
east and the ring on the north.

The south-west corner of the block is a keep-out for the PLL, a square of
460.80 um from (0, 0) to (460.80, 460.80), which the layout blocks for
cells and on every routing layer. The block has no cell and no wire there,
its supply included. The standard cells along its east and north edges
reach 0.27 um into it with their wells and implants, so the square from
(0, 0) to (460.53, 460.53) holds no shape of the block on any layer
(``make keepout-check`` on the top's GDS with the partitions and memories,
layout of run 53). The top's LEF leaves that square open on every layer
and gives the block's L-shaped footprint on the ``OVERLAP`` layer, so the
chip's PLL can be placed and routed there. The PLL clocks enter on the
west edge 10 um north of the keep-out, at the foot of the clock mux, which
sits in its own region by these pins.

Pins
====

Signal pins are 0.28 um wide and 1.2 um deep, on a pitch of 3.36 um.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
   * - west
     - Metal3
     - ``clk_plc``, ``clk_tp``, ``clk_scan``, ``rst_core_n``,
       ``adc_sample[11:0]``, ``adc_valid``, from y = 470.82 to 544.74 um
   * - east
     - Metal3
     - ``sym_*``, from y = 1,100.82 to 1,198.26 um
   * - north
     - Metal4
     - ``clk_ring``, ``rst_ring_n`` and the 70 ring pins from x = 30.24
       to 268.80 um, over the west column; ``scan_en``, ``scan_in[15:0]``,
       ``scan_mode`` and ``scan_out[15:0]`` from x = 781.44 to 892.32 um
   * - supply
     - TopMetal2
     - ``VDD`` and ``VSS`` straps, see supply

The west and east orders, south to north, as the routed layout has them:

.. list-table::
   :header-rows: 1

   * - west pin
     - y (um)
   * - ``clk_plc``
     - 470.82
   * - ``clk_tp``
     - 474.18
   * - ``clk_scan``
     - 477.54
   * - ``rst_core_n``
     - 501.06
   * - ``adc_sample[0]``
     - 504.42
   * - ``adc_sample[1]``
     - 507.78
   * - ``adc_sample[2]``
     - 511.14
   * - ``adc_sample[3]``
     - 514.50
   * - ``adc_sample[4]``
     - 517.86
   * - ``adc_sample[5]``
     - 521.22
   * - ``adc_sample[6]``
     - 524.58
   * - ``adc_sample[7]``
     - 527.94
   * - ``adc_sample[8]``
     - 531.30
   * - ``adc_sample[9]``
     - 534.66
   * - ``adc_sample[10]``
     - 538.02
   * - ``adc_sample[11]``
     - 541.38
   * - ``adc_valid``
     - 544.74

.. list-table::
   :header-rows: 1

   * - east pin
     - y (um)
   * - ``sym_i[0]``
     - 1,100.82
   * - ``sym_i[1]``
     - 1,104.18
   * - ``sym_i[2]``
     - 1,107.54
   * - ``sym_i[3]``
     - 1,110.90
   * - ``sym_i[4]``
     - 1,114.26
   * - ``sym_i[5]``
     - 1,117.62
   * - ``sym_i[6]``
     - 1,120.98
   * - ``sym_i[7]``
     - 1,124.34
   * - ``sym_i[8]``
     - 1,127.70
   * - ``sym_i[9]``
     - 1,131.06
   * - ``sym_i[10]``
     - 1,134.42
   * - ``sym_i[11]``
     - 1,137.78
   * - ``sym_index[0]``
     - 1,141.14
   * - ``sym_index[1]``
     - 1,144.50
   * - ``sym_index[2]``
     - 1,147.86
   * - ``sym_index[3]``
     - 1,151.22
   * - ``sym_q[0]``
     - 1,154.58
   * - ``sym_q[1]``
     - 1,157.94
   * - ``sym_q[2]``
     - 1,161.30
   * - ``sym_q[3]``
     - 1,164.66
   * - ``sym_q[4]``
     - 1,168.02
   * - ``sym_q[5]``
     - 1,171.38
   * - ``sym_q[6]``
     - 1,174.74
   * - ``sym_q[7]``
     - 1,178.10
   * - ``sym_q[8]``
     - 1,181.46
   * - ``sym_q[9]``
     - 1,184.82
   * - ``sym_q[10]``
     - 1,188.18
   * - ``sym_q[11]``
     - 1,191.54
   * - ``sym_ready``
     - 1,194.90
   * - ``sym_valid``
     - 1,198.26

The abstract obstructs the whole outline less the PLL keep-out on every
layer, TopMetal2 included, so the chip routes nothing over the block and
reaches it only at its pins, and is free inside the keep-out.

Supply
======

The block has one supply, ``VDD`` at 1.2 V nominal, and ``VSS``. Its
supply pins are its TopMetal2 straps, which run east to west:

.. list-table::
   :header-rows: 1

   * - net
     - straps
     - width (um)
     - y (um)
     - x (um)
   * - ``VDD``
     - 18
     - 10
     - 511.34 + 100 k, k = 0 to 17
     - 10.08 to 3,673.44
   * - ``VDD``
     - 4
     - 10
     - 111.34 + 100 k, k = 0 to 3
     - 462.80 to 3,673.44
   * - ``VDD``
     - 1
     - 5
     - 474.00
     - 10.08 to 541.28
   * - ``VDD``
     - 1
     - 10
     - 1,146.00
     - 688.48 to 3,565.28
   * - ``VSS``
     - 18
     - 10
     - 561.34 + 100 k, k = 0 to 17
     - 10.08 to 3,673.44
   * - ``VSS``
     - 5
     - 10
     - 61.34 + 100 k, k = 0 to 4
     - 462.80 to 3,673.44
   * - ``VSS``
     - 1
     - 10
     - 486.50
     - 10.08 to 503.48

Each partition brings its grid up to TopMetal1, which the top's TopMetal2
straps join by vias.

The straps end 10.08 um inside the block's west and east edges, and those
south of the keep-out start 2.24 um east of the square that the LEF leaves
open. The chip's grid joins them in TopMetal2 across that gap, at these
ends:

- both ends of every strap that spans the die,
- both ends of the straps south of the keep-out, except the west end of
  ``VSS`` at y = 461.34, whose width reaches above the keep-out,
- the west ends of the two short straps at y = 474.00 and 486.50.

The LEF leaves TopMetal2 open in front of each of these 91 ends (45 of
``VDD``, 46 of ``VSS``), in a corridor of the strap's width that runs from
the end to the die's edge or to the keep-out, and ``make keepout-check``
found no TopMetal2 or TopVia2 of the block in any of them on the routed
GDS of run 53. The strap at y = 1,146.00 and the east ends of the short
straps lie inside the block and are fed through its grid.

Sign-off's drop analysis of the top feeds the block at exactly these 91
points, and that of the partition at the 170 (``VDD``) and 180 (``VSS``)
points where the top's straps cross its own.
The specification allows a static drop of 3% a rail, shared as 1.5% for
each level. The two levels' drops add.

.. list-table::
   :header-rows: 1

   * - level
     - VDD drop
     - VSS drop
     - limit
     - run
   * - ``fmtrx``, partitions at their own power
     - 0.342% (4.10 mV)
     - 0.309% (3.71 mV)
     - 1.5%
     - 52
   * - ``fmtrx_eq``, upright feed points
     - 0.0755% (0.906 mV)
     - 0.0453% (0.543 mV)
     - 1.5%
     - 53
   * - ``fmtrx_eq``, mirrored feed points
     - 0.0761% (0.913 mV)
     - 0.0460% (0.552 mV)
     - 1.5%
     - 53

The mirrored partitions of the north row (``u_eq2`` and ``u_eq3``) see the
top's straps cross their own 20.68 um lower, in the partition's own
coordinates, than the upright copies do. ``make ir-mirrored`` runs
sign-off's drop analysis of the partition with a copy of its sign-off
configuration that feeds it at those crossings in place of the upright
ones, and fails when a rail's drop is missing or over the limit. Both
partition rows are on the same partition layout. The top's drop has not
yet been measured on the layouts of run 53, so its row is that of run 52.

Clocks
======

.. list-table::
   :header-rows: 1

   * - port
     - source
     - period
     - runs in
   * - ``clk_plc``
     - PLL output A, power-line band
     - 7.5 ns (133.33 MHz)
     - ``func_plc``, and during a band switch
   * - ``clk_tp``
     - PLL output B, twisted-pair band
     - 14.153 ns (70.656 MHz)
     - ``func_tp``, and during a band switch
   * - ``clk_ring``
     - register ring
     - 50 ns (20 MHz)
     - both functional modes
   * - ``clk_scan``
     - tester
     - 40 ns (25 MHz)
     - scan, with ``scan_mode`` high

All four are asynchronous to each other. Inside the block a glitch-free
mux at the west edge selects ``clk_plc`` or ``clk_tp`` as ``clk_core``,
which clocks all of the data path, the partitions included. ``clk_core``
is no port. In test mode the mux's scan bypass puts ``clk_scan`` on
``clk_core``, and the ring domain and the mux's own synchronizers take
``clk_scan`` through test muxes of their own.

The front end and the demapper are clocked from the same PLL outputs and
must be balanced to an insertion delay of 5.0 ns at the slow corner. The
block's port budgets count from the mean arrival of ``clk_core`` over the
top's own registers, the port registers among them. The memories, the
clock gates and the partitions' registers are not counted. Each hand-off
SDC names the register nearest that mean as the reference of its port
delays (see constraints). The requirements bound the block's tree at the
slow corner, with the 5% derates for on-chip variation:

.. list-table::
   :header-rows: 1

   * - target
     - limit
   * - every ``clk_core`` sink, late arrival
     - at most 5.0 ns
   * - ``adc_`` and ``sym_`` port registers, mid of early and late arrival
     - 4.6 to 4.9 ns
   * - skew, latest late less earliest early, less the early-to-late spread
       of their common path
     - at most 0.7 ns

The clock is judged on both extractions, the flow's
(``make flat-timing``) and sign-off's (``make flat-timing-signoff``), in
``func_plc`` and ``func_tp`` at the slow corner, and both runs report it
in every mode at the slow and fast corners. The flow extracts as sign-off
does, so the two give the same figures. ``make flat-timing-compare`` lists
28 figures from both runs, and each is equal on the two (run 53).

The mean arrival over the top's own registers, the port registers among
them, is 4.519 ns in ``func_plc`` at the slow corner, where the slow SDCs'
reference register (``u_filter_bank.u_dft.g_result[2].clear``) also
lies. The 48 ``adc_`` and ``sym_`` port registers lie at 4.627 to
4.648 ns, 4.638 ns on average, so 0.11 to 0.13 ns after the reference
(run 53).

A front end clocked at 5.0 ns therefore launches about 0.48 ns after the
block's reference edge, which its share of the input budget must absorb.
A demapper clocked at 5.0 ns captures the same 0.48 ns after that edge,
which its share of the output budget gains. These figures count from the
mux output, like the table below. A chip session counts the reference
edge from the block's clock pin, since the SDCs generate ``clk_core`` at
the mux output from the pin, and so places it later by the mux's own delay
(0.290 ns early and 0.362 ns late in ``func_plc`` at the slow corner,
0.320 and 0.396 ns from ``clk_tp`` in ``func_tp``). A chip that feeds the
pin straight from the PLL takes that delay off both figures.

The table gives the insertion delay of run 53 to the ``clk_core`` sinks,
every register and memory of both levels (21,870 sinks), with the 5%
derates. Both extractions give the same figures. The table counts
from the mux output, where ``clk_core`` is defined. Mid is the mean of the
early and the late arrival of a sink, and the skew with derates is the one
bounded above.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - every sink, early to late (ns)
     - every sink, mid (ns)
     - ``adc_`` registers, mid (ns)
     - ``sym_`` registers, mid (ns)
     - skew, nominal / with derates (ns)
   * - ``func_plc``, slow
     - 4.033 to 4.920
     - 4.291 to 4.653
     - 4.638 to 4.641
     - 4.627 to 4.648
     - 0.361 / 0.624
   * - ``func_plc``, fast
     - 1.751 to 2.159
     - 1.868 to 2.035
     - 2.030 to 2.032
     - 2.019 to 2.028
     - 0.167 / 0.289
   * - ``func_tp``, slow
     - 4.033 to 4.920
     - 4.292 to 4.653
     - 4.638 to 4.641
     - 4.627 to 4.648
     - 0.361 / 0.624
   * - ``func_tp``, fast
     - 1.751 to 2.159
     - 1.868 to 2.035
     - 2.030 to 2.032
     - 2.019 to 2.028
     - 0.167 / 0.289
   * - ``scan_shift``, slow (reported)
     - 4.036 to 4.923
     - 4.294 to 4.656
     - 4.641 to 4.644
     - 4.630 to 4.651
     - 0.361 / 0.624
   * - ``scan_shift``, fast (reported)
     - 1.752 to 2.160
     - 1.869 to 2.036
     - 2.031 to 2.033
     - 2.020 to 2.029
     - 0.167 / 0.289

At the slow corner the latest sink leaves 80 ps of the 5.0 ns limit in
both functional modes, both port groups lie inside 4.6 to 4.9 ns, and the
skew with derates is 0.624 ns against 0.7 ns. All three pass in both
functional modes on both extractions. In ``scan_shift`` the figures are
those of ``clk_scan`` through the mux's scan bypass, reported only.

The top's ECO holds each port group inside its window. Where a group
lands below 4.62 ns on the extracted wires, the ECO makes the root buffer
of that unit's tree weaker a size at a time, while the unit's latest sink
stays inside the late limit. In run 53 it changed the roots of the front
unit (``adc_``, ``clkbuf_0_tap_front_clock``) and of the merge unit
(``sym_``, ``clkbuf_0_tap_merge_clock``) from ``sg13g2_buf_16`` to
``sg13g2_buf_8``.

``clk_core`` leaves the mux in ``func_plc`` high for 3.739 ns and low for
3.761 ns of the 7.5 ns period at the slow corner, 3.744 and 3.756 ns at
the typical corner and 3.746 and 3.754 ns at the fast corner (run 53).

The longest branch below the clock hub is 2.310 ns in the flow's clock
report of run 53. The design aims at 2.2 ns there, and the figure is
reported, not judged.

Each view also carries the clock tree delay from its clock pins, the
shortest and the longest to a register on the rising edge, at a pin slew
of 0 (hand-off views of run 53):

.. list-table::
   :header-rows: 1

   * - view
     - clock
     - slow (ns)
     - typical (ns)
     - fast (ns)
   * - ``fmtrx_func_plc_*``
     - ``clk_plc``
     - 0.223 to 4.990
     - 0.142 to 3.179
     - 0.100 to 2.196
   * - ``fmtrx_func_tp_*``
     - ``clk_tp``
     - 0.227 to 5.026
     - 0.144 to 3.200
     - 0.101 to 2.208
   * - ``fmtrx_func_plc_*``, ``fmtrx_func_tp_*``
     - ``clk_ring``
     - 0.527 to 0.568
     - 0.334 to 0.361
     - 0.227 to 0.249
   * - ``fmtrx_scan_shift_*``
     - ``clk_scan``
     - 0.251 to 4.892
     - 0.162 to 3.120
     - 0.115 to 2.155
   * - ``fmtrx_eq_*``
     - ``clk_core``
     - 1.186 to 1.337
     - 0.774 to 0.887
     - 0.516 to 0.622

The shortest path of each PLL clock and of ``clk_scan`` ends at the mux's
own synchronizers by the pins, and the longest at the latest ``clk_core``
sink with the late derate. The falling-edge paths of the views end at
the mux's falling-edge registers only: 0.248 to 0.292 ns in the
functional views and 0.274 to 0.319 ns in the ``scan_shift`` views at the
slow corner, at a pin slew of 0. A chip tree that balanced to the longest
arc would balance to the latest register. The neighbours are to be
balanced against the reference edge above, from which the port budgets
count.

Port timing
===========

Every input but ``sym_ready`` is registered at its pin, and every output
comes from a register. In every mode the budgets of the data and scan
ports count from the mean ``clk_core`` arrival over the top's own
registers (see clocks). The ring ports count from the mean arrival of
``clk_ring`` over the ring domain's registers in the functional modes, and
in ``scan_shift`` from that of ``clk_scan`` over the registers that it
clocks directly (the ring domain and the mux's synchronizers). Drivers
are taken as ``sg13g2_buf_4`` and loads as 20 fF. Each SDC in the hand-off
names the register that stands for each mean, with its offset from it.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - ``func_plc`` max / min (ns)
     - ``func_tp`` max / min (ns)
     - ``scan_shift`` max / min (ns)
   * - ``adc_sample``, ``adc_valid`` (input)
     - ``clk_core``
     - 3.0 / 0.5
     - 5.7 / 0.5
     - 16.0 / 0.5
   * - ``sym_ready`` (input, not registered)
     - ``clk_core``
     - 3.4 / 0.5
     - 6.4 / 0.5
     - 16.0 / 0.5
   * - ``sym_valid``, ``sym_index``, ``sym_i``, ``sym_q`` (output)
     - ``clk_core``
     - 3.4 / 0.0
     - 6.4 / 0.0
     - 16.0 / 0.0
   * - ``ring_in_*`` (input)
     - ``clk_ring``, in scan ``clk_scan``
     - 25.0 / 0.5
     - 25.0 / 0.5
     - 16.0 / 0.5
   * - ``ring_out_*`` (output)
     - ``clk_ring``, in scan ``clk_scan``
     - 25.0 / 0.0
     - 25.0 / 0.0
     - 16.0 / 0.0
   * - ``scan_in`` (input)
     - ``clk_core``
     - 1.0 / 0.0
     - 1.0 / 0.0
     - 16.0 / 0.5
   * - ``scan_out`` (output)
     - ``clk_core``
     - 1.0 / 0.0
     - 1.0 / 0.0
     - 16.0 / 0.0
   * - ``rst_core_n``, ``rst_ring_n``
     - asynchronous
     - bound of 7.5 ns to the reset synchronizers
     - as ``func_plc``
     - bound of 7.5 ns to the registers' reset pins

``scan_mode`` and ``scan_en`` are held at 0 in both functional modes and
at 1 in ``scan_shift``. In the functional modes no tester drives the scan
ports, so the outside keeps a nominal 1 ns. The worst slacks with these
budgets, as sign-off measured them, are those of run 51 for the top (on
the layout of run 50, which run 51 rebuilt identically) and of run 53 for
the partition:

.. list-table::
   :header-rows: 1

   * - level, mode
     - setup, slow / typical / fast (ns)
     - hold, slow / typical / fast (ns)
     - run
   * - ``fmtrx``, ``func_plc``
     - +0.352 / +2.102 / +2.725
     - +0.219 / +0.120 / +0.054
     - 51
   * - ``fmtrx``, ``func_tp``
     - +1.426 / +2.868 / +3.079
     - +0.219 / +0.120 / +0.054
     - 51
   * - ``fmtrx``, ``scan_shift``
     - +1.941 / +3.946 / +5.039
     - +0.219 / +0.120 / +0.054
     - 51
   * - ``fmtrx_eq``, ``func_plc``
     - +0.594 / +1.975 / +2.486
     - +0.244 / +0.167 / +0.099
     - 53
   * - ``fmtrx_eq``, ``func_tp``
     - +4.198 / +5.102 / +5.612
     - +0.244 / +0.167 / +0.099
     - 53
   * - ``fmtrx_eq``, ``scan_shift``
     - +17.321 / +18.225 / +18.736
     - +0.244 / +0.167 / +0.099
     - 53

The top's sign-off figures of run 53 are not available (see what is signed
off), and the flow's figures for both levels on the layouts of run 53 are
given with the hand-off SDC check (see constraints). In run 51 the top's
worst setup path in ``func_plc`` at the slow corner was a carry chain of
the MAC array, and at the typical and fast corners the ``sym_ready``
input into the symbol merge.

Resets
======

``rst_core_n`` resets everything on ``clk_core`` and ``rst_ring_n`` the
ring node. Both are active low, asserted asynchronously and released on
the second rising edge of their clock after the pin rises. Each acts on
its own domain alone, so the release order is free, with these rules:

- ``clk_plc`` must run while ``rst_core_n`` is low and when it rises. A
  core reset switches ``clk_core`` back to ``clk_plc`` glitch-free, and
  the core side of the ring bridge is ready within about 80 ns of the
  release.
- After ``rst_core_n`` rises, a ring request to the block taken on the
  first three rising edges of ``clk_ring`` is answered with status 2, and
  one taken from the fourth edge on is served. The count can be one edge
  longer, because the pin is asynchronous.
- After ``rst_ring_n`` rises, ``ring_in_*`` is taken from the third rising
  edge of ``clk_ring``, and a packet presented earlier is lost.
- After a core reset the filter bank is stopped (``CTRL.fb_run`` = 0), and
  ADC samples are ignored until software sets it.

In test mode both resets go straight to the registers, and the tester
holds them inactive while it shifts. The functional SDCs bound each reset
to 7.5 ns from its pin to the reset synchronizers and the ring's
core-in-reset flag. In ``scan_shift`` the synchronizers pass the resets
straight to the registers' reset pins, and the same 7.5 ns bounds that
path, from the pin through the reset tree to every reset pin. No SDC
times hold on a reset.

Band switch
===========

Software switches the band with one register write, and the block stops
and restarts ``clk_core`` itself. Seen from outside:

1. Software writes ``CTRL.band`` over the ring and waits for the response.
   Both PLL outputs must run from this write until the switch has ended.
2. From the cycle after the write the block takes no ADC samples. Symbols
   are still transferred as usual for three cycles, and from the fourth
   cycle the block holds ``sym_valid`` low and discards every symbol that
   it holds, so none of the old band follows.
3. The mux stops the old clock and starts the new one. ``clk_core`` stops
   for at most 45 ns, and ``STATUS.select_active`` shows the new source
   from the second edge of the new clock.
4. Software writes the front end's and the demapper's band registers,
   which switch their own clocks.
5. The window ends GUARD + 1 cycles after that. From the (GUARD + 3)-th
   rising edge of the new clock the block takes ADC samples and delivers
   symbols again. At the reset value of GUARD
   (1,024 cycles) the neighbours have 7.7 us after the mux resumes on
   ``clk_plc`` and 14.5 us on ``clk_tp`` to finish their switch, and GUARD
   must be raised if they need longer.
6. Software polls ``STATUS.switching`` until it is 0 before it relies on
   adapted symbols.

A second band write inside the window is rejected with status 1. The
front end may send samples on the old clock or none during the window,
since ``adc_valid`` is ignored until it ends.

Two simulations run the switch on the routed netlists of both levels (see
what is signed off). ``make band-switch`` makes 200 switches at
random phase with the feed stopped, and every symbol must equal the RTL's
exact value. On the routed netlists of runs 47 and 50 it passed, with no
``clk_core`` phase under 3.750 ns, the longest low phase 42.907 ns and all
7,797 symbols equal.

``make band-switch-traffic`` makes 200 switches at random phase under
traffic at the typical, slow and fast corners, and every symbol must equal
an RTL replay of the inputs that the netlist saw. The shortest phase at the
mux output is judged against 3.75 ns. On the layouts of run 51 it
passed at all three corners, with cell delays and no wire delays:

.. list-table::
   :header-rows: 1

   * - corner, seed
     - symbols, equal to the replay
     - shortest high / low phase (ns)
   * - typical, 11
     - 10,570 of 10,570
     - 3.750 / 3.750
   * - slow, 12
     - 10,745 of 10,745
     - 3.750 / 3.750
   * - fast, 13
     - 10,179 of 10,179
     - 3.750 / 3.750

Scan
====

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - chains
     - 16, from ``scan_in[k]`` to ``scan_out[k]``, 1,367 to 1,376 flops
       each (run 50)
   * - chain route
     - half of its top flops, the chain of partition ``u_eq(k/4)`` (989 to
       992 flops, run 47), then the other half
   * - shift clock
     - ``clk_scan``, 40 ns (25 MHz), on the west edge
   * - shift
     - ``scan_mode`` = 1 for the whole test, ``scan_en`` = 1,
       ``clk_plc``, ``clk_tp`` and ``clk_ring`` held low, resets inactive
   * - capture
     - ``scan_mode`` = 1, ``scan_en`` = 0; every register takes its
       functional input on ``clk_scan`` and the clock gates follow their
       functional enables
   * - port timing in shift
     - 16 ns of the 40 ns period, input and output, on ``clk_core``, which
       the SDC generates from ``clk_scan`` at the mux's scan bypass, and on
       ``clk_scan`` for the ring ports
   * - lockup latches
     - 5 (``sg13g2_dllrq_1``, open while the launching clock is low)

The ring domain (145 flops) and the mux's synchronizers (six flops) take
``clk_scan`` through their own test muxes, ahead of the ``clk_core``
tree. The stitching puts them at the head of chains 1 and 0, each after
one ``clk_core`` flop, with a lockup latch at each change of domain. No
chain ends on the first stage of a synchronizer, so a tester never
strobes a value that may be metastable.

``make scan-shift`` shifted every chain exactly on the placed netlists of
runs 47 and 50, with the lengths above (2,840 shift cycles through the top,
2,036 through the partition alone). On the same netlists
``make reset-xcheck`` brought both levels out of reset from unknown values
at three sets of clock phases each, with no unknown value on a data output.

The capture cycle has constraints of its own in the repository, which the
project's flat timing checks on the routed layouts of run 53 (setup
+0.107 ns slow and +4.318 ns fast, hold +0.055 ns slow and +0.036 ns
fast). At both corners the worst setup path is the reset bound of 7.5 ns
from ``rst_core_n`` to the reset pin of ``u_ret_eq1.stage[0][0]``.
Sign-off has no capture mode, and the folder has no capture SDC.
The capture constraints differ from those of ``scan_shift`` only in
holding ``scan_en`` at 0, so a chip that times capture can use
``fmtrx.scan_shift.CORNER.sdc`` with ``scan_en`` set to 0 in place of 1.

Spare cells
===========

Both levels carry spare gates for metal-only changes, placed after the
first global placement in groups of five cells. Each group holds one
``sg13g2_tielo`` and four gates whose eight inputs it holds low, and the
gates' outputs are left open. Every spare cell and tie net is marked
don't-touch, so no repair step sized or removed them. A metal-only change
cuts a gate's inputs from its tie net and wires them to the new logic.

.. list-table::
   :header-rows: 1

   * - cell
     - per group
     - ``fmtrx_eq``, run 47
     - ``fmtrx``, run 50
   * - ``sg13g2_nand2_2``
     - 1
     - 46
     - 79
   * - ``sg13g2_nor2_2``
     - 1
     - 46
     - 79
   * - ``sg13g2_mux2_2``
     - 1
     - 46
     - 79
   * - ``sg13g2_inv_2``
     - 1
     - 46
     - 79
   * - ``sg13g2_tielo``
     - 1
     - 46
     - 79
   * - all
     - 5
     - 230
     - 395

Each partition instance has its own 230, so the block holds 1,315 spare
cells in all. The cells of group N are ``spare_N_nand2_2``,
``spare_N_nor2_2``, ``spare_N_mux2_2``, ``spare_N_inv_2`` and
``spare_N_tie``, and its tie net is ``spare_N_low``. Inside a partition the
names carry the instance (``u_eq2/spare_5_mux2_2``).

The partition's groups are spread over its core outside the memories. The
top's are spread over its 21 fences with at least one in each, so every
strip beside a partition's pin edge has its own:

.. list-table::
   :header-rows: 1

   * - fences
     - groups
   * - MAC array (``mac``)
     - 20
   * - DFT (``dft``)
     - 19
   * - control (``control``)
     - 12
   * - output (``output``), symbol merge (``merge``)
     - 5 each
   * - sample and tap stores (``stores``)
     - 3
   * - clock mux, front, launch
     - 1 each
   * - the input, symbol and error strips of each partition
       (``u_eqK_inputs``, ``u_eqK_symbols``, ``u_eqK_errors``)
     - 1 each, 12 in all

A few groups, by the lower left corner of their tie cell in the final
layout of each level (the partition's in its own coordinates, before it is
placed in the top):

.. list-table::
   :header-rows: 1

   * - level
     - group
     - tie cell at (um)
     - near
   * - ``fmtrx``
     - 0
     - (21.12, 476.28)
     - the clock mux, above the keep-out
   * - ``fmtrx``
     - 1
     - (211.68, 491.40)
     - the front unit, east of the ``adc_`` pins
   * - ``fmtrx``
     - 74
     - (3,581.28, 1,198.26)
     - the ``sym_`` pins, in the merge
   * - ``fmtrx``
     - 62
     - (1,312.80, 22.68)
     - the input strip of ``u_eq0``
   * - ``fmtrx_eq``
     - 6
     - (756.00, 45.36)
     - the south pin edge
   * - ``fmtrx_eq``
     - 18
     - (546.24, 510.30)
     - the band between the two memories
   * - ``fmtrx_eq``
     - 13
     - (716.16, 914.76)
     - the north pin edge

Neither level has a spare flop. A flop marked don't-touch on the clock tree
would stop the tree builder, and one left off the tree could not serve a
register change without a new clock connection, which a metal-only change
would have to make in the tree anyway.

Power
=====

At the workload of the testbench, at the typical corner, release 1.2
(commit af74fa2) draws 208.2 mW (run 55): 34.73 mW in each partition and
69.26 mW in the top's own cells and its five memories. The activity comes
from sign-off's simulation of the routed netlists without cell delays.

.. list-table:: Release 1.2 by cell class, mW (run 56)
   :header-rows: 1

   * - class
     - partition
     - top's own
   * - registers (clock pins)
     - 16.74 (9.66)
     - 30.21 (16.07)
   * - clock tree cells and gates
     - 5.75
     - 15.13
   * - memories
     - 5.86
     - 10.19
   * - other logic
     - 4.78
     - 8.50
   * - repair and hold buffers
     - 1.60
     - 5.24
   * - leakage
     - 0.006
     - 0.011

The partition draws 20.06 mW with ``clk_core`` at the twisted-pair period
(14.153 ns). The top has no figure there, because its workload runs the
power-line band. Glitches, which the activity leaves out, add about a fifth
in a settled window of the workload (run 57, typical cell delays; the run
with wire delays too gave wrong symbols and is not a figure to use), almost
all of it in the Farrow interpolator, the equalizer's multipliers, the MAC
array and the DFT. Leave 20% above the figures for glitches.

Main after release 1.2 holds clock gating that brings a partition to
23.90 mW (run 58). It is not signed off, and no view of it is handed off.

Timing views
============

The views are written from the routed database with the corner's
parasitics, in one session for each mode and corner. One view a corner
serves the partition in ``func_plc``, ``func_tp`` and ``scan_shift``,
because the partition has a single clock pin and its test controls only
steer muxes whose arcs the view keeps in every mode. Written in each mode
and compared arc by arc (``reports/view_modes.txt``, run 53), the views
have the same 492 arcs at every corner and their values differ by at most
0.24 ps. Only the minimum period differs, because it includes the mode's
setup uncertainty: 7.123 ns in ``func_plc`` and ``scan_shift`` and
7.323 ns in ``func_tp`` at the slow corner. The ``clk_core`` period is
7.5 ns in ``func_plc``, 14.153 ns in ``func_tp`` and 40 ns in
``scan_shift``.

The top's views differ by mode, because each mode stops a different clock
at the mux. In the ``func_plc`` views ``clk_tp`` reaches only its own
synchronizer, in the ``func_tp`` views ``clk_plc`` does the same, and the
``scan_shift`` views have arcs from ``clk_scan`` only. A chip session in a
mode reads that mode's view of the top.

The views carry no path exception with a ``-to`` (the crossing bounds of
the SDCs), because the writer leaves them out. They keep the setup and
hold arcs with the block's 5% derates in them, and the clock-to-output
arcs without them. A chip session that sets the same 5% cell derates on
the block instance reads the block's own timing.

View against netlist
--------------------

Each view was timed alone in a wrapper with the block's ports, and the
routed netlist with its parasitics and the mode's constraints less their
drivers, port delays and path exceptions, at the same corner
(``make view-arcs``, ``reports/view_arcs.txt``, on the layouts of
run 53). Both sessions time the port with a zero delay
against the port's own clock, with propagated clocks and no uncertainty.
The crossing bounds are left out because the views do not have them, and
in ``func_plc`` they would bound the ``sym_`` paths against ``clk_plc``
like the band select.
The table gives the arc at the slow corner in the view as written and in
the netlist, then the difference of the view with the 5% cell derates
from the netlist at each corner.

.. list-table::
   :header-rows: 1

   * - view
     - arc
     - view, slow (ns)
     - netlist, slow (ns)
     - view as written less netlist, slow (ps)
     - view with derates less netlist, slow / typical / fast (ps)
   * - ``fmtrx_eq``, ``func_plc``
     - ``round_start``, setup, ``clk_core``
     - -0.478
     - -0.478
     - 0
     - 0 / 0 / 0
   * - ``fmtrx_eq``, ``func_plc``
     - ``round_start``, hold, ``clk_core``
     - 0.792
     - 0.792
     - 0
     - 0 / 0 / 0
   * - ``fmtrx_eq``, ``func_plc``
     - ``eq_sym_valid``, clock to output, max, ``clk_core``
     - 2.093
     - 2.197
     - -104
     - +0.7 / +0.4 / +0.5
   * - ``fmtrx_eq``, ``func_plc``
     - ``eq_sym_valid``, clock to output, min, ``clk_core``
     - 2.016
     - 1.915
     - +101
     - 0 / 0 / 0
   * - ``fmtrx_eq``, ``func_plc``
     - ``scan_in[0]``, setup, ``clk_core``
     - -0.006
     - -0.006
     - 0
     - 0 / 0 / 0
   * - ``fmtrx_eq``, ``func_plc``
     - ``scan_in[0]``, hold, ``clk_core``
     - 0.412
     - 0.412
     - 0
     - 0 / 0 / 0
   * - ``fmtrx_eq``, ``func_plc``
     - ``scan_out[0]``, clock to output, max, ``clk_core``
     - 2.502
     - 2.627
     - -125
     - +0.2 / +0.4 / +0.2
   * - ``fmtrx_eq``, ``func_plc``
     - ``scan_out[0]``, clock to output, min, ``clk_core``
     - 2.379
     - 2.260
     - +119
     - 0 / 0 / 0
   * - ``fmtrx``, ``func_plc``
     - ``adc_sample[0]``, setup, ``clk_plc``
     - -3.827
     - -3.827
     - 0
     - 0 / 0 / 0
   * - ``fmtrx``, ``func_plc``
     - ``adc_sample[0]``, hold, ``clk_plc``
     - 4.599
     - 4.599
     - 0
     - 0 / 0 / 0
   * - ``fmtrx``, ``func_plc``
     - ``sym_valid``, clock to output, max, ``clk_plc``
     - 5.728
     - 6.008
     - -280
     - +6.3 / +3.6 / +2.7
   * - ``fmtrx``, ``func_plc``
     - ``sym_valid``, clock to output, min, ``clk_plc``
     - 5.570
     - 5.295
     - +275
     - -3.3 / -2.6 / -1.5
   * - ``fmtrx``, ``func_plc``
     - ``ring_in_valid``, setup, ``clk_ring``
     - -0.066
     - -0.066
     - 0
     - 0 / 0 / 0
   * - ``fmtrx``, ``func_plc``
     - ``ring_in_valid``, hold, ``clk_ring``
     - 0.272
     - 0.272
     - 0
     - 0 / 0 / 0
   * - ``fmtrx``, ``func_plc``
     - ``ring_out_valid``, clock to output, max, ``clk_ring``
     - 1.098
     - 1.153
     - -54
     - +0.7 / +0.3 / +0.3
   * - ``fmtrx``, ``func_plc``
     - ``ring_out_valid``, clock to output, min, ``clk_ring``
     - 1.051
     - 0.999
     - +53
     - 0 / 0 / 0
   * - ``fmtrx``, ``func_tp``
     - ``adc_sample[0]``, setup, ``clk_tp``
     - -3.859
     - -3.859
     - 0
     - 0 / 0 / 0
   * - ``fmtrx``, ``func_tp``
     - ``adc_sample[0]``, hold, ``clk_tp``
     - 4.636
     - 4.636
     - 0
     - 0 / 0 / 0
   * - ``fmtrx``, ``func_tp``
     - ``sym_valid``, clock to output, max, ``clk_tp``
     - 5.761
     - 6.045
     - -284
     - +4.5 / +4.1 / +0.3
   * - ``fmtrx``, ``func_tp``
     - ``sym_valid``, clock to output, min, ``clk_tp``
     - 5.604
     - 5.327
     - +277
     - -3.3 / -2.6 / -1.5
   * - ``fmtrx``, ``func_tp``
     - ``ring_in_valid``, setup, ``clk_ring``
     - -0.066
     - -0.066
     - 0
     - 0 / 0 / 0
   * - ``fmtrx``, ``func_tp``
     - ``ring_in_valid``, hold, ``clk_ring``
     - 0.272
     - 0.272
     - 0
     - 0 / 0 / 0
   * - ``fmtrx``, ``func_tp``
     - ``ring_out_valid``, clock to output, max, ``clk_ring``
     - 1.098
     - 1.153
     - -54
     - +0.7 / +0.3 / +0.3
   * - ``fmtrx``, ``func_tp``
     - ``ring_out_valid``, clock to output, min, ``clk_ring``
     - 1.051
     - 0.999
     - +53
     - 0 / 0 / 0
   * - ``fmtrx``, ``scan_shift``
     - ``scan_in[0]``, setup, ``clk_scan``
     - -2.095
     - -2.095
     - 0
     - 0 / 0 / 0
   * - ``fmtrx``, ``scan_shift``
     - ``scan_in[0]``, hold, ``clk_scan``
     - 3.167
     - 3.167
     - 0
     - 0 / 0 / 0
   * - ``fmtrx``, ``scan_shift``
     - ``scan_out[0]``, clock to output, max, ``clk_scan``
     - 6.204
     - 6.509
     - -305
     - +5.3 / +2.9 / +3.5
   * - ``fmtrx``, ``scan_shift``
     - ``scan_out[0]``, clock to output, min, ``clk_scan``
     - 5.950
     - 5.657
     - +293
     - -4.9 / -2.8 / -0.6
   * - ``fmtrx``, ``scan_shift``
     - ``ring_in_valid``, setup, ``clk_scan``
     - -0.133
     - -0.133
     - 0
     - 0 / 0 / 0
   * - ``fmtrx``, ``scan_shift``
     - ``ring_in_valid``, hold, ``clk_scan``
     - 0.343
     - 0.343
     - 0
     - 0 / 0 / 0
   * - ``fmtrx``, ``scan_shift``
     - ``ring_out_valid``, clock to output, max, ``clk_scan``
     - 1.166
     - 1.224
     - -58
     - +0.7 / +0.3 / +0.2
   * - ``fmtrx``, ``scan_shift``
     - ``ring_out_valid``, clock to output, min, ``clk_scan``
     - 1.122
     - 1.066
     - +56
     - 0 / 0 / 0

Setup and hold of the inputs agree within 0.1 ps at every corner. The
clock-to-output arcs are short by the late derate and long by the early one
as written, 5% of the path, and agree within 6.3 ps once the derates are
set. The port arcs of the top carry the ``clk_core`` insertion, which is
why the view's setup arc of ``adc_sample[0]`` is -3.827 ns at the slow
corner.

Constraints
===========

Each SDC of the hand-off is the project's constraints of its mode as the
timer resolved them on the routed layout at one corner: clocks,
uncertainties, derates, case analysis, drivers, loads, every port delay
with its clock and reference register, and the exceptions, each with the
reason that the project's constraints give it. The port delays count from
the register nearest the clock's mean arrival at that corner, which the
file's header names with its offset from that mean: within 0.02 ps for
``clk_core`` and ``clk_ring``, and 0.9 to 5.8 ps for ``clk_scan`` in
``scan_shift``, whose registers lie in groups with none nearer the mean
(layouts of run 53). In the top the mean of ``clk_core`` is taken
over the top's own registers, so its memories, its clock gates and the
partitions are not counted.

The SDCs name pins inside the block: the reference registers' clock pins
and, in the top's, the mux output
``u_clock_mux.u_scan_bypass.u_or.u_join/Y`` where ``clk_core`` is
generated and the case pins ``u_clock_mux.u_output.u_gate_a/B`` and
``u_gate_b/B`` of the functional modes. Each SDC therefore goes with the
block's netlist and the SPEF of its corner, not with the block's Liberty
view. A chip session that times the top from its netlist in a mode and
corner loads:

- ``fmtrx.v`` and ``fmtrx_CORNER.spef``,
- the kit's standard-cell Liberty of the corner,
- the Liberty of ``RM_IHPSG13_1P_64x64_c2_bm_bist`` at the corner,
- the partition's view ``fmtrx_eq_CORNER.lib`` for the four instances,
- ``fmtrx.MODE.CORNER.sdc``.

For the partition alone it is ``fmtrx_eq.v``, ``fmtrx_eq_CORNER.spef``,
the standard-cell Liberty, the Liberty of
``RM_IHPSG13_2P_256x32_c2_bm_bist`` and ``fmtrx_eq.MODE.CORNER.sdc``. A
chip session that uses the block's Liberty view
(``fmtrx_MODE_CORNER.lib``) in place of its netlist needs no block SDC.

There is one SDC a mode and corner, not one a mode, because no one
reference register serves every corner. The project's constraints take
the register nearest the mean arrival in each corner's own session, which
is a different register at each corner. The clock reconvergence credit
between a port path and its reference register depends on how much of the
tree they share, so a port's slack moves with the choice of the register.
The earlier hand-off, with one SDC a mode and one register a clock for
every corner, was checked in the same way on the layouts of runs 47 and
50 and gave worst slacks up to 9.3 ps and port slacks up to 55 ps away
from the flow's. Those figures come from that check's own logs, which are
not kept, and no report in the folder holds them. The three files of one
mode differ only in their reference registers and the header that names
them, which the writer checks before it writes them.

``make handoff-check`` reads each SDC into a fresh session, which loads
for its level and corner exactly these files and no LEF:

- the kit's standard-cell Liberty of the corner,
- the Liberty of the level's memory at the corner
  (``RM_IHPSG13_2P_256x32_c2_bm_bist`` for the partition,
  ``RM_IHPSG13_1P_64x64_c2_bm_bist`` for the top),
- for the top, the partition's view of the corner,
- the level's routed netlist,
- its SPEF of the corner,
- the hand-off SDC.

The netlists and SPEF files that it reads are the same files as
``fmtrx.v``, ``fmtrx_eq.v`` and the SPEF files of the folder, byte for
byte, and the partition's view differs from ``fmtrx_eq_CORNER.lib`` only
in its first comment line. The check compares the worst setup and hold
slack and the setup and hold slack of every port with those of the flow's
session on the routed database with the project's constraints and the
same SPEF. It fails on a difference over 1 ps, on a port that only one of
the two sessions times, and on a message of the reading steps (Liberty,
netlist, link, SPEF and SDC) that it does not accept. It counts as
messages only the lines of that output that begin as a warning or an
error, and it accepts them by their code, from a list that holds one
code, that of the timer's warning that no LEF has been read. In every one
of the 18 sessions that warning is the only such line. Two further
warnings come after the reading, when the top's sessions time, so the
check does not read them. In the six functional sessions of the top the
timer warns that the partition's model cannot know that
``u_eq3/scan_in[1]`` and ``u_eq3/tl_step[1]`` switch as one, and in all nine
sessions of the top that the tied pins ``eq_index[0]`` and
``eq_index[1]`` of the four instances may make gates within the model
switch as one. The partition's sessions give neither.
``make handoff-check-bad`` gives it two bad copies, and each failed it: the
top's ``func_plc`` SDC at the slow corner with the ``func_tp`` budget of
``sym_ready`` (6.4 ns for 3.4 ns) failed on the worst setup and on that
port, and the partition's ``func_plc`` SDC at the typical corner with the
slow corner's reference register failed on all 244 port slacks (up to
15.2 ps) and on the worst setup and hold (15.2 ps), on the layouts of runs
47 and 50.

Results on the layouts of run 53 (``reports/sdc_check.txt``): all 18 SDCs
read without an unexpected message, and every worst slack and every port
slack equals the flow's within 1 ps, 36 worst slacks and 4,866 port slacks
in all. The report gives every difference as 0.0000 ns, and the slacks of
the two sessions agree to the last of the six decimals that the check
writes.

.. list-table::
   :header-rows: 1

   * - SDC
     - worst setup, slow / typ / fast (ns)
     - worst hold, slow / typ / fast (ns)
     - port slacks (setup and hold) compared at each corner
   * - ``fmtrx.func_plc``
     - +0.469 / +2.152 / +2.726
     - +0.165 / +0.084 / +0.036
     - 298
   * - ``fmtrx.func_tp``
     - +0.987 / +2.864 / +3.073
     - +0.165 / +0.084 / +0.036
     - 298
   * - ``fmtrx.scan_shift``
     - +0.107 / +2.849 / +4.318
     - +0.162 / +0.084 / +0.036
     - 294
   * - ``fmtrx_eq.func_plc``
     - +0.377 / +1.912 / +2.433
     - +0.234 / +0.156 / +0.080
     - 244
   * - ``fmtrx_eq.func_tp``
     - +4.105 / +5.038 / +5.560
     - +0.234 / +0.156 / +0.080
     - 244
   * - ``fmtrx_eq.scan_shift``
     - +17.228 / +18.162 / +18.683
     - +0.234 / +0.156 / +0.080
     - 244

These are the flow's figures on the hand-off parasitics, which equal
sign-off's extraction (see hand-off folder). Sign-off's own timing of the
partition on the same parasitics reads higher setup slacks, +0.594 ns in
``func_plc`` at the slow corner against the flow's +0.377 ns (see port
timing, run 53). On the flow's worst path of the partition, from
``u_farrow.slot_delay[7]`` to ``u_farrow.horner_q[21]``, the data arrives
at 7.814 ns in the flow's report and at 7.523 ns in sign-off's, while the
launching clock pin differs by 13 ps (1.427 and 1.414 ns). The difference
lies in the cell library, not in the parasitics. Sign-off times the cells
with the flow platform's copy of the kit's standard-cell Liberty, revision
0.1.3, and the flow, the hand-off views and this table with the kit's own,
revision 0.1.4, whose cells are slower on this path. Timed on the same
parasitics in one session, the path arrives at 7.52 ns with the older
library and at 7.81 ns with the kit's (run 53). A chip session that times
the block with the hand-off files and the kit's library reads the figures
of this table.

What is signed off
==================

Run 55 ran ``make signoff`` with the record and the release bars on a
clean checkout of commit af74fa2 with an empty build folder: it rebuilt both
levels from committed files (the layouts of run 53), wrote the hand-off
folder, ran the project's checks beside the sign-off command on both levels
with their figures recorded, then ``make flat-timing-signoff``, both levels
under the release bars, and ``make flat-timing-compare``. Every check
passed. The strict antenna deck, run after it on run 55's top GDS, gave
no marker.

.. list-table::
   :header-rows: 1

   * - item
     - result
     - run
   * - partition, sign-off in all three modes at every corner
     - SIGNOFF PASS, 30 checks, figures recorded; SIGNOFF PASS under the
       release bars, 31 checks
     - 55
   * - top, sign-off in all three modes at every corner, with the
       partition of the same run
     - SIGNOFF PASS, 31 checks, figures recorded; SIGNOFF PASS under the
       release bars, 32 checks
     - 55
   * - clock targets on both extractions (``make flat-timing``,
       ``make flat-timing-signoff``)
     - pass in ``func_plc`` and ``func_tp``, the same figures on both
     - 53
   * - flat timing of both levels on both extractions, setup and hold in
       every mode and in capture (``make flat-timing``,
       ``make flat-timing-signoff``)
     - pass, setup +0.107 ns, hold +0.036 ns, the same figures on both
     - 53
   * - strict antenna deck on the top's GDS with the partitions in it
       (``make antenna-strict``)
     - no marker
     - 50
   * - scan shift through every chain, reset from X (``make scan-shift``,
       ``make reset-xcheck``)
     - pass
     - placed netlists of runs 47 and 50
   * - band switch with the feed stopped, exact values
       (``make band-switch``)
     - pass
     - routed netlists of runs 47 and 50
   * - band switch in traffic at three corners
       (``make band-switch-traffic``)
     - pass, 10,570 / 10,745 / 10,179 symbols equal to the replay
     - 52
   * - partition views, mode against mode (``make view-modes``)
     - pass
     - 53
   * - PLL keep-out and strap corridors in the top's GDS
       (``make keepout-check``)
     - pass, no cell and no wire inside, 460.53 um square free of every
       layer, 91 corridors free of TopMetal2 and TopVia2
     - 53
   * - hand-off SDCs against the flow (``make handoff-check``)
     - pass, 36 worst slacks and 4,866 port slacks within 1 ps
       (see constraints)
     - 53
   * - drop of the mirrored partitions at their own feed points
       (``make ir-mirrored``)
     - pass, ``VDD`` 0.0761% and ``VSS`` 0.0460% against 1.5% (see
       supply)
     - 53
   * - 256-QAM in the model with every other subchannel idle
       (``make model-idle-neighbours``)
     - **fails**, a listed limit of the model (the specification, section
       Idle neighbours)
     -

Not signed off or not checked:

- The longest clock branch below the hub is 2.310 ns against the design
  aim of 2.2 ns, read from the flow's clock report and judged by no script
  (run 53).
- DRC ran without the density rules, which are for a filled chip (runs 47
  and 50).
- Sign-off's ``rtl`` check rests 576 of the top's 20,196 compare points
  (run 52) and 430 of the partition's 12,558 (run 53) on 20,000 random
  cycles, not on a proof.
- The capture cycle of scan is timed only by the project's flat timing.
