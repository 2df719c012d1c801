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
The layouts of both levels are those of run 61 (release 1.4), and each
figure names the run or the check that measured it. A figure that names
run 59 was measured on the layouts of release 1.3, which release 1.4 keeps
but for its spare cells, the partition's clock tree, the core reset's
multiplexer and two grid straps, and has not been repeated on those of
run 61. A figure that names an earlier run was measured on the layouts of
release 1.2.

The text views under ``views/`` and a build of the commits after release
1.4 give the layouts of run 64, which carry the design mends at the ports
and the bridge's link (the run records of runs 63 and 64). Their partition is larger (a die of 1,353.12 x
1,002.96 um, the top's 3,677.28 x 2,298.24 um), their clock trees and the
bridge differ from release 1.4's, and these notes do not describe them.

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
corner on the layouts of run 59 (``build/signoff/fmtrx/parasitics`` and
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
     - 3,628.80 x 2,268.00
     - origin at the lower left corner, placed upright (R0)
   * - ``fmtrx_eq``
     - 1,326.72 x 987.84
     - four instances inside ``fmtrx``: ``u_eq0`` and ``u_eq1`` upright
       in the south row, ``u_eq2`` and ``u_eq3`` mirrored (MX) in the
       north row

The partitions' lower left corners are placed at (745.28, 126.15) for
``u_eq0``, (2,112.00, 126.15) for ``u_eq1``, (745.28, 1,153.99) for
``u_eq2`` and (2,112.00, 1,153.99) for ``u_eq3``. The partition's core is
1,306.56 x 963.90 um. Utilization, with the memories and the partitions
counted, is 77.6% in the top and 52.6% in the partition (run 61).

The block must be placed upright, because its pin edges face fixed
neighbours: the front end and the PLL on the west, the demapper on the
east and the ring on the north.

The south-west corner of the block is a keep-out for the PLL, a square of
453.60 um from (0, 0) to (453.60, 453.60), which the layout blocks for
cells and on every routing layer. The block has no cell and no wire there,
its supply included. The standard cells along its east and north edges
reach 0.24 um into it with their wells and implants, so the square from
(0, 0) to (453.36, 453.36) holds no shape of the block on any layer
(``make keepout-check`` on the top's GDS with the partitions and memories,
layout of run 61). The top's LEF leaves that square open on every layer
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
       ``adc_sample[11:0]``, ``adc_valid``, from y = 463.68 to 537.60 um
   * - east
     - Metal3
     - ``sym_*``, from y = 1,083.60 to 1,181.04 um
   * - north
     - Metal4
     - ``clk_ring``, ``rst_ring_n`` and the 70 ring pins from x = 30.24
       to 268.80 um, over the west column; ``scan_en``, ``scan_in[15:0]``,
       ``scan_mode`` and ``scan_out[15:0]`` from x = 785.28 to 896.16 um
   * - supply
     - TopMetal2
     - ``VDD`` and ``VSS`` straps, see supply

The west and east orders, south to north, as the routed layout has them:

.. list-table::
   :header-rows: 1

   * - west pin
     - y (um)
   * - ``clk_plc``
     - 463.68
   * - ``clk_tp``
     - 467.04
   * - ``clk_scan``
     - 470.40
   * - ``rst_core_n``
     - 493.92
   * - ``adc_sample[0]``
     - 497.28
   * - ``adc_sample[1]``
     - 500.64
   * - ``adc_sample[2]``
     - 504.00
   * - ``adc_sample[3]``
     - 507.36
   * - ``adc_sample[4]``
     - 510.72
   * - ``adc_sample[5]``
     - 514.08
   * - ``adc_sample[6]``
     - 517.44
   * - ``adc_sample[7]``
     - 520.80
   * - ``adc_sample[8]``
     - 524.16
   * - ``adc_sample[9]``
     - 527.52
   * - ``adc_sample[10]``
     - 530.88
   * - ``adc_sample[11]``
     - 534.24
   * - ``adc_valid``
     - 537.60

.. list-table::
   :header-rows: 1

   * - east pin
     - y (um)
   * - ``sym_i[0]``
     - 1,083.60
   * - ``sym_i[1]``
     - 1,086.96
   * - ``sym_i[2]``
     - 1,090.32
   * - ``sym_i[3]``
     - 1,093.68
   * - ``sym_i[4]``
     - 1,097.04
   * - ``sym_i[5]``
     - 1,100.40
   * - ``sym_i[6]``
     - 1,103.76
   * - ``sym_i[7]``
     - 1,107.12
   * - ``sym_i[8]``
     - 1,110.48
   * - ``sym_i[9]``
     - 1,113.84
   * - ``sym_i[10]``
     - 1,117.20
   * - ``sym_i[11]``
     - 1,120.56
   * - ``sym_index[0]``
     - 1,123.92
   * - ``sym_index[1]``
     - 1,127.28
   * - ``sym_index[2]``
     - 1,130.64
   * - ``sym_index[3]``
     - 1,134.00
   * - ``sym_q[0]``
     - 1,137.36
   * - ``sym_q[1]``
     - 1,140.72
   * - ``sym_q[2]``
     - 1,144.08
   * - ``sym_q[3]``
     - 1,147.44
   * - ``sym_q[4]``
     - 1,150.80
   * - ``sym_q[5]``
     - 1,154.16
   * - ``sym_q[6]``
     - 1,157.52
   * - ``sym_q[7]``
     - 1,160.88
   * - ``sym_q[8]``
     - 1,164.24
   * - ``sym_q[9]``
     - 1,167.60
   * - ``sym_q[10]``
     - 1,170.96
   * - ``sym_q[11]``
     - 1,174.32
   * - ``sym_ready``
     - 1,177.68
   * - ``sym_valid``
     - 1,181.04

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
     - 10.08 to 3,618.72
   * - ``VDD``
     - 4
     - 10
     - 111.34 + 100 k, k = 0 to 3
     - 455.60 to 3,618.72
   * - ``VDD``
     - 1
     - 10
     - 486.00
     - 10.08 to 390.08
   * - ``VDD``
     - 1
     - 10
     - 1,126.34
     - 688.48 to 2,204.48
   * - ``VDD``
     - 1
     - 10
     - 1,130.00
     - 2,276.08 to 2,431.28
   * - ``VDD``
     - 3
     - 10
     - 1,134.00
     - 2,471.08 to 2,582.48, 2,773.48 to 2,884.88,
       3,075.88 to 3,187.28
   * - ``VDD``
     - 3
     - 10
     - 1,138.00
     - 2,584.48 to 2,733.68, 2,886.88 to 3,036.08,
       3,189.28 to 3,489.68
   * - ``VSS``
     - 18
     - 10
     - 461.34 + 100 k, k = 0 to 17
     - 10.08 to 3,618.72
   * - ``VSS``
     - 4
     - 10
     - 61.34 + 100 k, k = 0 to 3
     - 455.60 to 3,618.72
   * - ``VSS``
     - 1
     - 10
     - 1,141.34
     - 688.48 to 2,204.48
   * - ``VSS``
     - 1
     - 2.5
     - 1,146.00
     - 2,206.48 to 2,317.88
   * - ``VSS``
     - 1
     - 2.5
     - 1,142.00
     - 2,319.88 to 2,469.08
   * - ``VSS``
     - 3
     - 2.5
     - 1,122.59
     - 2,465.08 to 2,620.28, 2,773.48 to 2,922.68,
       3,075.88 to 3,225.08
   * - ``VSS``
     - 3
     - 2.5
     - 1,126.00
     - 2,622.28 to 2,771.48, 2,924.68 to 3,073.88,
       3,227.08 to 3,451.88

Each partition brings its grid up to TopMetal1, which the top's TopMetal2
straps join by vias.

The straps end 10.08 um inside the block's west and east edges, and those
south of the keep-out start 2.00 um east of the square that the LEF leaves
open. The chip's grid joins them in TopMetal2 across that gap, at these
ends:

- both ends of every strap that spans the die,
- both ends of the straps south of the keep-out,
- the west end of the short ``VDD`` strap at y = 486.00.

The LEF leaves TopMetal2 open in front of each of these 89 ends (45 of
``VDD``, 44 of ``VSS``), in a corridor of the strap's width that runs from
the end to the die's edge or to the keep-out, and ``make keepout-check``
found no TopMetal2 or TopVia2 of the block in any of them on the routed
GDS of run 61. The straps of the central channel (y = 1,122.59 to
1,146.00) and the east end of the short strap lie inside the block and are
fed through its grid. In release 1.4 the channel's full-length ``VDD`` and
``VSS`` straps were moved to y = 1,126.34 and 1,141.34 um, 5 um apart and
5 um clear of the strap below, where release 1.3 had them 2 um apart at
1,126 and 1,138 um. The top's drop fell with them.

Sign-off's drop analysis of the top feeds the block at exactly these 89
points, and that of the partition at the 153 (``VDD``) and 170 (``VSS``)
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
     - 0.303% (3.64 mV)
     - 0.304% (3.64 mV)
     - 1.5%
     - 61
   * - ``fmtrx_eq``, upright feed points
     - 0.0615% (0.738 mV)
     - 0.0414% (0.497 mV)
     - 1.5%
     - 61
   * - ``fmtrx_eq``, mirrored feed points
     - 0.0587% (0.705 mV)
     - 0.0408% (0.490 mV)
     - 1.5%
     - 61

The mirrored partitions of the north row (``u_eq2`` and ``u_eq3``) see the
top's straps cross their own 54.70 um lower, in the partition's own
coordinates, than the upright copies do, at 170 points of each rail.
``make ir-mirrored`` runs sign-off's drop analysis of the partition with a
copy of its sign-off configuration that feeds it at those crossings in
place of the upright ones, and fails when a rail's drop is missing or over
the limit. Every row is on the layouts of run 61. The partition's ``VDD``
drop rose from 0.0408% in run 59, because the root buffer of its new clock
tree stands at the clock pin on the north edge, where the worst point now
lies.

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
28 figures from both runs, and each is equal on the two (run 61).

The mean arrival over the top's own registers, the port registers among
them, was 4.433 ns in ``func_plc`` at the slow corner in run 59, where the
slow SDCs' reference register
(``u_filter_bank.u_output_stage.g_bank[3].bank_value[2][7]``) also lay.
The 48 ``adc_`` and ``sym_`` port registers lay at 4.626 to 4.646 ns,
4.638 ns on average, so 0.19 to 0.21 ns after the reference (run 59). No
run 61 report gives that mean. In run 61 the slow SDCs name
``u_filter_bank.u_mac_array.tap_stage[97]`` as the reference, and the port
registers lie at 4.638 to 4.673 ns.

A front end clocked at 5.0 ns therefore launched about 0.57 ns after the
block's reference edge in run 59, which its share of the input budget must absorb.
A demapper clocked at 5.0 ns captures the same 0.57 ns after that edge,
which its share of the output budget gains. These figures count from the
mux output, like the table below. A chip session counts the reference
edge from the block's clock pin, since the SDCs generate ``clk_core`` at
the mux output from the pin, and so places it later by the mux's own delay
(0.298 ns early and 0.369 ns late in ``func_plc`` at the slow corner,
0.324 and 0.400 ns from ``clk_tp`` in ``func_tp``, run 61). A chip that
feeds the pin straight from the PLL takes that delay off both figures.

The table gives the insertion delay of run 61 to the ``clk_core`` sinks,
every register and memory of both levels, spare flops included (21,809
sinks), with the 5% derates. Both extractions give the same figures. The
table counts from the mux output, where ``clk_core`` is defined. Mid is the mean of the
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
     - 4.038 to 4.961
     - 4.294 to 4.686
     - 4.672 to 4.673
     - 4.638 to 4.646
     - 0.392 / 0.679
   * - ``func_plc``, fast
     - 1.753 to 2.165
     - 1.874 to 2.038
     - 2.031 to 2.032
     - 2.033 to 2.035
     - 0.164 / 0.298
   * - ``func_tp``, slow
     - 4.038 to 4.961
     - 4.294 to 4.686
     - 4.672 to 4.673
     - 4.638 to 4.646
     - 0.392 / 0.679
   * - ``func_tp``, fast
     - 1.753 to 2.165
     - 1.874 to 2.038
     - 2.031 to 2.032
     - 2.033 to 2.035
     - 0.164 / 0.298
   * - ``scan_shift``, slow (reported)
     - 4.041 to 4.963
     - 4.296 to 4.689
     - 4.675 to 4.675
     - 4.640 to 4.649
     - 0.392 / 0.679
   * - ``scan_shift``, fast (reported)
     - 1.754 to 2.166
     - 1.875 to 2.039
     - 2.032 to 2.033
     - 2.034 to 2.036
     - 0.164 / 0.298

At the slow corner the latest sink leaves 39 ps of the 5.0 ns limit in
both functional modes, both port groups lie inside 4.6 to 4.9 ns, and the
skew with derates is 0.679 ns against 0.7 ns, with the lockup latch of
chain 0 (``scan_lockup_0_1``) at its late end and a symbol merge register
at its early end. All three pass in both functional modes on both
extractions. In ``scan_shift`` the figures are
those of ``clk_scan`` through the mux's scan bypass, reported only.

The top's ECO holds each port group inside its window. Where a group
lands below 4.62 ns on the extracted wires, the ECO makes the root buffer
of that unit's tree weaker a size at a time, while the unit's latest sink
stays inside the late limit. In run 61 only the ``adc_`` group was short
of its window, and the ECO made the root of the front unit
(``clkbuf_0_tap_front_clock``) weaker in two steps, to ``sg13g2_buf_8`` and
then ``sg13g2_buf_4``, which put the ``adc_`` registers from 4.671 ns
and the latest sink at 4.960 ns in its own timing.

``clk_core`` leaves the mux in ``func_plc`` high for 3.733 ns and low for
3.767 ns of the 7.5 ns period at the slow corner, 3.741 and 3.759 ns at
the typical corner and 3.744 and 3.756 ns at the fast corner (run 61).

The longest branch below the clock hub is 2.558 ns in the flow's clock
report of run 61. The design aims at 2.2 ns there, and the figure is
reported, not judged.

Each view also carries the clock tree delay from its clock pins, the
shortest and the longest to a register on the rising edge, at a pin slew
of 0 (hand-off views of run 61):

.. list-table::
   :header-rows: 1

   * - view
     - clock
     - slow (ns)
     - typical (ns)
     - fast (ns)
   * - ``fmtrx_func_plc_*``
     - ``clk_plc``
     - 0.224 to 5.035
     - 0.143 to 3.203
     - 0.100 to 2.203
   * - ``fmtrx_func_tp_*``
     - ``clk_tp``
     - 0.225 to 5.065
     - 0.143 to 3.221
     - 0.100 to 2.213
   * - ``fmtrx_func_plc_*``, ``fmtrx_func_tp_*``
     - ``clk_ring``
     - 0.558 to 0.603
     - 0.351 to 0.381
     - 0.237 to 0.259
   * - ``fmtrx_scan_shift_*``
     - ``clk_scan``
     - 0.248 to 4.926
     - 0.160 to 3.139
     - 0.113 to 2.159
   * - ``fmtrx_eq_*``
     - ``clk_core``
     - 1.111 to 1.436
     - 0.718 to 0.916
     - 0.497 to 0.618

The shortest path of each PLL clock and of ``clk_scan`` ends at the mux's
own synchronizers by the pins, and the longest at the latest ``clk_core``
sink with the late derate. The falling-edge paths of the views end at
the mux's falling-edge registers only: 0.256 to 0.305 ns in the
functional views and 0.275 to 0.322 ns in the ``scan_shift`` views at the
slow corner, at a pin slew of 0 (views of run 59). A chip tree that
balanced to the longest arc would balance to the latest register. The neighbours are to be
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
budgets, as sign-off measured them on the layouts of run 61:

.. list-table::
   :header-rows: 1

   * - level, mode
     - setup, slow / typical / fast (ns)
     - hold, slow / typical / fast (ns)
     - run
   * - ``fmtrx``, ``func_plc``
     - +0.659 / +2.308 / +2.864
     - +0.168 / +0.093 / +0.055
     - 61
   * - ``fmtrx``, ``func_tp``
     - +1.259 / +2.877 / +3.084
     - +0.168 / +0.093 / +0.055
     - 61
   * - ``fmtrx``, ``scan_shift``
     - +1.521 / +3.785 / +5.022
     - +0.168 / +0.092 / +0.055
     - 61
   * - ``fmtrx_eq``, ``func_plc``
     - +0.532 / +1.959 / +2.503
     - +0.310 / +0.190 / +0.108
     - 61
   * - ``fmtrx_eq``, ``func_tp``
     - +4.090 / +5.086 / +5.629
     - +0.310 / +0.190 / +0.108
     - 61
   * - ``fmtrx_eq``, ``scan_shift``
     - +17.214 / +18.209 / +18.753
     - +0.310 / +0.190 / +0.108
     - 61

The flow's figures for both levels on the same layouts are given with the
hand-off SDC check (see constraints). In run 59 the top's worst setup path
in ``func_plc`` at the slow corner ran from
``u_fwd_launch_data.stage[0][9]`` to ``u_fwd_data_eq1.stage[0][9]``, and
at the typical and fast corners it was the ``sym_ready`` input into the
symbol merge. In ``scan_shift`` the worst is the reset bound from
``rst_core_n`` to the reset pin of ``u_ret_eq3.stage[0][0]``. In the flat
timing it rose from +0.768 ns (run 59) to +1.488 ns (run 61) once the core
reset's multiplexer was placed at its hub.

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
- After either reset the bridge first reopens its link to the core side,
  so the first register access is answered after the twelfth rising edge
  of ``clk_ring`` from the release at the earliest, up to 9 edges after it
  was taken, or 10 while ``clk_core`` runs on ``clk_tp`` (interface
  specification, reset of one domain).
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
exact value. On the routed netlists of run 61 it passed, with no
``clk_core`` phase under 3.750 ns, the longest low phase 42.907 ns and all
7,797 symbols equal.

``make band-switch-traffic`` makes 200 switches at random phase under
traffic at the typical, slow and fast corners, and every symbol must equal
an RTL replay of the inputs that the netlist saw. The shortest phase at the
mux output is judged against 3.75 ns. On the layouts of run 61 it
passed at all three corners, with cell delays and no wire delays:

.. list-table::
   :header-rows: 1

   * - corner, seed
     - symbols, equal to the replay
     - shortest high / low phase (ns)
   * - typical, 11
     - 10,590 of 10,590
     - 3.750 / 3.750
   * - slow, 12
     - 10,726 of 10,726
     - 3.750 / 3.750
   * - fast, 13
     - 10,155 of 10,155
     - 3.750 / 3.750

Scan
====

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - chains
     - 16, from ``scan_in[k]`` to ``scan_out[k]``, 1,361 to 1,372 links
       each, spare flops and lockup latches included (run 61)
   * - chain route
     - half of its top flops, the chain of partition ``u_eq(k/4)`` (982 or
       983 flops, run 61), then the other half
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
run 61, with the lengths above. The shift cycle counts were last reported
in run 59 (2,802 through the top, 1,998 through the partition alone), on
chains without the spare flops. On the same netlists of run 61
``make reset-xcheck`` brought both levels out of reset from unknown values
at three sets of clock phases each, with no unknown value on a data output.

The capture cycle has constraints of its own in the repository, which the
project's flat timing checks on the routed layouts of run 61 (setup
+1.488 ns slow and +5.000 ns fast, hold +0.134 ns slow and +0.032 ns
fast). At both corners the worst setup path is the reset bound of 7.5 ns
from ``rst_core_n`` to the reset pin of ``u_ret_eq3.stage[0][0]``.
Sign-off has no capture mode, and the folder has no capture SDC.
The capture constraints differ from those of ``scan_shift`` only in
holding ``scan_en`` at 0, so a chip that times capture can use
``fmtrx.scan_shift.CORNER.sdc`` with ``scan_en`` set to 0 in place of 1.

