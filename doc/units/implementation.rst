The layout is built bottom up. ``fmtrx_eq`` is hardened once and placed four
times in the top as a block with its own LEF and timing views. Each stage is
a script that saves its database and a DEF: synthesis, floorplan, power
grid, scan swap, placement with scan stitching, clock tree and routing. The
partition runs all of them, then an ECO stage on the routed design and a
final stage, and its GDS and views are written from the final database.
The top runs the same stages, with a stage after the clock tree that
repairs hold in ``scan_shift`` and two ECO stages on the routed design, one
in ``func_plc`` and one in ``scan_shift``, and its GDS takes the
partition's GDS as a cell. The
scripts use OpenROAD commands only, so the router that runs them can be
exchanged. The README in ``tools/`` lists the tools, their versions and
the step that each runs.

All figures below come from one build of the RTL at ``EQ_TAPS`` = 12, and
the scripts recompute every size from the netlist in hand. The run records
in ``runs/`` keep the figures of each run.

Cell counts
-----------

.. list-table::
   :header-rows: 1

   * - level
     - standard cells, synthesized
     - registers
     - cell area (um2)
     - macros
   * - ``fmtrx_eq``
     - 23,071
     - 3,965
     - 379,799 (synthesized)
     - 2 x ``RM_IHPSG13_2P_256x32_c2_bm_bist``
   * - ``fmtrx`` (own logic)
     - 33,598
     - 6,138
     - 713,257 (placed, run 53)
     - 5 x ``RM_IHPSG13_1P_64x64_c2_bm_bist``, 4 x ``fmtrx_eq``
   * - whole design
     - about 125,900
     - 21,998
     -
     - 13 memories

The synthesis report counts the macros among its cells too: 23,073 for the
partition (with its two memories) and 33,607 for the top (with its five
memories and four partitions).

The plan counted on 17,000 cells for each level, about 85,000 in all. The
partition came out at 1.36 times and the top at 2 times that, so the die
is larger than the first cut (see the top floorplan).

Partition floorplan
-------------------

The core is sized from the synthesized netlist. Each flop is counted at the
area of the scan flop that replaces it, the cells get 12% for repair, the
tree and hold buffers, and the two memories are added:

.. math::

   A_{core} = \frac{1.12\,A_{cells,scan} + A_{macros}}{0.52}
            = \frac{1.12 \times 437{,}459 + 192{,}533}{0.52}
            = 1.312\ \mathrm{mm^2}

The 12% is what the first clock tree stage measured: placement added 5.7%
to the cell area and the tree with its hold buffers another 4.5%, and the
rest is left for routing repair.

The core keeps the aspect of the first cut (1,270 by 935 um, 1.36:1),
because the top's 2 x 2 arrangement and its 1.6:1 die are built around it.
Rows are 3.78 um, so the core is 1,335.84 x 982.80 um. A margin of 10.08 um
(a multiple of both track pitches, 0.48 and 0.42 um) gives a die of
1,356.00 x 1,002.96 um. The placed design fills 50.1% of the core and the
design with its tree 51.7%.

The gated RTL of release 1.3 has 415,102 um2 of scan cells, which gives a
core of 1.264 mm2 by the same rule, 1,306.56 x 967.68 um in a die of
1,326.72 x 987.84 um, filled 52.5% when routed (run 58). With the timing
error detector's own multipliers the same rule gives a core of 1,332.96 x
979.02 um in a die of 1,353.12 x 1,002.96 um, filled 52.5% when routed
(run 63). The top's outline follows from the partition's, and its channels
keep their widths.

The two tap memories (702.83 x 136.97 um, all pins on one long edge) are
stacked in the middle of the core with 150 um between them. The lower one is
mirrored (MX) so that its pin edge faces up, the upper one is upright (R0)
so that its pin edge faces down, and the tap datapath and the read
registers sit in the band between the two pin edges. Both stay about 290 um
clear of the south and north edges, which carry the pins. Each memory has a
placement halo of 8 um.

The columns beside the short ends of the memories carry every wire between
the north, the middle and the south of the core, and global routing
overflowed there by a track. Cells in a 40 um column at each short end of
each memory are therefore placed at no more than 50% density.

Pins are on Metal4, eight tracks (3.36 um) apart:

.. list-table::
   :header-rows: 1

   * - edge
     - place
     - ports
   * - south
     - west end
     - ``ted_valid``, ``ted_sum``, ``clear_busy`` (back to the loop and
       control in the west column)
   * - south
     - middle
     - ``rst_n``, ``eq_index``, ``round_start``, ``tl_*``, ``cfg_*``,
       ``sub_*``, then the scan ports
   * - south
     - east end
     - ``eq_sym_*`` (on to the merge in the east strip)
   * - north
     - middle
     - ``clk_core``

In the top the north row is mirrored, so the south edge of every partition
faces its strip and the north edge faces the central channel.

Top floorplan
-------------

The die width is the west column, the two partition columns, the vertical
channel and the east strip. The height follows from the aspect ratio, and
the north and south strips take what the partition rows and the central
channel leave of it:

.. list-table::
   :header-rows: 1

   * - dimension
     - derivation
     - value
   * - west column
     - 560,000 um2 of cells before placement, 598,000 placed, in 1.14 mm2
       of room outside the keep-out and the memories (53%)
     - 740 um
   * - east strip
     - the symbol merge, its FIFO and the symbol landing (55,800 um2) as
       one block of 570 um beside the ``sym_*`` pins at 55%
     - 180 um
   * - width
     - 740 + 2 x 1,356.00 + 40 + 180 + 10.08, on the 0.48 um grid
     - 3,683.52 um
   * - height
     - width / 1.6, on the 3.78 um row grid
     - 2,302.02 um
   * - north and south strips
     - (height - 2 x 1,002.96 - 40 - 2 x 10.08) / 2
     - 117.96 um
   * - PLL keep-out
     - a fifth of the height, square, south-west corner
     - 460.80 um

The east strip sets the die. At 60 um the merge's 448 FIFO flops ran 1.5 mm
along it, and the write data and select missed by 3.4 ns. The height that
the wider strip brings goes to the north and south strips, which hold
little logic and give the long wires room for their buffers.

The keep-out is a placement blockage and a routing obstruction on every
routing layer, so neither cells nor any wire of this block, supply
included, enter it. The power grid leaves out the lower rail of the first
row above the keep-out west of its edge, because that rail would stand
0.14 um from the obstruction, so that part of the row is blocked for
placement too. The partitions are placed as blocks: ``u_eq0`` and
``u_eq1`` upright (R0) in the south row, ``u_eq2`` and ``u_eq3`` mirrored
(MX) in the north row, with 40 um channels between them in both
directions. The five top memories stand upright (R90) in a row across the
west column, just north of the keep-out with 60 um for the clock mux
between. R90 turns each pin edge to the east, and the gap before the next
memory is the capture band for its read registers.

The PLL clocks enter on the west edge 10 um north of the keep-out, followed
by ``rst_core_n`` and ``adc_*``. ``sym_*`` sit in the middle of the east
edge. The ring, ``clk_ring`` and ``rst_ring_n`` are on the north edge over
the west column, and the scan ports on the north edge over the north strip.

Top placement
-------------

Left to itself, the global placer spread the west column's units into the
strips and moved them by a millimetre from one build to the next. The
placement stage therefore fences every unit of the top (exclusive regions)
before global placement:

.. list-table::
   :header-rows: 1

   * - region
     - contents
     - place
   * - clock_mux
     - mux output stage, scan bypass, source buffers
     - 30 um at the west edge beside the clock pins, between the keep-out
       and the memory row
   * - front
     - clock mux registers, ADC port, core reset synchronizer
     - east of the clock mux, between the keep-out and the memory row
   * - stores
     - sample and tap store logic, read sequencing
     - capture bands of the first two sample memories
   * - mac_south
     - MAC lanes 0 to 3 with their tap stage and sample registers
     - east of the keep-out
   * - mac
     - MAC lanes 4 to 7 with theirs, and the array's control
     - capture bands from the third sample memory east
   * - launch
     - forward launch registers
     - east of the last memory, at the mouth of the central channel
   * - dft, output, control
     - DFT; output stage and filter bank control; timing loop, registers,
       ring node and port, timing error landing
     - north of the memory row in this order, each with a share of the
       column in proportion to its cell area
   * - merge
     - symbol merge and symbol landing
     - east strip, centred on the ``sym_*`` pins
   * - ``u_eqj_inputs``, ``u_eqj_errors``, ``u_eqj_symbols``
     - forward and return strip registers of partition ``j``
     - in the strip beside the partition pins that they drive or take

