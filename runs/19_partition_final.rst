Partition: route, GDS and views
===============================

The partition now runs from the placed design to a routed database, a
GDS and the views that the top reads. After the tree of run 18 the stages
are:

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - what it does
   * - route
     - ``flow/route.tcl``
     - port diodes, global route, repair, antenna repair, fill, detailed
       route, then extraction for the ECO stage
   * - eco
     - ``flow/eco.tcl``
     - reads the route stage's extraction at both corners and repairs
       hold, slew, load and fanout on the routed design if any fail
   * - final
     - ``flow/final.tcl``
     - placement and antenna checks, ``final.odb`` and ``final.def``
       written ahead of extraction, reports on extracted parasitics
   * - gds
     - ``flow/gds.py``
     - KLayout merge of ``final.def`` with the kit's cell and memory GDS
   * - views
     - ``flow/views.tcl``
     - the abstract and one Liberty view per corner, each corner in a
       session of its own, from the final database with extraction

Global route
------------

Run 16 left one gcell one track over capacity after global routing, and
the new tree moved the hot spot without removing it. Every one sat within
20 um of the north-east corner of the upper memory:

::

   violation type: Vertical congestion
           comment: capacity:17 usage:18 congestion:1
           bbox = (1036.8000, 705.6000) - (1044.0000, 712.8000) on Layer -

The columns beside the short ends of the two memories carry every wire
between the north, the middle and the south of the core. The floorplan now
puts a partial placement blockage of 50% over a 40 um column at each short
end of each memory. That moved the hot spot to the top edge of the same
memory (capacity 20, usage 21). The layer adjustments then went from 0.65,
0.5, 0.15 and 0.15 on Metal2 to Metal5 to 0.6, 0.45, 0.1 and 0.1, and both
global routes of the stage end without overflow. Detailed routing stays
under 10 s and ends with no violation.

Antennas
--------

A partition's abstract is read by the top's router, which cannot see the
top metal that it joins to a partition input. The route stage now places
an ``sg13g2_antennanp`` beside each of the 73 input pins before global
routing, so the gates behind every input are protected whatever the top
adds. The abstract written from the routed database carries the diode's
area (``ANTENNADIFFAREA 2.0154``) and the gate area behind each pin, so the
top's own antenna check sees them. The router mended 35 nets with
jumpers, and ``check_antennas`` on the final database finds none.

Fill uses ``sg13g2_fill_1`` to ``sg13g2_fill_8`` only. The decap cells
break rule M1.b of the kit's deck.

ECO
---

On the routed partition the ECO stage found nothing to repair:

::

   eco: before, hold WNS 0.058 ns, 0 slew, 0 load and 0 fanout violations
   eco: nothing to repair

Its repair branch (incremental global route, ``repair_design``, hold repair
with a margin of 0.03 ns, antenna repair, fill and detailed route) has
therefore not run on this design.

GDS
---

``flow/gds.py`` reads ``final.def`` with the technology, cell and memory
LEF files given by absolute path, because KLayout looks for relative LEF
paths beside the DEF and drops the signal vias without an error when it
misses them. Every cell is taken from the kit's GDS and none from its LEF
abstract. The script stops if a placed cell has no layout or if no via
cell was made. The platform's layer map puts pin shapes on the kit's pin
datatype (Metal4 50/2, TopMetal1 126/2) and the port names as text on
datatype 25.

::

   gds: fmtrx_eq, 248 cells, 18 via cells, written to .../fmtrx_eq/final.gds

Sign-off
--------

Sign-off ran on ``final.def`` and ``final.gds`` from a copy of the
partition's configuration whose files point at the build. The drop was
analysed with the supplies fed where the top's TopMetal2 straps will cross
the partition's TopMetal1 straps. The top's grid has VDD straps at
y = 111.34 + 100 k um and VSS straps at y = 61.34 + 100 k um, and the top
floorplan puts ``u_eq0`` in R0 at y = 128.04 um, so the feed points lie at
y = 83.30 + 100 k um on the 17 VDD straps and y = 33.30 + 100 k um on the
18 VSS straps, 170 and 180 points. With the earlier top floorplan
(``u_eq0`` at y = 90.08 um, points 62 um higher) the drop was 0.57 mV on
VDD and 0.51 mV on VSS.

.. list-table::
   :header-rows: 1

   * - figure
     - run 16 (routed, sign-off timing)
     - this run
   * - setup slack, slow, ``func_plc`` / ``func_tp`` / ``scan_shift``
     - +0.430 / +4.195 / +17.319 ns
     - +0.467 / +4.145 / +17.269 ns
   * - hold slack, fast / slow corner
     - +0.077 / +0.200 ns
     - +0.050 / +0.131 ns
   * - clock arrival, mean, slow / typical / fast
     - 1.546 ns at slow
     - 1.370 / 0.872 / 0.586 ns
   * - clock skew
     - 0.154 ns
     - 0.139 ns
   * - clock slew at typical
     -
     - 58 ps
   * - port skew
     -
     - 0.084 ns
   * - global route overflow
     - 1 (2 gcells)
     - 0
   * - router violations
     - 0
     - 0
   * - utilization (cells and memories, without fill)
     - 51.9%
     - 51.4%
   * - wire length (signal)
     -
     - 1,499 mm
   * - power, typical corner
     -
     - 34.7 mW
   * - IR drop, VDD / VSS
     -
     - 0.57 mV (0.047%) / 0.50 mV (0.042%)

On the extracted final database the slow corner's clock arrives at the
registers and memories between 1.28 and 1.43 ns with the 5% late derate,
and between 1.22 and 1.37 ns without it. The four memory clock pins are at
1.37 ns.

The views differ by corner as they should. The clock-to-output of
``eq_sym_valid`` at the smallest load is 1.93 ns in the slow view, 1.21 ns
in the typical one and 0.80 ns in the fast one.

The whole sign-off of the partition then ran once on this build, with the
feed points above and the committed configuration otherwise (36 min,
``-j 8``). It ends in FAIL with 25 checks passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
   * - drc
     - pass, 3 of 3, main and extra rules (density not checked)
     -
   * - lvs
     - pass, 10 of 10
     -
   * - antenna, routing, grid, ir, timing group
     - pass
     -
   * - equiv, rtl
     - pass, with scan held off (``[[inserted]]``)
     -
   * - structure
     - fail
     - ``scan_mode`` is an input that nothing inside the partition reads
   * - gatesim
     - fail, 0 of 22
     - every run stops at the top bench's check ``ring_out_valid high while
       the ring node is in reset`` at time 0, from random and all-ones
       start states, on the synthesized and the final netlist alike
   * - mutants
     - fail
     - all mutants are caught now, so the pending row for them must go

The kit's antenna deck, made strict so that no diode is counted where a
higher metal alone joins it, finds no violation in ``final.gds``
(19 min). ``runs/signoff.csv`` holds the figures of this run.

Not checked here: the top with these views, and the drop of the mirrored
copies in the north row, whose feed points lie 20.68 um lower.