Spare cells
===========

Both levels carry spare flops and spare gates for a fix made in the metal
layers alone on the routed database of release 1.4. Each level's file
``LEVEL.spares.csv`` in the hand-off folder lists every spare cell with its
name, cell, group, fence, clock and place (``scripts/spare_list.py``, from
the final layout).

Spare flops
-----------

A spare flop is an ``sg13g2_sdfrbpq_1``, the scan flop with a reset that
every register uses. Its clock pin is on the clock tree ahead of every
clock gate, so it takes an edge in every cycle, and its data input is
held low by a tie cell of its own (``spare_flop_N_low``). Its scan input
and output are links of a scan chain. In the top its reset pin is on the
region copy of the core or ring reset that its nearest registers use. In
the partition, and in the southern MAC fence, whose registers have no
reset, the reset pin is held high by a tie cell of its own
(``spare_flop_N_high``). Inside a partition the names carry the instance
(``u_eq1/spare_flop_12``).

.. list-table:: Spare flops by fence and clock (run 61)
   :header-rows: 1

   * - level
     - fence
     - clock
     - spare flops
   * - ``fmtrx_eq``
     - core
     - ``clk_core``
     - 39 in each partition
   * - ``fmtrx``
     - DFT (``dft``)
     - ``clk_core``
     - 15
   * - ``fmtrx``
     - output (``output``)
     - ``clk_core``
     - 9
   * - ``fmtrx``
     - control (``control``), the timing loop and the rest
     - ``clk_core``
     - 8
   * - ``fmtrx``
     - control (``control``), the control unit
     - ``clk_core``
     - 4
   * - ``fmtrx``
     - control (``control``), the ring's registers
     - ``clk_ring``
     - 1
   * - ``fmtrx``
     - MAC array (``mac``, ``mac_south``)
     - ``clk_core``
     - 6 and 5
   * - ``fmtrx``
     - symbol merge (``merge``)
     - ``clk_core``
     - 6
   * - ``fmtrx``
     - sample and tap stores (``stores``)
     - ``clk_core``
     - 3
   * - ``fmtrx``
     - launch, front
     - ``clk_core``
     - 1 each
   * - ``fmtrx``
     - the input, symbol and error strips of each partition
     - ``clk_core``
     - 1 each, 12 in all