Only the registers keep their names in the netlist, so the script finds the
rest by connection:

- a register joins the region of the first name pattern that it matches,
  a strip register the box of the partition pin on its output or input;
- each regional reset copy, and the scan bypass behind it, joins the
  region that holds most of its reset pins (the core synchronizer's own
  bypass is taken to the hub of the reset tree, below);
- the mux output stage and source buffers feed only clock pins and are
  named in the settings, because in one placement they went with the
  control unit, 1.5 mm from the clock pins;
- each combinational cell joins the region whose registers it feeds most,
  found by walking back from every register, and the few that feed no
  register take the region of most of their neighbours;
- every register that takes a memory's read data is fixed in the row
  nearest to the pin that drives it, just past the memory's halo;
- box edges lie on the row and site grid, because a cell across the border
  of two boxes of one region fails the placement check;
- buffers that repair puts inside a fence join it before legalization;
- tie cells that the setup repair puts in for memory pins go beside their
  pins and join the fence there. The repair stands them outside every
  fence, and in run 59's first layouts 99 of them sat in the mouth of the
  central channel, whose routes then ran 12 to 96 gcells over capacity;
- tie and hold cells that any later repair adds for the top memories'
  pins alone, and that stand outside every fence, also go beside their
  pins before they join a fence. Without this a trial layout of the
  reset fix below left 43 tie and 34 hold cells in the same mouth,
  and the route stage ended 40 gcells over capacity.

The fences outside the west column are sized at 55%, the launch box at
half that for the strong buffers of the forward bus.

No cell is placed in the first 160 um of the central channel east of the
west column. The forward bus to the two west partitions and the spine
enter the channel there, and with the bridge's link in the RTL the place
stage's repair put 141 buffers into that stretch (47 in run 63), after
which global routing left 98 gcells there over capacity. With the
blockage the same build routed globally with none, and run 64 with 1 after
repair.

Each MAC lane goes whole into one of the two MAC regions. Up to run 52 the
MAC array was one region of four boxes, and the placer split lanes between
the box east of the keep-out and the boxes beside the memory row, so that a
lane's accumulator carry ran 600 to 1,000 um between them: in run 50 the
worst flat setup path started at ``g_lane[7].u_lane.sum_high[0]``, whose
output drove 218 fF at a 1.37 ns slew, and ended at ``sum_high[22]``
clocked from another tap, +0.082 ns. With the lanes whole no lane path is
among the ten worst flat paths of run 53, which start at +0.377 ns inside
the partitions. Of the splits tried at global route (run 53), lanes 4 to 7 east
of the keep-out left 419 gcells over capacity at the channel mouth, where
the place stage's repeaters of the forward bus landed, lanes 5 to 7 left
79, and all eight lanes beside the memory row did not fit (placement
stopped at 129% of the region). Lanes 0 to 3 east of the keep-out route
with no gcell over capacity.

After legalization the top repairs setup with the clocks still ideal. Its
forward bus, reset distribution and merge controls are 3 to 4 mm long, and
the repair of slew and length alone left them with chains of small
buffers at 0.5 ns each. The repair's closing pass, which sizes every cell
for area at once, is left out, because in one run it took the top from
+0.11 to -1.38 ns. The partition does neither step, and its placement is
the same with and without them.

The core reset (``core_rst_n``, the output of the core synchronizer's scan
bypass) reaches 38 pins of the region copies around the partitions. Left to
the repair, it became a chain that toured the strips, 39 buffers deep, and
the scan_shift bound from ``rst_core_n`` fell to -0.553 ns in run 59's
first layouts (+0.107 ns in release 1.2). The place stage therefore builds
it as a tree after global placement (``flow/fmtrx/reset_tree.tcl``). The
buffers that placement had put on it are removed, its pins are split by
place into groups of at most four (two copies), and each group gets a feed
buffer at a hub 20 um inside the west column at the central channel and a
buffer at the group's middle. Every copy is then reached over nets of two
pins, which the repair can only repeat along their own route. Once the
load and slew repair has buffered it, the tree's nets are held for every
later stage.

The bypass multiplexer that drives the tree is moved to the hub as well and
joins the fence there (launch). Placement first gives it to the control
unit's region, and in run 59 it kept that group, so legalization put it
back at the edge of the control unit's fence, 810 um north of the hub.
``rst_core_n`` then ran up the west edge to it, and its output ran back
down to the feed buffers. Its two data inputs, ``rst_core_n`` and the
synchronizer's output, also lose the buffers that the timing-driven
placement had put on them toward its first place, so that the repair
buffers them toward the hub. The select input (``scan_mode``) is constant
in every mode and keeps its buffers.

The tree is held ahead of the place stage's setup repair. With the
multiplexer at the hub the tree has slack, and in a trial layout of this
fix that repair took it for room, sized the tree's
buffers down and put 78 more into the feed nets (133 against 54 in run
59), so that the ``scan_shift`` bound came to +0.538 ns. Flat timing, slow
corner unless marked, on the trial build of this fix with release 1.3's
partition and no spare cells:

.. list-table::
   :header-rows: 1

   * - figure
     - run 59
     - trial build
   * - multiplexer from the hub, final layout
     - 810 um
     - 28 um
   * - routed wire of the multiplexer's output net
     - 976 um
     - 75 um
   * - ``rst_core_n`` to the multiplexer: buffers, routed wire
     - 17, 3,799 um
     - 11, 1,566 um
   * - synchronizer to the multiplexer: buffers, routed wire
     - 4, 3,566 um
     - 15, 2,507 um
   * - ``scan_mode`` to the multiplexer: buffers, routed wire
     - 1, 1,957 um
     - 1, 2,876 um
   * - ``rst_core_n`` to the multiplexer output, ``scan_shift``
     - 2.877 ns
     - 1.683 ns
   * - ``scan_shift`` bound from ``rst_core_n``
     - +0.768 ns
     - +1.467 ns
   * - reset recovery from the synchronizer, ``func_plc`` / ``func_tp``
     - +1.359 / +7.812 ns
     - +1.151 / +7.604 ns
   * - reset removal from the synchronizer, fast corner
     - +1.235 ns
     - +1.276 ns

The path of the bound reaches the region copy's bypass 1.2 ns earlier
than in run 59, and still ends at ``u_ret_eq3``. In run 61, with the spare
cells and the partition's new tree, the bound is +1.488 ns. The synchronizer's path to
the copies is 0.21 ns slower in ``func_plc``, because its 1.3 mm to the hub
is repeated by fifteen buffers that are not held. The ``scan_mode`` wire is
0.9 mm longer, which no mode times, since ``scan_mode`` is constant in each.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - level
     - layer
     - use
     - width / pitch (um)
   * - partition
     - Metal1
     - rails
     - 0.44
   * - partition
     - TopMetal1
     - straps, the partition's supply pins
     - 4.0 / 75.6
   * - partition
     - Metal5
     - straps across the memories' Metal4 supply stripes
     - 2.0 / 12.0
   * - top
     - Metal1
     - rails
     - 0.44
   * - top
     - TopMetal1
     - straps in the top's own regions
     - 4.0 / 75.6
   * - top
     - TopMetal2
     - straps over the die but the keep-out, the block's supply pins,
       joined to each partition's TopMetal1
     - 10.0 / 100
   * - top
     - TopMetal1
     - per upright memory: VDD and VSS inside the VDD window, one VDD strap
       inside the VDDARRAY window
     - 4.0

The memory grid of the partition puts Metal5 straps 12 um apart, so that
each VDD stripe (47 um long) and each VDDARRAY stripe (84 um long) of a
memory is crossed several times. In the partition the rails rise straight
to TopMetal1: Metal5 straps over the cells, which run parallel to the rails
in this kit, left the rails between them without vias and the grid could
not be built. The top's own regions follow the same scheme, with TopMetal1
straps over the rails and no Metal5 straps.

