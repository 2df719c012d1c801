Both levels: the flow extracts as sign-off does, MAC lanes kept whole
=====================================================================

Run 53 rebuilds both levels on a flow whose parasitics equal sign-off's,
without the offsets that made up for the old difference, and with the top's
MAC lanes each in one fence box. Flat timing on the flow's extraction and on
sign-off's now gives the same figure, to the picosecond, for every clock
target and every worst slack, and the flat setup margin in ``func_plc`` at
the slow corner rose from +0.082 to +0.377 ns. The RTL and the constraints
did not change.

Cause
-----

The flow sourced the platform's RC settings, whose ``set_layer_rc`` gives
Via1 to Via4 2 ohm, TopVia1 0.4 and TopVia2 0.22 ohm, a tenth of the
technology LEF's 20, 4.0 and 2.2 ohm. The command writes the value in
kilo-ohm onto the technology's cut layers, and the router's extraction read
it from there in ohm. Sign-off's extraction takes the LEF's values. The flow
also timed both corners on one nominal file, where sign-off scales the
capacitance by 1.12 at the slow corner and 0.88 at the fast one.

``scripts/extraction_compare.tcl`` measured three nets of the top (run 51's
rebuild of the run 50 layout) and two clock leaves of the partition (the run
47 layout, as run 51 rebuilt it), in the flow's file, sign-off's slow file,
and two extractions made on the same database with the router's extractor:
one with the LEF's via resistances and one with the vias at a millionth of
an ohm. Resistance is the sum over a net's segments, capacitance the net's
total (the flow's at nominal, since the flow used it at every corner), and
the wire delay runs from the driver pin to the latest load, late rise, slow
corner:

.. list-table::
   :header-rows: 1

   * - net
     - flow: R (ohm), C (fF), wire (ps)
     - sign-off: R, C, wire
     - vias' share of sign-off's R
   * - top clock leaf ``clknet_leaf_39_tap_mac_1_clock``, 6 loads
     - 52.0, 8.11, 0.2
     - 305.8, 8.13, 1.5
     - 280 ohm (92%)
   * - top long net ``g_lane[7].u_lane.sum_high[0]``, 3 loads
     - 225.4, 203.49, 27.0
     - 768.6, 205.20, 82.1
     - 596 ohm (78%)
   * - top short net ``_19365_``, 2 loads
     - 15.7, 2.05, 0.1
     - 106.2, 2.21, 0.7
     - 100 ohm (95%)
   * - partition clock leaf ``clknet_leaf_0_clk_core``, 5 loads
     - 774.4, 181.89, 34.0
     - 1,324.6, 203.22, 57.7
     - 620 ohm (47%)
   * - partition clock leaf ``clknet_leaf_100_clk_core``, 2 loads
     - 26.6, 3.81, 0.1
     - 153.1, 4.16, 0.5
     - 140 ohm (92%)

With the LEF's via resistances the router's extraction gave 304.0, 761.8,
105.7, 1,332.4 and 152.6 ohm, within 1% of sign-off's, so the via
resistance is the cause of the resistance difference. The flow's figures
are the wire share plus about a tenth of the vias' share. Each clock sink
hangs below a stack of Via1 to TopVia1 from the tree's upper layers, which
is why the clock nets differ most, and the tree's latest sink lay 0.10 to
0.16 ns later on sign-off's extraction (run 47 record).

Fix
---

- The flow reads the LEF's cut resistances before a database replaces the
  technology, and sets them after the platform's RC settings for the
  estimates (``set_layer_rc -via``) and on the cut layers.
- Each routed stage extracts once at nominal capacitance and writes a slow
  (C_UNIT 1.12 PF) and fast (0.88 PF) file beside it. Each session reads
  its corners' files: route, ECO, final and every view session.
- With the via resistance corrected, the router's own extraction still read
  7 to 14% more capacitance than sign-off's on the top's clock nets (spine
  65.1 against 61.1 fF, a merge unit root 112.2 against 98.1 fF, leaves 9.7
  against 8.8 fF, all nominal), with resistance within 1%. The first top
  build on it put the clock 40 to 51 ps later than sign-off and the
  ``sym_`` registers at 4.598 ns on sign-off's parasitics. The extraction
  therefore runs OpenROAD's extractor on the stage's DEF with the same rules
  and resistances. On the top's final DEF its file equals sign-off's line
  for line below the header.

Offsets and margins
-------------------

.. list-table::
   :header-rows: 1

   * - setting
     - run 52
     - run 53
     - reason now
   * - ``tree_target``
     - 4.29 ns (0.19 ns under 4.48 for sign-off's later sinks)
     - 4.35 ns
     - latest sink 30 ps inside 5.0 ns on the extraction
   * - ``tree_unit_extra`` front, merge
     - 0.13, 0.19 ns
     - 0.11, 0.16 ns
     - port registers at the late end of the spread
   * - port window in the ECO
     - none
     - root of a port unit one size weaker while under 4.62 ns
     - pads come in 0.1 ns steps, the window is about 0.08 ns wide
   * - ``route_cap_margin`` (top ECO)
     - 15% (sign-off's 11% more capacitance)
     - 5%
     - new nets timed on estimates until the next extraction
   * - ``eco_setup_margin``
     - 0.05 ns (sign-off reads long nets slower)
     - 0.1 ns
     - room for the router's changes after repair
   * - ``route_setup_margin``
     - none
     - 0.3 ns, sizing on the global routes
     - detailed routes took 0.1 to 0.2 ns from the worst paths

The unit pads quantize the tree: 4.31 and 4.35 ns gave the same layout, and
raising the front and merge extras by 0.05 or 0.08 ns moved hold cells
enough to leave 250 and 160 gcells over capacity at global route. Lowering
the pad tolerance from 0.03 to 0.05 ns left ``sym_`` at 4.595 ns and cost
0.24 ns of setup. The ECO's port window step took both port units one step
(``sg13g2_buf_16`` to ``sg13g2_buf_8`` at ``clkbuf_0_tap_front_clock`` and
``clkbuf_0_tap_merge_clock``), about 0.04 ns each:

::

   eco: 2 port groups short of their window
   eco: adc root clkbuf_0_tap_front_clock as sg13g2_buf_8, port registers from 4.640 ns, latest sink 4.919 ns
   eco: sym root clkbuf_0_tap_merge_clock as sg13g2_buf_8, port registers from 4.628 ns, latest sink 4.920 ns
   eco: after, hold WNS 0.036 ns, setup WNS 0.469 ns, 0 slew, 0 load and 0 fanout violations

Hold cells at the memories' shared data inputs left three ``A_DIN`` pins at
0.46 to 0.47 ns against the memories' 0.38 ns limit after the ECO, so the
ECO repairs loads and slews once more after hold.

MAC lanes
---------

The worst flat path of run 50 was lane 7's accumulator carry. Its launch
register sat in the MAC box west of the launch fence and its capture
register in the box east of the keep-out, 600 um and more away, each on the
tap of its own box:

::

   0.218    1.367    1.277    6.405 ^ u_filter_bank.u_mac_array.g_lane[7].u_lane.sum_high[0]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
   ...                            11.677   data arrival time
                                   0.082   slack (MET)

Lanes 2, 3, 5 and 7 had registers both in the box east of the keep-out and
in the boxes beside the memory row. Each lane now
goes whole, with its tap stage and sample registers, into one of two MAC
regions. Judged at global route:

.. list-table::
   :header-rows: 1

   * - lanes east of the keep-out
     - gcells over capacity after repair
     - ``clk_core`` setup WNS, global routes
   * - none (one region, as run 52)
     - 0
     - +0.197 ns
   * - 4 to 7
     - 419, at the channel mouth
     - +0.473 ns
   * - 5 to 7
     - 79
     - -0.537 ns
   * - 0 to 3
     - 0
     - +0.681 ns
   * - none, all eight beside the memory row
     - placement stopped, 129% of the region
     -

With lanes 4 to 7 east of the keep-out, the place stage's repeaters on the
forward bus to the strips stood at the channel mouth (140 there against 27
with one region). Lanes 0 to 3 went in. The synthesis of the adders was
left as it is, because with the lanes whole no adder path is among the ten
worst.

Ten worst flat setup paths, ``func_plc``, slow corner, on sign-off's
parasitics (before: run 51's layouts; the flow's own extraction gave
+0.083 to +0.338 ns for the same list):

.. list-table::
   :header-rows: 1

   * - before (run 51)
     - slack (ns)
     - after (run 53)
     - slack (ns)
   * - ``g_lane[7]`` ``sum_high[0]`` to ``sum_high[22]``
     - +0.082
     - ``u_eq3/u_farrow`` ``slot_delay[7]`` to ``horner_q[21]``
     - +0.377
   * - ``g_lane[7]`` ``sum_high[0]`` to ``sum_high[21]``
     - +0.215
     - ``u_eq0``, the same
     - +0.377
   * - ``g_lane[2]`` ``sum_high[0]`` to ``sum_high[22]``
     - +0.216
     - ``u_eq2``, the same
     - +0.377
   * - ``g_lane[5]`` ``product_negate`` to ``sum_low[22]``
     - +0.253
     - ``u_eq1``, the same
     - +0.377
   * - ``u_eq0/u_taps`` ``tag[2][9]`` to ``u_filter_ii.low_product[21]``
     - +0.259
     - ``u_eq2/u_farrow`` ``slot_delay[7]`` to ``horner_q[20]``
     - +0.379
   * - ``u_eq3``, the same
     - +0.259
     - ``u_eq1``, the same
     - +0.379
   * - ``u_eq2``, the same
     - +0.259
     - ``u_eq3``, the same
     - +0.379
   * - ``u_eq1``, the same
     - +0.259
     - ``u_eq0``, the same
     - +0.379
   * - ``u_eq0/u_taps`` ``tag[2][9]`` to ``u_filter_ii.low_product[22]``
     - +0.259
     - ``u_eq2/u_farrow`` ``slot_delay[7]`` to ``horner_q[19]``
     - +0.392
   * - ``u_eq3``, the same
     - +0.259
     - ``u_eq0``, the same
     - +0.392

The margin is now set inside the partitions. The same Farrow path has
+0.594 ns in the partition's own sign-off, and flat it loses about 0.2 ns
to the 5% derates on the top's share of its clock path, which only the
common part of launch and capture gives back. The top's own worst path is
+0.469 ns.

Correlation
-----------

``make flat-timing-compare`` on run 51's layouts (the old flow's file at
every corner against sign-off's) and on run 53's:

.. list-table::
   :header-rows: 1

   * - figure
     - run 51, flow
     - run 51, sign-off
     - run 53, flow and sign-off
   * - latest ``clk_core`` sink, late, ``func_plc``, slow
     - 4.821 ns
     - 4.931 ns
     - 4.920 ns
   * - ``adc_`` registers, mid from
     - 4.511 ns
     - 4.636 ns
     - 4.638 ns
   * - ``sym_`` registers, mid from
     - 4.531 ns
     - 4.643 ns
     - 4.627 ns
   * - skew with derates less the common path
     - 0.635 ns
     - 0.590 ns
     - 0.624 ns
   * - setup WNS ``func_plc`` slow / fast
     - +0.083 / +2.569 ns
     - +0.082 / +2.590 ns
     - +0.377 / +2.757 ns
   * - setup WNS ``func_tp`` slow / fast
     - +1.420 / +3.067 ns
     - +1.406 / +3.068 ns
     - +0.987 / +3.073 ns
   * - setup WNS ``scan_shift`` slow / fast
     - +2.211 / +5.168 ns
     - +1.906 / +5.013 ns
     - +0.107 / +4.318 ns
   * - hold WNS, slow / fast, every mode
     - +0.082 / +0.047 ns
     - +0.100 / +0.029 ns
     - +0.055 to +0.065 / +0.036 ns

::

   run 51: flat compare: 15 figures over the aim of 10 ps (clock) or 20 ps (slack)
   run 53: flat compare: 0 figures over the aim of 10 ps (clock) or 20 ps (slack)

In run 53 every figure of every mode and corner is the same on both
extractions. On run 51's layouts the clock lay 0.11 to 0.13 ns apart, the
flow read fast-corner hold 18 ps better than sign-off, and the reset bound
in ``scan_shift`` 0.3 ns better. The capture cycle of scan gives the
``scan_shift`` figures in both runs.

``scan_shift`` keeps the least setup margin, +0.107 ns, on the reset bound
from ``rst_core_n`` through the test bypass, which run 51 held with
+1.906 ns. Its path passes 56 buffers, many of them single-drive repeaters
that the place stage's repair left on the reset tree, and the new MAC
placement changed that tree. The ECO holds it at its 0.1 ns margin.

Partition
---------

The partition's layout is the same stage by stage but for the ECO's hold
repair, which reads the extraction. Sign-off on it (run 53, not recorded):
every check passes but ``record``, whose setup figure of +0.594 ns lies
over 0.15 ns from the recorded +0.396 ns, so the release run records it
anew. Hold +0.099 ns at the fast corner, IR drop 0.0755% (VDD) and 0.0453%
(VSS), 34.7 mW.

The mirrored copies of the north row, fed 20.68 um lower in the partition's
coordinates, drop 0.0761% (0.913 mV) on VDD and 0.0460% (0.552 mV) on VSS
(``make ir-mirrored``, on the same layout), 7 and 9 uV more than the
upright copies.

Not checked or open
-------------------

- The top's sign-off in run 53 ran to its DRC checks and was stopped there
  when the layout changed again. The release run signs both levels off on
  the final layouts.
- ``scan_shift`` keeps +0.107 ns of setup on the reset bound (see
  correlation), against +1.906 ns in run 51. The reset tree's repeaters
  were not reworked.
- The router's own extraction is not used. Its capacitance on the top's
  clock nets was not traced further than the measurement above.
- The partition's own sign-off reads +0.594 ns where the flow reads
  +0.377 ns on the same parasitics. Sign-off times the cells with the flow
  platform's copy of the standard-cell library (revision 0.1.3), the flow
  with the kit's (revision 0.1.4). In one session on the same files the
  Farrow path arrives at 7.52 ns with the first and 7.81 ns with the
  second. The flat timing above uses the kit's library on both extractions.