The top has 71 spare flops and each partition 39, 227 in the block.

Spare gates
-----------

The spare gates stand in groups of ten cells. One ``sg13g2_tielo``
(``spare_N_tie``, net ``spare_N_low``) holds every input of the group
low, and the outputs are left open:

.. list-table::
   :header-rows: 1

   * - cell
     - name in group N
   * - ``sg13g2_nand2_2``, ``sg13g2_nor2_2``
     - ``spare_N_nand2_2``, ``spare_N_nor2_2``
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - ``spare_N_a21oi_1``, ``spare_N_o21ai_1``
   * - ``sg13g2_mux2_2``, ``sg13g2_xor2_1``
     - ``spare_N_mux2_2``, ``spare_N_xor2_1``
   * - ``sg13g2_inv_2``, ``sg13g2_buf_2``
     - ``spare_N_inv_2``, ``spare_N_buf_2``
   * - ``sg13g2_tiehi``
     - ``spare_N_tiehi``

One group stands beside each spare flop, and the rest are spread over the
fences in proportion to their cells (the top, 66 groups) or over the
partition's core outside the memories (20 groups). The top has 137
groups and each partition 59, 1,370 and 590 cells.

Using them
----------

A metal-only change cuts a spare's inputs from its tie net and wires them
to the new logic, and cuts the old connection that the fix replaces. A new
register takes the nearest spare flop on the right clock and, for an
enable, the multiplexer of the group beside it as a hold loop. Its scan
input and output stay where they are, so the chain still shifts through
it, and its output now drives the new logic as well. A changed reset value
of a top register with an asynchronous reset inverts its data and output
with two spare inverters. In the partition the reset is synchronous and
folded into the data, so a bit that must reset to 1 takes a NAND2 of its
inverted data and ``rst_n``, and one that must reset to 0 a NOR2 of its
inverted data and inverted ``rst_n``. Before the proofs, each spare flop
that a fix uses is renamed to its register's name in the changed RTL, and
sign-off's crossing check must pass on the fix netlist. The design review's
metal-only section works two such changes through the spares.