The upright top memories have their Metal4 supply stripes running east to
west, so they get TopMetal1 straps of their own. The script reads the
windows from the memory's pins: VDD lies within 0 to 38.8 um of the pin
edge and VDDARRAY within 45.5 to 64.4 um. The VDD strap is placed a quarter
into the VDD window, the VSS strap three quarters into it, and a second VDD
strap in the middle of the VDDARRAY window.

Where blocks leave the core's TopMetal1 straps apart, in the central
channel and in the band between the keep-out and the memory row, the grid
builder joins them with TopMetal2 straps of its own. It stacks these on
the TopMetal2 tracks at the technology LEF's spacing of 2 um, and the LEF
does not carry the kit's rule of 5 um beside a line wider than 5 um over a
run of more than 50 um (TM2.bR). The grid's own straps are those on its
pitch and width (the table above). Every added strap moves up, lowest
first, until it stands clear of each strap below it by that rule, with its
vias, its pin shape and the end of the TopMetal1 strap under each via, and
the stage stops if any two straps are still closer. In run 59 the script
moved only added straps that lay near a full one, and took every strap
longer than 600 um for a full one, so it left the two 1,516 um straps of the channel's
west half 2 um apart, the lower one 4.66 um above the full VDD strap. The
kit's deck did not flag them. On the outline of release 1.3 the channel's
added straps now lie as follows, each 5 um or more from its neighbours:

.. list-table::
   :header-rows: 1

   * - net
     - width (um)
     - y (um)
     - x (um)
     - moved up (um)
   * - ``VDD``
     - 10
     - 1,126.34
     - 688.48 to 2,204.48
     - 0.34
   * - ``VSS``
     - 10
     - 1,141.34
     - 688.48 to 2,204.48
     - 3.34
   * - ``VSS``
     - 2.5
     - 1,122.59
     - 2,465.08 to 2,620.28, 2,773.48 to 2,922.68, 3,075.88 to 3,225.08
     - 0.59

The rest of the channel's added straps and the band's ``VDD`` strap at
y = 486.00 already stand 5 um or more from their neighbours and stay. The
``VSS`` strap's vias stand 0.24 um past the ends of 18 TopMetal1 straps
below it, which are lengthened to cover them.

The top's feed-point list (``scripts/power_sources.py``) is generated again
from the routed layout. Its 89 points stay, and only its note of the strap
ends inside the block changes. Sign-off's drop check alone (``--only ir``)
gives:

.. list-table::
   :header-rows: 1

   * - layout
     - VDD drop
     - VSS drop
   * - run 59, straps as the builder left them
     - 0.240% (2.88 mV)
     - 0.224% (2.69 mV)
   * - trial build of the reset fix, straps as the builder left them
     - 0.244% (2.93 mV)
     - 0.229% (2.75 mV)
   * - trial build of both fixes, straps moved
     - 0.240% (2.87 mV)
     - 0.224% (2.69 mV)

The worst point stays at the clock taps in the channel's east half. Run
59's whole sign-off read 0.328% and 0.324% on the same layout as the first
row, so only figures of the same command are compared here. Run 61's whole
sign-off reads 0.303% and 0.304%.

The drop limit of 3% per rail is shared as 1.5% per level. The partition
is analysed with its supplies fed where the top's TopMetal2 straps cross
its TopMetal1 straps. The top's straps lie at y = 111.34 + 100 k um (VDD)
and 61.34 + 100 k um (VSS), and on the outline of release 1.3 ``u_eq0``
stands at y = 126.15 um, so the feed points are at y = 85.19 + 100 k um on
the 17 VDD straps and 35.19 + 100 k um on the 17 VSS straps
(``scripts/power_sources.py``). The mirrored copies in the north row have
feed points of their own (``make ir-mirrored``).

Spare cells
-----------

Both levels carry spare flops and spare gates, so that a later fix can be
made in the metal layers alone on the routed database.

Spare flops
~~~~~~~~~~~

Each spare flop is an ``sg13g2_sdfrbpq_1``, the scan flop with a reset that
every register of the design uses. The flops are placed after the first
global placement and before scan stitching and the clock tree
(``flow/spare_flops.tcl``):

- Count. Each fence gets one spare flop for every 100 of its registers on
  a clock, rounded, and at least one, for every clock that clocks 10 or
  more of its registers. The partition, which has no fences, counts its
  whole core as one. The clocks with fewer registers clock the clock
  multiplexer's two select synchronizers (three registers each), which
  take no new state. The control unit (``u_core_ctrl``) counts apart from
  the rest of its fence and gets at least four, because its register
  fields are where a fix most often adds state.
  One in a hundred gives a fix of a register field or a small state
  machine its flops within its own fence, at about 1% of each level's
  flops.
- Place. A fence's registers on a clock are ordered in upright bands, and
  each spare stands beside the register at the middle of its share of that
  list, so the spares follow the registers' density.
- Clock. The clock pin joins the clock net ahead of the first clock gate
  (``clk_core`` in the partition and the core units, the ring clock in the
  control unit's fence beside the ring's registers). The tree builder then
  balances it as an ordinary sink, and a fix that needs an enable builds it
  from a spare multiplexer.
- Reset. In the top the reset pin joins the reset net that most of the 20
  nearest registers of its fence and clock with a reset use (the region copy of the core or ring
  reset), also in fences whose datapath registers have none, because new
  state in a fix mostly needs a reset. No register of the southern MAC
  fence (``mac_south``) has a reset, so its five spares have tie-high
  cells like the partition's. The partition's
  registers are reset synchronously through ``rst_n``, so their reset pins
  are tied high, and a spare's reset pin has a tie-high cell of its own.
- Data and scan. The data input has a tie-low cell of its own. The scan
  input and output are stitched into the chains like any register's, so
  full scan stays whole and a spare's output drives only the next scan
  input.

Only the spare flops' tie cells and tie nets are marked don't-touch,
because a don't-touch flop stops the tree builder. Repair may size a spare
flop, but no step removes one.

.. list-table:: Spare flops by fence and clock
   :header-rows: 1

   * - level
     - fence
     - clock
     - registers
     - spare flops
   * - ``fmtrx_eq``
     - core
     - ``clk_core``
     - 3,892
     - 39
   * - ``fmtrx``
     - DFT (``dft``)
     - ``clk_core``
     - 1,522
     - 15
   * - ``fmtrx``
     - control (``control``), the control unit
     - ``clk_core``
     - 231
     - 4
   * - ``fmtrx``
     - control (``control``), the timing loop and the rest
     - ``clk_core``
     - 775
     - 8
   * - ``fmtrx``
     - control (``control``)
     - ring clock
     - 145
     - 1
   * - ``fmtrx``
     - output (``output``)
     - ``clk_core``
     - 898
     - 9
   * - ``fmtrx``
     - MAC array (``mac``, ``mac_south``)
     - ``clk_core``
     - 648 and 464
     - 6 and 5
   * - ``fmtrx``
     - symbol merge (``merge``)
     - ``clk_core``
     - 636
     - 6
   * - ``fmtrx``
     - sample and tap stores (``stores``)
     - ``clk_core``
     - 283
     - 3
   * - ``fmtrx``
     - launch, front
     - ``clk_core``
     - 65 and 18
     - 1 each
   * - ``fmtrx``
     - the input, symbol and error strips of each partition
     - ``clk_core``
     - 65, 29 and 19
     - 1 each, 12 in all

The partition has 39 spare flops (1.0% of 3,892 registers) and the top
71 (1.2% of 6,143), so the block holds 227.

Sign-off's checks treat the spare flops as follows:

- Equivalence. With ``scan_en`` held at 0, a spare's output reaches no
  port and no other register, so sign-off's proofs against the
  synthesized netlist and against the RTL have no compare point on it.
  They count the design's registers only (3,892 of 3,892 in the
  partition). A fix renames each spare flop that it uses to the name of
  its register in the changed RTL before the proofs run, so the register
  count rises by the spares used.
- Scan. The spares are links of the chains. The project's scan-shift
  check shifts through them with the rest.
- Timing. Each spare is a clock sink of the tree, counted in the clock
  check's pins, and its scan input is timed in ``scan_shift`` like any
  other. Its data input is constant, so it has no functional path.

Spare gates
~~~~~~~~~~~