Power
=====

At the workload of the testbench, at the typical corner, release 1.4 draws
158.8 mW (run 61): 24.41 mW in each partition and 61.14 mW in the top's own
cells and its five memories, against 156.3 mW for release 1.3 (run 59) and
208.2 mW for release 1.2 (run 55). The registers are clocked through clock
gates at their pipelines' enables. The spare cells draw 0.23 mW a
partition and 0.42 mW in the top, mostly at the spare flops' clock pins.
The activity comes from sign-off's simulation of the routed netlists
without cell delays, over the bench's workload.

.. list-table:: Power by cell class, mW (release 1.3 from run 59, release 1.4 from run 61)
   :header-rows: 1

   * - class
     - partition, 1.3
     - partition, 1.4
     - top's own, 1.3
     - top's own, 1.4
   * - registers (clock pins)
     - 8.64 (4.42)
     - 8.60 (4.54)
     - 21.25 (9.78)
     - 21.19 (9.90)
   * - clock tree cells and gates
     - 3.86
     - 4.10
     - 15.41
     - 16.29
   * - memories
     - 5.85
     - 5.85
     - 10.06
     - 10.06
   * - other logic
     - 4.42
     - 4.40
     - 8.29
     - 8.19
   * - repair and hold buffers
     - 1.25
     - 1.23
     - 5.13
     - 4.98
   * - spare cells (gates only in release 1.3, not listed apart)
     -
     - 0.23
     -
     - 0.42
   * - leakage
     - 0.006
     - 0.006
     - 0.011
     - 0.011

The partition draws 14.95 mW with ``clk_core`` at the twisted-pair period
(14.153 ns; release 1.3: 14.77 mW). The top has no figure there, because
its workload runs the power-line band. The activity leaves out glitches,
which add 21.6% in a settled window of the workload with typical cell and
wire delays (run 61's layouts, the glitch power section of the netlist
simulation checks), almost all of it in the Farrow interpolator, the
equalizer's multipliers, the MAC array and the DFT. Leave 20% to 25% above
the figures for them. The activity also leaves out the band switch and
reset, and the ring's register traffic beyond the bench's.

Timing views
============

The views are written from the routed database with the corner's
parasitics, in one session for each mode and corner. One view a corner
serves the partition in ``func_plc``, ``func_tp`` and ``scan_shift``,
because the partition has a single clock pin and its test controls only
steer muxes whose arcs the view keeps in every mode. Written in each mode
and compared arc by arc (``reports/view_modes.txt``, run 61), the views
have the same 492 arcs at every corner and their values differ by at most
0.33 ps. Only the minimum period differs, because it includes the mode's
setup uncertainty: 7.031 ns in ``func_plc``, 7.032 ns in ``scan_shift`` and
7.231 ns in ``func_tp`` at the slow corner. The ``clk_core`` period is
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
run 61). Both sessions time the port with a zero delay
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
     - -0.215
     - -0.215
     - 0
     - 0 / 0 / 0
   * - ``fmtrx_eq``, ``func_plc``
     - ``round_start``, hold, ``clk_core``
     - 0.727
     - 0.727
     - 0
     - 0 / 0 / 0
   * - ``fmtrx_eq``, ``func_plc``
     - ``eq_sym_valid``, clock to output, max, ``clk_core``
     - 2.132
     - 2.238
     - -106
     - +0.5 / +0.5 / +0.6
   * - ``fmtrx_eq``, ``func_plc``
     - ``eq_sym_valid``, clock to output, min, ``clk_core``
     - 2.043
     - 1.941
     - +102
     - 0 / 0 / 0
   * - ``fmtrx_eq``, ``func_plc``
     - ``scan_in[0]``, setup, ``clk_core``
     - -0.055
     - -0.055
     - 0
     - 0 / 0 / 0
   * - ``fmtrx_eq``, ``func_plc``
     - ``scan_in[0]``, hold, ``clk_core``
     - 0.450
     - 0.450
     - 0
     - 0 / 0 / 0
   * - ``fmtrx_eq``, ``func_plc``
     - ``scan_out[0]``, clock to output, max, ``clk_core``
     - 2.247
     - 2.359
     - -112
     - +0.3 / +0.4 / +0.5
   * - ``fmtrx_eq``, ``func_plc``
     - ``scan_out[0]``, clock to output, min, ``clk_core``
     - 2.151
     - 2.043
     - +108
     - 0 / 0 / 0
   * - ``fmtrx``, ``func_plc``
     - ``adc_sample[0]``, setup, ``clk_plc``
     - -3.959
     - -3.959
     - 0
     - 0 / 0 / 0
   * - ``fmtrx``, ``func_plc``
     - ``adc_sample[0]``, hold, ``clk_plc``
     - 4.721
     - 4.721
     - 0
     - 0 / 0 / 0
   * - ``fmtrx``, ``func_plc``
     - ``sym_valid``, clock to output, max, ``clk_plc``
     - 5.754
     - 6.036
     - -282
     - +6.1 / +3.5 / +2.7
   * - ``fmtrx``, ``func_plc``
     - ``sym_valid``, clock to output, min, ``clk_plc``
     - 5.592
     - 5.316
     - +276
     - -3.4 / -2.6 / -1.5
   * - ``fmtrx``, ``func_plc``
     - ``ring_in_valid``, setup, ``clk_ring``
     - -0.084
     - -0.084
     - 0
     - 0 / 0 / 0
   * - ``fmtrx``, ``func_plc``
     - ``ring_in_valid``, hold, ``clk_ring``
     - 0.293
     - 0.293
     - 0
     - 0 / 0 / 0
   * - ``fmtrx``, ``func_plc``
     - ``ring_out_valid``, clock to output, max, ``clk_ring``
     - 1.163
     - 1.221
     - -57
     - +0.7 / +0.3 / +0.3
   * - ``fmtrx``, ``func_plc``
     - ``ring_out_valid``, clock to output, min, ``clk_ring``
     - 1.114
     - 1.058
     - +56
     - 0 / 0 / 0
   * - ``fmtrx``, ``func_tp``
     - ``adc_sample[0]``, setup, ``clk_tp``
     - -3.984
     - -3.984
     - 0
     - 0 / 0 / 0
   * - ``fmtrx``, ``func_tp``
     - ``adc_sample[0]``, hold, ``clk_tp``
     - 4.752
     - 4.752
     - 0
     - 0 / 0 / 0
   * - ``fmtrx``, ``func_tp``
     - ``sym_valid``, clock to output, max, ``clk_tp``
     - 5.782
     - 6.067
     - -285
     - +4.3 / +4.1 / +0.3
   * - ``fmtrx``, ``func_tp``
     - ``sym_valid``, clock to output, min, ``clk_tp``
     - 5.618
     - 5.341
     - +277
     - -3.4 / -2.6 / -1.5
   * - ``fmtrx``, ``func_tp``
     - ``ring_in_valid``, setup, ``clk_ring``
     - -0.084
     - -0.084
     - 0
     - 0 / 0 / 0
   * - ``fmtrx``, ``func_tp``
     - ``ring_in_valid``, hold, ``clk_ring``
     - 0.293
     - 0.293
     - 0
     - 0 / 0 / 0
   * - ``fmtrx``, ``func_tp``
     - ``ring_out_valid``, clock to output, max, ``clk_ring``
     - 1.163
     - 1.221
     - -57
     - +0.7 / +0.3 / +0.3
   * - ``fmtrx``, ``func_tp``
     - ``ring_out_valid``, clock to output, min, ``clk_ring``
     - 1.114
     - 1.058
     - +56
     - 0 / 0 / 0
   * - ``fmtrx``, ``scan_shift``
     - ``scan_in[0]``, setup, ``clk_scan``
     - -1.931
     - -1.931
     - 0
     - 0 / 0 / 0
   * - ``fmtrx``, ``scan_shift``
     - ``scan_in[0]``, hold, ``clk_scan``
     - 3.075
     - 3.075
     - 0
     - 0 / 0 / 0
   * - ``fmtrx``, ``scan_shift``
     - ``scan_out[0]``, clock to output, max, ``clk_scan``
     - 6.116
     - 6.413
     - -297
     - +8.6 / +4.4 / +3.0
   * - ``fmtrx``, ``scan_shift``
     - ``scan_out[0]``, clock to output, min, ``clk_scan``
     - 5.858
     - 5.567
     - +291
     - -2.2 / -0.6 / -1.5
   * - ``fmtrx``, ``scan_shift``
     - ``ring_in_valid``, setup, ``clk_scan``
     - -0.179
     - -0.179
     - 0
     - 0 / 0 / 0
   * - ``fmtrx``, ``scan_shift``
     - ``ring_in_valid``, hold, ``clk_scan``
     - 0.396
     - 0.396
     - 0
     - 0 / 0 / 0
   * - ``fmtrx``, ``scan_shift``
     - ``ring_out_valid``, clock to output, max, ``clk_scan``
     - 1.262
     - 1.323
     - -61
     - +1.9 / +0.3 / +0.2
   * - ``fmtrx``, ``scan_shift``
     - ``ring_out_valid``, clock to output, min, ``clk_scan``
     - 1.214
     - 1.153
     - +61
     - 0 / 0 / 0