The spare gates are placed after the first repair, in groups of ten
cells: one ``sg13g2_tielo`` that holds every input of the group low, eight
gates, and one ``sg13g2_tiehi`` whose output is left open. A written bit
in a fix takes a spare flop, a multiplexer as its hold loop and a read
term, so one group stands beside every spare flop.

.. list-table::
   :header-rows: 1

   * - cell
     - inputs
     - a late fix that takes it
   * - ``sg13g2_nand2_2``, ``sg13g2_nor2_2``
     - 2
     - a decode term, or an inverter with both inputs joined
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 3
     - a decode term of three inputs, or a set or clear term on a
       register's data in one cell
   * - ``sg13g2_mux2_2``
     - 3
     - a changed select, or a spare flop's enable as a hold loop
   * - ``sg13g2_inv_2``
     - 1
     - an inverted polarity, or a changed reset value of a top register
       with an asynchronous reset (its data and output inverted)
   * - ``sg13g2_xor2_1``
     - 2
     - a polarity that a register or a port selects
   * - ``sg13g2_buf_2``
     - 1
     - a long new connection, or a slew or hold repair on a changed net
   * - ``sg13g2_tiehi``
     - none
     - a new constant 1, such as an enable or a reset value
   * - ``sg13g2_tielo``
     - none
     - holds the group's inputs low

The partition resets its registers synchronously, with the reset folded
into each register's data logic, so inverting a register there does not
change its reset value. A bit that must reset to 1 takes a NAND2 of its
inverted data and ``rst_n``, and a bit that must reset to 0 a NOR2 of its
inverted data and inverted ``rst_n``. The partition's ``rst_n`` copies
reach only its southern two thirds, so a long tap takes a spare buffer.

The gates of release 1.3 (two-input NAND and NOR, multiplexer, inverter)
served a decode term or a select. A three-input term took two of them and
a wire between them, a new constant 1 took a NAND with its inputs tied
low, and a long connection had no buffer, so release 1.4 adds the
AND-OR-invert and OR-AND-invert gates, an XOR, a buffer and a tie-high
cell to each group.

Beside its 39 flop groups the partition has 20 groups spread over its
core outside the memories and their 10 um clearance, 59 groups and 590
cells in all. The top has 71 flop groups and 66 spread groups (137
groups, 1,370 cells). The spread groups are shared among its fences in
proportion to each fence's cells, and a fence without a spare flop gets
at least one, so each strip beside a partition pin edge has a group. Within an area the groups stand on the points of a
Halton sequence, which spreads any number of them evenly. Each spare gate
and its tie net is marked don't-touch, so repair neither sizes nor
removes them, and their outputs are left open.

Scan
----

Synthesis maps to plain flops only. After the floorplan each flop is
replaced by its scan partner of the same drive, and its scan enable joins
``scan_en``. Chains are stitched in the placement stage, once global
placement has given the flops a place: the flops are taken along a
serpentine of 16 upright bands and cut into chains of equal length. The
floorplan check traces every chain from ``scan_in`` to ``scan_out``.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - flops
     - chain
   * - ``fmtrx_eq``
     - 4
     - 3,965
     - 989 to 992 flops
   * - ``fmtrx``
     - 16
     - 6,004
     - 182 to 188 top flops, the partition's chain of about 990, and 182
       to 188 top flops again, some 1,365 flops a chain

A top chain runs from ``scan_in[k]`` through half of its top flops into
``u_eq(k/4)``, and from the partition's ``scan_out`` through the other half
to ``scan_out[k]``. No scan port is then wired straight across the die to a
partition in the far row.

In shift every register runs on ``clk_scan``, but the mux's own
synchronizers and the ring domain are clocked from the test muxes, not
through the ``clk_core`` tree. The stitching finds each flop's domain from
the root of its clock and puts these flops at the head of a chain, with a
lockup latch (``sg13g2_dllrq_1``, open while the launching clock is low) at
each change of domain. Each such chain starts on one ``clk_core`` flop, the first of its share
that is not a synchronizer's first stage, because the scan ports are
budgeted against ``clk_core`` in every mode and a port that met the
falling-edge ``u_clock_mux.plc_enable`` missed by 3.6 to 5.3 ns in the
functional modes. The ``clk_plc`` and ``clk_tp`` synchronizers (3 and 3
flops) follow it in chain 0 and the ring domain (145 flops) in chain 1.
That order keeps every crossing that a chain makes in functional mode,
through a scan input, on a clock pair whose crossing the constraints
already bound. The top has five lockup latches. A synchronizer's first stage (any
``*.meta`` register) never ends a chain or the part of it ahead of a
partition, since a tester would read a value that may be metastable. The
stitching swaps it with its neighbour.

Timing budgets
--------------

Both levels are timed at the slow corner with 5% derates early and late on
cells and nets. Setup uncertainty is 250 ps for ``clk_plc``, ``clk_core``
in ``func_plc``, ``clk_ring`` and ``clk_scan``, and 450 ps for ``clk_tp``
and ``clk_core`` in ``func_tp``. Hold uncertainty is 50 ps.

Every partition port is a register at both ends: one at the pin inside the
partition and one in the top's strip. We therefore give each side half the
period, in every mode:

.. list-table::
   :header-rows: 1

   * - mode
     - period
     - input and output budget (max / min)
   * - ``func_plc``
     - 7.5 ns
     - 3.75 / 0 ns
   * - ``func_tp``
     - 14.153 ns
     - 7.0765 / 0 ns
   * - ``scan_shift``
     - 40 ns
     - 20 / 0 ns

A strip register reaches the partition pin through at most 80 um of strip
and 40 um of channel, well under a nanosecond at the slow corner, so the top
side keeps most of its half.