Setup and hold of the inputs agree within 0.1 ps at every corner. The
clock-to-output arcs are short by the late derate and long by the early one
as written, 5% of the path, and agree within 8.6 ps once the derates are
set. The port arcs of the top carry the ``clk_core`` insertion, which is
why the view's setup arc of ``adc_sample[0]`` is -3.959 ns at the slow
corner.

Constraints
===========

Each SDC of the hand-off is the project's constraints of its mode as the
timer resolved them on the routed layout at one corner: clocks,
uncertainties, derates, case analysis, drivers, loads, every port delay
with its clock and reference register, and the exceptions, each with the
reason that the project's constraints give it. The port delays count from
the register nearest the clock's mean arrival at that corner, which the
file's header names with its offset from that mean: within 0.04 ps for
``clk_core`` and ``clk_ring``, and 3.0 to 5.2 ps for ``clk_scan`` in
``scan_shift``, whose registers lie in groups with none nearer the mean
(layouts of run 61). In the top the mean of ``clk_core`` is taken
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
``u_eq3/scan_in[1]`` and ``u_eq3/sub_q[10]`` switch as one, and in all nine
sessions of the top that the tied pins ``eq_index[0]`` and
``eq_index[1]`` of the four instances may make gates within the model
switch as one. The partition's sessions give neither.
``make handoff-check-bad`` gives it two bad copies, and each failed it: the
top's ``func_plc`` SDC at the slow corner with the ``func_tp`` budget of
``sym_ready`` (6.4 ns for 3.4 ns) failed on the worst setup and on that
port, and the partition's ``func_plc`` SDC at the typical corner with the
slow corner's reference register failed on 243 of its 244 port slacks (up
to 11.5 ps) and on the worst setup (11.5 ps), on the layouts of run 61.

Results on the layouts of run 61 (``reports/sdc_check.txt``): all 18 SDCs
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
     - +0.616 / +2.159 / +2.747
     - +0.134 / +0.067 / +0.032
     - 298
   * - ``fmtrx.func_tp``
     - +1.239 / +2.864 / +3.073
     - +0.134 / +0.067 / +0.032
     - 298
   * - ``fmtrx.scan_shift``
     - +1.488 / +3.758 / +5.000
     - +0.134 / +0.067 / +0.032
     - 294
   * - ``fmtrx_eq.func_plc``
     - +0.469 / +1.880 / +2.442
     - +0.271 / +0.158 / +0.078
     - 244
   * - ``fmtrx_eq.func_tp``
     - +3.974 / +5.007 / +5.569
     - +0.271 / +0.158 / +0.078
     - 244
   * - ``fmtrx_eq.scan_shift``
     - +17.098 / +18.130 / +18.692
     - +0.271 / +0.158 / +0.078
     - 244

These are the flow's figures on the hand-off parasitics, which equal
sign-off's extraction (see hand-off folder). Sign-off's own timing of the
partition on the same parasitics reads higher setup slacks, +0.532 ns in
``func_plc`` at the slow corner against the flow's +0.469 ns (see port
timing, run 61). In run 59 the gap was larger (+0.539 ns against
+0.375 ns). On the flow's worst path of the partition in run 59, from
``u_taps.tag[4][8]`` to ``u_taps.sum_im[23]``, the data arrives at
8.268 ns in the flow's report and at 7.953 ns in sign-off's, and the
launching clock pin differs by 23 ps (1.922 and 1.899 ns). Sign-off times
the cells with the flow platform's copy of the kit's standard-cell
Liberty, revision 0.1.3, and the flow, the hand-off views and this table
with the kit's own, revision 0.1.4, whose cells are slower. In run 53 the
same kind of difference was traced to the library, not to the parasitics:
timed on the same parasitics in one session, that run's worst path
arrived at 7.52 ns with the older library and at 7.81 ns with the kit's.
This has not been repeated on run 59 or run 61. A chip session that times
the block with the hand-off files and the kit's library reads the figures
of this table.