The top's port budgets follow the specification and count from the mean
clock arrival of the registers (sign-off's ``at_mean_arrival``). In
``func_plc`` and ``func_tp`` no tester drives or samples the scan ports, so
the outside keeps a nominal 1 ns and the rest of the period is left for the
wire from the pin to the first or last flop of a chain. In ``scan_shift``
every data port gets the scan budget of 16 ns, as the tester drives and
strobes all pins on the shift clock.

Sign-off's early run in CI holds every SDC to the specification's limits
for its level: periods, uncertainty, derates, the top's port budgets and
the longest bound on a crossing.

Exceptions are limited to the crossings. Each is a ``set_max_delay
-ignore_clock_latency`` of 7.5 ns with a ``set_false_path -hold`` in the
same direction:

- ``rst_core_n`` and ``rst_ring_n`` into the reset synchronizers and the
  ring's core-in-reset flag;
- the ring bridge between ``clk_ring`` and ``clk_core``, both ways;
- the mux enables between ``clk_plc`` and ``clk_tp``, both ways;
- the band select from ``clk_core`` into both synchronizers in both
  functional modes, which also bounds the lockup latch between the head of
  scan chain 0 and ``u_clock_mux.plc_enable``;
- in ``func_plc``, the ``clk_tp`` enable into ``clk_core``.

In ``func_plc`` the band select crossing runs between ``clk_core`` and
``clk_plc``, which is its master, so it lies inside one clock and needs a
proof that the path is not a real one-cycle path. The select register
changes only on a CTRL write and then holds for the whole band-switch
window. It reaches only ``u_plc_sync.meta`` and
``u_tp_sync.meta``, the first stages of two-stage synchronizers, through
the enable logic of the glitch-free mux. A capture one ``clk_plc`` edge
earlier or later, or a metastable first stage that settles either way,
moves the mux's handshake by one cycle of its source and changes nothing
else: each source's enable is raised only after the other source's enable
has been seen low through its own synchronizer. The 200 band switches at
random phase in the netlist simulation (shortest phase 3.750 ns) exercise
that freedom.
The bound of 7.5 ns keeps the path inside one ``clk_plc`` period, so the
synchronizer sees one change a window.

``clk_core`` is a generated clock at the mux output in every mode, declared
``-combinational``. Without that its late source latency is traced through
the enable register's clock-to-output (1.24 ns to the mux output) and its
early one through the pin buffers (0.30 ns). Paths between registers get the
difference back as common-path pessimism, but port paths do not, so the
``clk_core`` port paths carried about 1.7 ns of false skew, and hold repair
had put 1.6 ns of delay cells on ``sym_ready``.

Case analysis holds ``scan_mode`` and ``scan_en`` in every mode, stops the
other source's enable at the mux output stage in each functional mode, and
holds the clocks that do not run in a mode (``clk_scan`` in the functional
modes, the PLL clocks and ``clk_ring`` in ``scan_shift``).

Clock tree targets
------------------

The ``clk_core`` tree is built from the mux output in the top, not by the
stock builder: a spine of placed buffers on Metal5 and TopMetal1 to a tap
at each partition's clock pin and at the top's register groups.

.. list-table::
   :header-rows: 1

   * - target
     - value
   * - insertion delay, every ``clk_core`` sink, slow corner, late with OCV
     - at most 5.0 ns
   * - insertion delay, ``adc_`` and ``sym_`` port registers, mid of early
       and late
     - 4.6 to 4.9 ns
   * - skew, latest late less earliest early less their common path's
       early-to-late spread
     - at most 0.7 ns
   * - skew, nominal
     - at most 0.45 ns
   * - branches below the spine (design aim, reported)
     - 2.2 ns
   * - partition internal tree, pin to sink
     - at most 1.5 ns
   * - leaf clusters
     - at most 8 sinks (the kit's fanout limit)

The first three rows are what the requirements bound. They are judged in
``func_plc`` and ``func_tp``, because the two sources reach the tree
through different mux inputs, and reported for ``clk_scan`` through the
bypass in ``scan_shift``. The port register window keeps the east and west
interfaces within the front end's and demapper's 5.0 ns (review item R8).

An earlier draft also put a lower bound of 4.3 ns on every sink's early
arrival. It applied the early derate to the shared spine of one sink and
the late derate to the same spine of another, which no pair of sinks can
see at once, and it is withdrawn. The skew row bounds the real spread.

Insertion is judged on both levels' routed parasitics, on the flow's
extraction (``make flat-timing``) and on sign-off's
(``make flat-timing-signoff``), and the two give the same figures, because
the flow extracts as sign-off does (see parasitics below). Up to run 52 the
flow's extraction took a tenth of the kit's via resistance and one file for
every corner, so sign-off put each sink 0.10 to 0.16 ns later, and the tree
aimed 0.19 ns lower to make up for it. That offset is gone.

The pads that balance the tree come in steps of 0.1 ns, about the width of
the room that the limits leave: the port registers' mid must stay above
4.6 ns, and every sink's late arrival, which lies about 0.27 ns past its
mid, at least 30 ps inside 5.0 ns. The tree therefore aims so that the
latest sink keeps that margin, the front and merge units, which hold the
``adc_`` and ``sym_`` port registers, come later by extras, and the ECO
lifts a port group that still lands under 4.62 ns on the extracted wires
(see the top's ECO stages).

The top balances its own sinks to the latency in the partition's timing
view.

Partition clock tree
~~~~~~~~~~~~~~~~~~~~

Nearly every register of the partition sits behind one of its 92 clock
gates, and the registers of one gate lie scattered among those of other
gates. An entry of the input buffer spans 430 um of the core, and one gate
of the tap datapath holds 232 registers. In release 1.3 the tree builder
took the gates into its own tree (run 59). It clustered each gate's
registers apart from all others, which left 3.4 sinks on a leaf on
average, hung up to four levels of buffers (mostly three) behind each
gate's weak output and then delayed the rest of the tree to the slowest
gate. Its report of run 59 shows this:

.. code-block:: text

   clk_core reaches a clock gate or divider 963.2 ps before its last register.
   Fanout distribution for the current clock = 1:68, 2:175, 3:359, 4:325, 5:113, 6:64, 7:16, 8:5..
   Path depth 8 - 10
   Latency 1766.9 - 1930.1 ps, skew 163.2 ps

On the routed partition of run 59 (the flow's extraction) the gates'
clock pins lie 0.91 to 1.44 ns after the pin and their registers another
0.36 to 0.95 ns behind them. Release 1.2, with 48 gates, all in the input buffer, had given 1.28
to 1.43 ns with the flow's own gated branches.

The tree stage now builds the whole tree itself, with as many cells from
the pin to every register (six in this layout):

- a leaf buffer for each group of up to eight sinks of one gate,
- a driver for each group of up to eight leaves, with its gate beside it,
- a copy of the gate for each further group of eight leaves, on the
  gate's own clock, enable and test enable, so that every register still
  loads in exactly the cycles of its enable,
- eight-way trunk levels above the gates and two root buffers beside the
  clock pin, each driving part of the top trunk level.

Every clock net above the leaves is routed on Metal4 and Metal5, whose
wire has a quarter of the resistance of Metal2 and two fifths of that of
Metal3.

A group is split until it spans at most 100 um (leaves) or 300 um
(drivers), and wherever its pins lie more than 160 um apart, so that no
group reaches across a memory. Ungated sinks get a buffer in the place of
the gate, and their leaves may span 300 um, because they are few and
spread. Forty flops added over the core in a trial of the tree stage, as
the spare flops are, came up to 0.3 ns before the mean on leaves of
the usual span. The stage then balances on the placement estimates. Each
trunk buffer and each driver whose sinks come more than 0.04 ns before
the median is made one size smaller, and each leaf one size smaller or
larger the same way, twice. No leaf goes below ``sg13g2_buf_2``, because
``sg13g2_buf_1`` leaves gave 162 ps of clock slew at the typical corner
against sign-off's 150 ps. No gate is removed or bypassed, and nothing in
the settings depends on the number of sinks.

The spare flops (39, on the ungated clock) and their groups moved the
registers enough that the first version of this tree gave 1.11 to 1.55 ns
at the tree stage, and flat timing of the top then failed its skew limit
(0.740 ns with the derates, between two partitions' own registers). Three
more steps hold the spread:

- The trunk level above the gates' own spans at most 600 um. Without a
  span, one trunk buffer gathered branches from across the core, and its
  0.35 pF net held its registers 0.3 ns after the rest.
- Each trunk buffer is judged by the registers below it, made one size
  smaller when they come early and one size larger when they come late,
  and the trunk is judged once more after the leaves are sized.
- After the sizing, each driver whose sinks come earlier than the latest
  tenth of the drivers gets delay cells ahead of it (``sg13g2_dlygate4sd1_1``
  for 0.24 ns, ``sg13g2_buf_2`` for 0.10 ns), 41 cells in run 62. No
  driver is padded past the latest register of the tree.

The trunk step is what release 1.4's first candidate (run 61) lacked.
There the trunk was judged by the clock pins of the gates below it and
could only be made smaller. One trunk buffer whose gates came early was
made ``sg13g2_buf_4``, the branches behind those gates came late, and its
56 registers came 1.50 to 1.55 ns after the pin. Probes on run 61's tree
stage showed that such a branch is not drawn in below its gate, because
the gate's weak output slows by more than a larger cell gains: its leaves
split over a second driver gave 1.680 ns, the leaves at
``sg13g2_buf_16`` 1.597 ns, the driver at ``sg13g2_buf_16`` 1.562 ns, the
leaves at ``sg13g2_buf_4`` 1.566 ns, and leaves and driver at
``sg13g2_buf_4`` 1.633 ns. That trunk buffer at ``sg13g2_buf_8`` alone
brought the branch to 1.429 ns. In trial builds, judging the trunk by its
registers without making it larger, or making it larger without the last
trunk pass, still left the latest sinks at 1.548 ns. Drivers are only
made smaller: sizing them both ways by their lateness, tried for the first
candidate, made the latest sinks later (1.56 and 1.64 ns) or raised the
partition's power to 24.76 mW.

.. list-table::
   :header-rows: 1

   * - figure
     - run 59 (tree builder)
     - run 61 (tree stage)
     - run 62 (tree stage)
   * - sinks after the pin, tree stage, estimates
     - 1.767 to 1.930 ns (builder's report)
     - 1.292 to 1.548 ns (mean 1.416 ns)
     - 1.288 to 1.488 ns (mean 1.402 ns)
   * - sign-off's mean latency, slow corner
     - 1.781 ns
     - 1.300 ns
     - 1.296 ns
   * - sign-off's clock skew / port skew
     - 0.213 / 0.118 ns
     - 0.291 / 0.116 ns
     - 0.232 / 0.118 ns
   * - sign-off's clock slew, typical corner
     - 67 ps
     - 142 ps (limit 150 ps)
     - 146 ps (limit 150 ps)
   * - clock tree cells and gates
     - 1,581 buffers, 92 gates
     - 917 buffers and 53 delay cells, 174 gates
     - 917 buffers and 41 delay cells, 174 gates (256 resized)
   * - partition power / of it clock
     - 24.03 / 3.86 mW
     - 24.41 / 4.10 mW, with the spare cells
     - 24.42 mW (the clock share was not measured)
   * - setup / hold slack, sign-off
     - +0.539 / +0.087 ns
     - +0.532 / +0.108 ns
     - +0.460 / +0.103 ns

Every sink now meets the 1.5 ns row of the table above at the tree stage,
and sign-off's mean meets it too (run 62). Run 62 is not released: the
project's timed netlist runs fail on its layouts at a crossing from the
partition into the top that static timing holds by +0.464 ns at the
typical corner (netlist checks, timed cell models). The top measures each
partition tap through the view's clock tree path and pads the partition
taps to match.

The timing error detector's own multipliers of run 63 put 40% of the
registers below one of the five top trunk buffers, and the single root
buffer's net across the core gave the far trunk buffers their clock up to
0.18 ns after the near one, so the latest sinks came 1.598 ns after the
pin. Two roots beside the pin, each driving part of the top trunk level,
bring them to 1.174 to 1.428 ns. The leaves of the ungated registers
(spare flops among them) keep to the leaf span of 100 um as the gated
ones do, because a leaf ``sg13g2_buf_2`` that drove registers 200 um apart
gave a typical clock slew of 162 ps, over sign-off's 150 ps. Sign-off's
mean is 1.213 ns and its clock slew 119 ps (run 63). The top's target is
4.22 ns with the partitions 0.15 ns and the front and merge 0.26 ns later. With this
partition the top routes with no gcell over capacity and flat timing
passes (run 62). The mouth of the central channel stays the top's most
crowded place, and is kept free of cells since run 64 (see the fences
above).

For the gated RTL the units aim 0.1 ns lower than before (4.25 ns), because
the gated branches land up to 0.3 ns after their unit's mean once routed,
and the latest sink had come to 5.041 ns at 4.35 ns. The front and merge
units come later by 0.26 ns each, so that the port registers keep
their window. The front came 0.21 ns later up to run 61. There its
``adc_`` port registers landed at 4.604 ns once routed, and 4.576 ns in the
build with the partition's new trunk sizing, under the window's edge with
its margin, and the ECO's one size step on the front's root
(``sg13g2_buf_8`` to ``sg13g2_buf_4``) took the front's latest register to
4.969 ns and the flat skew with the derates to 0.708 ns, over its limit.
At 0.26 ns the ECO's step is from ``sg13g2_buf_16`` to ``sg13g2_buf_8``
(run 62: ``adc_`` at 4.616 to 4.618 ns, latest sink 4.934 ns, skew 0.649 ns
with the derates). The partitions come 0.15 ns later than the other units,
since their own registers spread 0.25 ns about the view's latency, and
their earliest registers against the port registers had set the flat skew
to 0.781 ns with the derates (limit 0.7 ns). In run 59 flat timing gives
the latest sink at 4.934 ns, ``adc_`` at 4.628 to 4.630 ns, ``sym_`` at
4.655 to 4.664 ns and the skew at 0.634 ns with the derates (0.350 ns
nominal).

Placed timing
-------------

Slow corner, ``func_plc``, ideal clocks, with scan flops, clock gates, OCV
and uncertainty. The target at placement is a WNS of -0.375 ns (5% of the
period).

.. list-table::
   :header-rows: 1

   * - level
     - setup WNS
     - setup TNS
     - hold WNS
     - utilization
   * - ``fmtrx_eq``
     - +0.290 ns
     - 0
     - -0.688 ns
     - 50.1%
   * - ``fmtrx``
     - +0.234 ns
     - 0
     - -0.548 ns
     - (no target)

The partition meets the target. Its hold misses are at the tap memories'
write port, whose library hold time is 0.915 ns at the slow corner, and
are repaired after the tree.

The top meets the target with three seeds of the global placer. Its long
wires now run from register to register: the merge's controls pass two
strip registers and its drop pulse lands in control, the reset copies take
their bypass from the synchronizer through a mux cell that synthesis keeps,
the filter bank holds one reset copy per unit, and the taps pass a register
at the MAC array before the multipliers.

.. list-table::
   :header-rows: 1

   * - placer seed
     - 1
     - 2
     - 3
   * - setup WNS / TNS, before
     - +0.190 / 0 ns
     - -0.878 / -81.77 ns
     - -0.012 / -0.02 ns
   * - setup WNS / TNS
     - +0.234 / 0 ns
     - +0.398 / 0 ns
     - +0.179 / 0 ns
   * - ``rst_core_n`` to its bound, before
     - +0.273 ns
     - -0.878 ns
     - -0.012 ns
   * - ``rst_core_n`` to its bound
     - +6.009 ns
     - +5.180 ns
     - +5.736 ns
   * - recovery, synchronizer to the farthest copy
     - +0.358 ns
     - +0.793 ns
     - +0.371 ns

The closest paths are now inside the units: the accumulators of the MAC
lanes (``product_first`` to ``sum_low``) and the DFT multiplier
(``held_re`` to ``common_high``). The recovery paths from
``u_core_reset.released`` to the copies in the east strip are the long
wires with the least slack left, because the copies still hang in a star
from the synchronizer.

Global routing of the top as placed before these changes (outside the flow, with the partition's
layer adjustments) leaves 258 gcells over capacity, in the capture bands
and at the launch box, and setup at 0.00 ns on the global routes.

The routed partition (Metal2 to Metal5, no global route overflow, no
router violation) is at 51.4% utilization before fill. The tree and route
stages repair hold at the slow and the fast corner, and loads with a 10%
margin. Each input pin has an antenna diode beside it, because the top's
router cannot see the metal that the partition's gates carry behind the
pin. The ECO stage reads the route stage's extraction at both corners and
repairs hold, slew, load and fanout on the routed design when one fails,
which it did not have to. Sign-off's timing on the final database, with
extracted parasitics in all three modes at all three corners, passes every
item:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow corner, ``func_plc`` / ``func_tp`` / ``scan_shift``
     - +0.467 / +4.145 / +17.269 ns
   * - hold slack, fast / slow corner
     - +0.050 / +0.131 ns
   * - clock latency, mean, slow corner
     - 1.370 ns
   * - clock skew
     - 0.139 ns
   * - clock slew, typical corner
     - 58 ps

The GDS is merged from ``final.def`` and the kit's cell and memory layouts
by KLayout, with the pins on the kit's pin datatype. The kit's DRC deck
with its extra rules and LVS pass on it, and a strict copy of the antenna
deck, which counts no diode that only a higher metal joins, finds nothing.

The decks that run on both levels are the kit's main DRC rules, its extra
rules (sign-off leaves these out of a release run of a level over 10,000
cells, so the top's ran in run 50, 30 minutes), LVS, and the strict antenna
copy (``make antenna-strict`` on the top's GDS with the partitions in it,
20 minutes on one core, no marker in run 50). The kit's density rules are
not run: they are for a filled chip, and fill is added at chip level, not
in these blocks.

Top clock tree
--------------

The top's ``clk_core`` tree is designed by its own stage, and the tree
builder only fills in below the taps:

- The spine starts beside the mux output, which placement keeps in its
  own fence at the west edge by ``clk_plc``.
- The spine is a chain of ``sg13g2_buf_16``, one every 400 um, from the mux
  output up the east edge of the west column, 30 um inside it, to the
  central channel and along it to a hub in the middle of the die. The
  delay that the balance asks for is put in as delay cells right after the
  mux, so that the spine carries it.
- Trunks of the same buffers run from the hub along the channel to three
  junctions (the west column, the east strip and the upright channel,
  which feeds the south and north strips), and from these to the taps.
  Spine and trunk nets are routed on Metal5 and TopMetal1. A driver with
  more than eight loads gets a level of buffers.
- A tap (``sg13g2_buf_16``) stands beside each partition clock pin in the
  channel, one serves the five memories, one the registers of each fence
  box and one the clock gates of each fence. The builder makes the trees
  below the register taps (leaves of at most eight, 60 um clusters, 0.1 ns
  skew). Gate and memory taps drive their loads through one level of
  buffers at the loads.

The positions are found from the database: the partitions' edges give the
channels and the hub, the fences' boxes and the sinks' pins the taps.

The stage then balances. Every tap, and every gate behind a gate tap, is
measured as the mean arrival of its sinks below the hub, a partition pin
counting with the clock tree path of the partition's view at the pin's
slew. The spine gets the delay that brings the longest of these branches
to the target, and every other one a pad of delay cells
(``sg13g2_dlygate4sd1_1`` to ``sd3_1`` and ``sg13g2_buf_2``) before its tap
or gate up to the longest branch. The target is 4.25 ns from the mux output
on the estimates, and the front and merge units are padded 0.26 ns
and the partitions 0.15 ns past the others (clock tree targets above). Since run 53 the estimates take the kit's via resistance,
and on the extracted routes the sinks land 0.1 to 0.2 ns past them, so the
target puts the latest sink at 4.92 ns (run 53). After three rounds of measuring,
padding and legalizing, the 54 units lie within 0.1 ns of each other.
Hand-placed cells join the fence that they stand in and are kept from
later repairs.

The stage writes ``tree_clock.rpt`` with every sink's early, late and mid
arrival at the slow corner with the 5% derates, the classes below, the
spine and the longest branch. The nominal skew is the spread of the mid
arrivals. The derated skew is the latest late arrival less the earliest
early one, less the spine's own early-to-late spread, which common-path
pessimism removal gives back to every pair. On the placement of run 28
(run 31):

.. list-table::
   :header-rows: 1

   * - sinks
     - count
     - insertion delay (ns)
   * - top registers
     - 5,937
     - 4.693 to 4.786
   * - ``adc_`` port registers
     - 13
     - 4.693 to 4.695
   * - ``sym_`` port registers
     - 35
     - 4.727 to 4.745
   * - memory clock pins
     - 5
     - 4.724 to 4.739
   * - partition registers, through the view
     - 4 pins
     - 4.695 to 4.774
   * - spine, mux output to hub
     -
     - 2.754
   * - longest branch below the hub
     -
     - 2.032
   * - skew, nominal / with derates
     -
     - 0.093 / 0.350

These are on placement estimates, with clock wires taken as Metal5. On the
global routes the far trunks come out faster, and the port groups fell
below 4.6 ns, so the route stage measures the units again and pads them
with the same procedure. On the global routes of run 38:

.. list-table::
   :header-rows: 1

   * - sinks
     - insertion delay (ns)
   * - top registers
     - 4.616 to 4.730
   * - ``adc_`` / ``sym_`` port registers
     - 4.626 to 4.628 / 4.645 to 4.659
   * - memory clock pins
     - 4.674 to 4.677
   * - partition registers, through the view
     - 4.676 to 4.710
   * - spine, mux output to hub
     - 2.667
   * - longest branch below the hub
     - 2.063
   * - skew, nominal / with derates
     - 0.114 / 0.363

Top routing
-----------

Top signals use Metal2 to TopMetal1, and TopMetal2 is left to the supply.
The route stage first puts an ``sg13g2_antennanp`` beside each partition
input pin and beside each top gate that a partition output drives (496 in
all), because the router knows only what the partition's abstract says of
the gates behind its pins. Global routing takes the full capacity of
every layer. With 0.2 of Metal2 and 0.1 of Metal3 held back, 8 gcells at
the channel mouth and beside the last memory's pin edge stayed a track
short after repair, and 5 with half that. The stage repairs setup and hold on the
global routes but not loads and slews: that repair also buffers long nets
against crosstalk, and in one run it added 25,000 buffers. It then
measures the clock units on the global routes and pads them again, as the
tree stage does, because the far trunks run faster there than the tree
stage's estimate.

Hold repair puts its cells by the driver. For the memory inputs that is
the mouth of the central channel, outside every fence, where 87 hold
buffers once stood up to 700 um from their pins and filled the mouth.
The tree and route stages therefore move each new hold cell among its
loads, into the fence there, before legalization. A pin inside a memory or
partition counts as standing 10 um past the block's nearest edge, because
legalization takes a cell off the block to any free site of its fence.

The router writes a congestion or DRC report only when it finds something,
so the stage removes each report before the route that writes it. Counting
an old one had made a clean route read as 6 and 8 gcells over capacity.

Detailed routing starts only when no gcell is over capacity and
``clk_core`` is within 0.375 ns of setup, and the database of the global
route is saved either way. Antenna repair, fill without decap cells and
detailed routing follow, and the final stage writes ``final.def`` before
extraction.

The top routes in the committed flow (run 40). At the slow corner in
``func_plc``:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - gcells over capacity, first global route / after repair
     - 0 / 0
   * - ``clk_core`` setup WNS, global routes
     - +0.630 ns
   * - router / antenna violations
     - 0 / 0
   * - setup / hold WNS, extracted
     - +0.487 / +0.005 ns
   * - sinks, extracted (mid of early and late)
     - 4.715 to 4.928 ns, ``adc_`` 4.87 ns, ``sym_`` 4.78 to 4.80 ns
   * - skew, nominal / with derates less the spine
     - 0.213 / 0.475 ns
   * - longest branch below the hub
     - 2.261 ns
   * - slew / load violations, extracted
     - 6 / 2

Sign-off's timing on that layout passed both functional modes at every
corner and failed in ``scan_shift``, where the ring domain runs on
``clk_scan`` through its test mux, about 4.5 ns ahead of the ``clk_core``
tree: the ring bridge's data into ``clk_core`` registers and the
``ring_out_*`` ports missed hold by up to 4.2 ns.

Top shift stage and ECO stages
------------------------------

The shift stage between the tree and the route times ``scan_shift`` at the
slow and fast corners. Hold repair would put the delay at the ``clk_core``
register's input, which the register's own ``clk_core`` paths share, and
``func_plc`` setup then fell to -1.09 ns. The stage therefore puts one
``sg13g2_dlygate4sd3_1`` at a time right after each register that
``clk_scan`` clocks outside the ``clk_core`` tree (the ring domain and the
mux's synchronizers), before the first gate of the path, until every such
path meets hold by 0.15 ns at both corners: about 200 cells, 4.5 ns a
path. In function these paths are ring crossings under a 7.5 ns bound.
The stage also repairs setup in ``scan_shift``, where the synchronizers'
test bypass puts the whole reset tree under one 7.5 ns bound.

The ECO stages read the route stage's extraction at each corner. Each
puts a repeater in the middle of every two-pin net longer than 1.8 mm
(sign-off read 2.76 ns of slew on one 2.2 mm net in run 45), repairs loads
and slews within 5% of their limits, because the new and rerouted nets are
timed on estimates until the next extraction, sizes cells on any path
below 0.35 ns of setup slack, repairs hold, repairs loads and slews once
more, because hold cells at the memories' shared data inputs left three of
them over the memories' slew limit in run 53, and routes the touched nets
again. While loads and slews are repaired, every net that meets its limits
is held. The repair also buffers nets ahead of reset pins against
switching neighbours, which no limit asks for, and on the estimates of
rerouted nets it strung the core reset through 60 buffers across the die
(recovery at -6.1 ns in run 59's first layouts). The first times ``func_plc``, the second ``scan_shift``, where it
adds the delay after the early registers again for what extraction took
back.

The first also holds the port groups in their window. Where a group's
earliest register lies under 4.62 ns on the extracted wires, the root
buffer of its unit's tree is made one size weaker (``sg13g2_buf_16`` to
``sg13g2_buf_8``, then ``sg13g2_buf_4``), about 0.04 ns a step, as long as
the unit's latest sink stays at or under 4.97 ns. In run 53 both units took
one step, which brought ``adc_`` to 4.640 ns and ``sym_`` to 4.628 ns,
with the units' latest sinks at 4.919 and 4.920 ns. The same layout without
the step had them at 4.613 and 4.590 ns.

The setup margin of 0.35 ns on the extracted wires is the release's aim of
+0.3 ns flat in ``func_plc`` at the slow corner, with the router's changes
after repair on top. At 0.1 ns the forward launch's path to the strip, a
chain of ``sg13g2_buf_1`` repeaters, stayed at +0.160 ns (run 59); sizing
took it to +0.409 ns. The 0.3 ns to which
the route stage sizes paths on the global routes covers the change from
global to detailed routes, which took 0.1 to 0.2 ns from the worst paths
in run 53.

The ECO repairs hold to 0.04 ns in the top's own session. The port
budgets count from the clock's mean arrival, which the flat session takes
over the registers of both levels, so a port path's hold reads up to
10 ps less there than in the top's session: with margins of 0.03 and
0.035 ns the flat hold came to +0.028 and +0.026 ns on a ``scan_in`` port
path, under release 1.3's +0.030 ns. With 0.04 ns it is +0.040 ns (run 62).

Parasitics
----------

Both levels are extracted by OpenROAD's extractor on each routed stage's
DEF, with the platform's extraction rules and the technology LEF's via
resistances (20 ohm for Via1 to Via4, 4.0 ohm for TopVia1 and 2.2 ohm for
TopVia2), as sign-off extracts. One extraction at nominal capacitance
gives the typical corner, and the slow and fast corners take the same
resistance with 12% more and 12% less capacitance, as sign-off does. The
estimates before routing take the same via resistances.

Up to run 52 the flow sourced the platform's RC settings, which give the
vias a tenth of the LEF's resistance and leave that value on the cut
layers, where the extraction read it. On the layouts of run 51 a clock leaf
of the top carried 52 ohm on the flow's extraction against 306 ohm on
sign-off's, 280 ohm of it in vias, and the flow timed the fast corner on
the nominal capacitance. With the via resistances corrected, the router's
own extraction still read 7 to 14% more capacitance than sign-off's on the
top's clock nets, so the extraction moved to OpenROAD's extractor, whose
output on the top's final DEF equals sign-off's (run 53).

Top power grid
--------------

TopMetal2 straps of 10 um at a 100 um pitch cover the die and are the
block's supply pins. Metal1 rails rise to TopMetal1 straps in the top's
own regions. The partitions bring their grid up to TopMetal1 pins, which
the top joins from TopMetal2 by vias only. Each upright top memory gets
TopMetal1 straps of its own inside the windows of its Metal4 supply pins.
In the band between the keep-out and the memory row and in the central
channel the grid builder adds TopMetal2 straps of its own, which the stage
moves up until they keep TM2.bR's 5 um from the straps below them (see the
power grid). Removing an added strap instead left cells of the band
without a supply.

Sign-off's IR drop feeds the top at the ends of its TopMetal2 straps that
the chip's grid can reach: those within 20 um of the die's west and east
edges, and those of the straps south of the keep-out at its east edge, 91
in all. The ends of the three short straps inside the block are fed
through the grid, because the abstract obstructs TopMetal2 around them,
and the abstract opens TopMetal2 in front of each fed end. The partition is
fed where the top's TopMetal2 straps cross its TopMetal1 straps. The two
drops add, and each level is held to 1.5%.

Top results
-----------

Sign-off on the final top (run 50), in all three modes at all three
corners with extracted parasitics, on the partition of run 47:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow corner, ``func_plc`` / ``func_tp`` / ``scan_shift``
     - +0.352 / +1.426 / +1.941 ns
   * - hold slack, fast / slow corner
     - +0.054 / +0.219 ns
   * - static IR drop, VDD
     - 0.310% at both ends of every strap (run 50), 0.342% at the 91
       reachable ends (run 52)
   * - power (workload activity, partitions at their own run's figure)
     - 205 mW
   * - DRC (main and extra rules) / LVS
     - clean / clean
   * - strict antenna deck on the GDS with the partitions in it
     - no marker
   * - clock skew / port register skew (sign-off's measures)
     - 0.524 / 0.150 ns
   * - clock slew, typical corner
     - 60 ps

The flat timing of both routed levels, from the same layout, passes setup
and hold in every mode and in capture (setup +0.083 ns in ``func_plc`` at
the slow corner, hold +0.047 ns at the fast, on the flow's extraction). Its
clock report on the sign-off extraction of both levels:

.. list-table::
   :header-rows: 1

   * - sinks (slow corner, with OCV)
     - early / late (ns)
     - mid (ns)
   * - every sink, 21,870
     - 4.089 / 4.931
     - 4.344 to 4.662
   * - ``adc_`` port registers
     - 4.369 / 4.905
     - 4.636 to 4.638
   * - ``sym_`` port registers
     - 4.375 / 4.929
     - 4.643 to 4.660
   * - skew, nominal / with derates less the common path
     -
     - 0.318 / 0.590

The latest sink leaves 69 ps of the 5.0 ns limit, and both port groups lie
inside 4.6 to 4.9 ns. ``func_tp`` gives the same figures within 1 ps, and
``clk_scan`` through the bypass in ``scan_shift`` comes 2 to 3 ps later.
On the flow's extraction the same sinks lie 0.10 to 0.16 ns earlier (latest
4.821 ns, ports 4.511 and 4.531 to 4.554 ns). The longest branch below the
hub is 2.36 ns in the flow's clock report, against the design aim of
2.2 ns.


Flow and checks
---------------

.. list-table::
   :header-rows: 1

   * - target
     - what it does
   * - ``make fmtrx_eq.synth`` ... ``fmtrx_eq.route``, ``fmtrx_eq.eco``,
       ``fmtrx_eq.final``, ``fmtrx_eq.views``
     - the partition stage by stage, ``final.odb``, ``final.def`` and
       ``final.gds``, and its LEF and timing views at the slow, typical and
       fast corners from the final database, each corner in a session of
       its own
   * - ``make fmtrx_eq``
     - the partition through its GDS and views
   * - ``make fmtrx.synth`` ... ``fmtrx.tree``, ``fmtrx.shift``,
       ``fmtrx.route``, ``fmtrx.eco``, ``fmtrx.eco_shift``, ``fmtrx.final``
     - the top stage by stage, with the partition as a block, and its
       ``final.def`` and ``final.gds``
   * - ``make fmtrx``
     - the top through its GDS
   * - ``make ci-flow``
     - the partition through placement with its checks, and the floorplan
       check on the placed design and on a bad input
   * - ``make equivalence``
     - the partition's placed netlist against its RTL
   * - ``make early-inputs``, ``make early``
     - the placed partition DEF and the top netlist, and sign-off's early
       run on both
   * - ``make check-floorplan``, ``make check-floorplan-bad``
     - the floorplan check, and the same check on a copy with one memory
       turned and one pin moved, which must fail
   * - ``make netlist-checks``
     - scan shift and reset from X on the placed netlists, the band switch
       on the routed ones, each with its bad input (see the netlist
       simulation checks)
   * - ``make flat-timing``, ``make flat-timing-bad``
     - both routed levels as one netlist with each level's extraction:
       setup and hold in every mode, the capture mode too, at the slow and
       fast corners, the ``clk_core`` sinks against the clock targets and
       the mux output's rise and fall arrival at every corner; the bad input
       has 1.5 pF more on one clock leaf and must fail
   * - ``make flat-timing-signoff``, ``make flat-timing-compare``,
       ``make flat-timing-compare-bad``
     - the same sessions on the parasitics that sign-off extracted, and
       every clock figure and worst slack of both side by side, marked
       where they differ by more than 10 ps (clock) or 20 ps (slack); the
       compare fails on a missing figure, and its bad input lacks one
   * - ``make ir-mirrored``, ``make ir-mirrored-bad``
     - sign-off's IR drop check on the partition fed at the mirrored
       copies' points, judged against the partition's limit; the bad input
       is a limit of 0%
   * - ``make images``
     - pictures of both levels, placed and routed
   * - ``make signoff``
     - both levels from committed files to GDS and views, the netlist
       checks and the flat timing, then the sign-off command on the
       partition and on the top

A stage reruns when the content of its inputs, scripts, settings or tool
versions changes, and never for a new date alone. The placement stage fails
on an unconstrained endpoint or unclocked register (``check_setup``), on an
illegal placement, on a macro that leaves the die, overlaps another or is
off the 5 nm grid, and on any supply pin without a net. Every stage fails on
a constraint that matches nothing.