What is signed off
==================

Run 61 ran ``make signoff`` with the record and the release bars on a
clean clone of commit 5630335 with an empty build folder. It built both
levels from committed files, wrote the hand-off folder, ran the project's
checks beside the sign-off command on both levels with their figures
recorded, then ``make flat-timing-signoff``, both levels under the release
bars, and ``make flat-timing-compare``. Every check passed. The strict
antenna deck was not run on release 1.4's GDS, and its row below is that
of release 1.3.

.. list-table::
   :header-rows: 1

   * - item
     - result
     - run
   * - partition, sign-off in all three modes at every corner
     - SIGNOFF PASS, 30 checks, figures recorded; SIGNOFF PASS under the
       release bars, 31 checks
     - 61
   * - top, sign-off in all three modes at every corner, with the
       partition of the same run
     - SIGNOFF PASS, 31 checks, figures recorded; SIGNOFF PASS under the
       release bars, 32 checks
     - 61
   * - clock targets on both extractions (``make flat-timing``,
       ``make flat-timing-signoff``)
     - pass in ``func_plc`` and ``func_tp``, the same figures on both
     - 61
   * - flat timing of both levels on both extractions, setup and hold in
       every mode and in capture (``make flat-timing``,
       ``make flat-timing-signoff``)
     - pass, setup +0.469 ns, hold +0.032 ns, the same figures on both
     - 61
   * - strict antenna deck on the top's GDS with the partitions in it
       (``make antenna-strict``)
     - no marker
     - 59
   * - scan shift through every chain, reset from X (``make scan-shift``,
       ``make reset-xcheck``)
     - pass
     - placed netlists of run 61
   * - band switch with the feed stopped, exact values
       (``make band-switch``)
     - pass
     - routed netlists of run 61
   * - band switch in traffic at three corners
       (``make band-switch-traffic``)
     - pass, 10,590 / 10,726 / 10,155 symbols equal to the replay
     - 61
   * - partition views, mode against mode (``make view-modes``)
     - pass
     - 61
   * - PLL keep-out and strap corridors in the top's GDS
       (``make keepout-check``)
     - pass, no cell and no wire inside, 453.36 um square free of every
       layer, 89 corridors free of TopMetal2 and TopVia2
     - 61
   * - hand-off SDCs against the flow (``make handoff-check``)
     - pass, 36 worst slacks and 4,866 port slacks within 1 ps
       (see constraints)
     - 61
   * - drop of the mirrored partitions at their own feed points
       (``make ir-mirrored``)
     - pass, ``VDD`` 0.0587% and ``VSS`` 0.0408% against 1.5% (see
       supply)
     - 61
   * - 256-QAM in the model with every other subchannel idle
       (``make model-idle-neighbours``)
     - **fails**, a listed limit of the model (the specification, section
       Idle neighbours)
     -

Not signed off or not checked:

- The longest clock branch below the hub is 2.558 ns against the design
  aim of 2.2 ns, read from the flow's clock report and judged by no script
  (run 61).
- The partition's clock tree is now built by the flow's own tree stage,
  with the same number of levels to every register. Its port registers
  are clocked 1.300 ns after its clock pin on average at the slow corner
  (sign-off's mean, run 61), inside the plan's budget of 1.5 ns, but its
  latest sinks arrive at up to 1.548 ns at the tree stage, so the budget
  is still missed at those sinks. The flat clock limits that the budget
  serves pass.
- DRC ran without the density rules, which are for a filled chip (run 61).
- Sign-off's ``rtl`` check rests 574 of the top's 20,211 compare points
  and 439 of the partition's 12,339 (run 61) on 20,000 random cycles, not
  on a proof.
- The strict antenna deck was not run on release 1.4's GDS. Its last
  clean result is on release 1.3's (run 59).
- The capture cycle of scan is timed only by the project's flat timing.
