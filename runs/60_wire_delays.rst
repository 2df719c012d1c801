Wire delays in the workload: ADC samples taken a cycle early
============================================================

Run 57 found that the bench's workload on the routed netlists of release
1.2 with cell and wire delays differed from the model by one step in I or
Q on 3,677 of 3,735 symbols, while the runs with cell delays alone and
without delays matched. Run 60 repeats the workload on release 1.3's
routed netlists (run 59's layouts), traces run 57's failure on the release
1.2 layouts and fixes ``make glitch-power``.

We rebuilt the release 1.2 layouts from commit af74fa2 in a build folder of
their own. They give run 55's figures (partition setup +0.377 ns, top
+0.469 ns) and the delay file of run 57 (332,724 wire delays on 142,385
cells), and their run with cell and wire delays fails exactly as in run 57:
``symbol 50 is 2000000, expected 2fff000`` at 110,423.4 ns.

Release 1.3
-----------

Every run is the workload case (``+test=workload +period_ns=7.5``, seed
1) at the typical corner to the end of run 57's window (220,958.4 ns), on
one core each. The delay file with wires is the one that ``make
glitch-power`` writes, equal byte for byte to run 59's
``wires_typ.sdf`` of the band switch in traffic.

.. list-table::
   :header-rows: 1

   * - delays
     - symbols checked
     - symbols that differ
     - time
   * - none
     - 3,735
     - 0
     - 27 s
   * - cells (one delay per output)
     - 3,735
     - 0
     - 325 s
   * - cells and wires (316,479 input pin delays)
     - 3,735
     - 0
     - 4,425 s
   * - the timing session's SDF on the kit's models (557,893 IOPATH and
       378,941 INTERCONNECT entries, the larger value of each)
     - 3,735
     - 0
     - 268 s

Up to 112 us we also dumped the output of every register of both levels
(21,716) in the runs without delays and with cells and wires, and compared
them edge by edge (``scripts/register_trace.py``). Each register takes the
same value on the same ``clk_plc`` edge in both. On the release 1.2 layouts
the same comparison finds 16,927 registers that differ by 111 us.

Cause
-----

The first registers that differ on the release 1.2 layouts are those of
the ADC port. From the first ``clk_core`` edge after reset (379.65 ns) on,
``u_adc_port.valid_q`` and ``u_adc_port.sample[*]`` take each value one
edge earlier than in the run without delays. The values stay the same, so
the difference reaches the datapath only when ``fb_run`` rises: at
105,777.15 ns the sample store's ``odd_sample`` and ``frame_position[0]``
differ, its sample pairs are formed one sample later, and the filter bank
frames the stream one sample later than the model does.

The bench drives ``adc_*`` and ``sym_ready`` at the falling edge of
``clk_plc`` at the port, 3.75 ns after the rising edge. The timed cell
models carry one delay per output, the slowest typical arc at 0.1 ns slew
and 10 fF, which lengthens the clock tree. With wire delays the clock
reaches the ADC port registers after the new value does, so each register
takes the value that the bench has just driven. At ``valid_q`` (times after
the rising edge of ``clk_plc`` at the port):

.. list-table::
   :header-rows: 1

   * - layouts, delays
     - clock at ``CLK``
     - ``adc_valid`` at ``D``
     - ``D`` after ``CLK``
     - edge that takes the value
   * - 1.2, cells
     - 3.930 ns
     - 3.970 ns
     - +0.040 ns
     - next, as without delays
   * - 1.2, cells and wires
     - 4.127 ns
     - 3.972 ns
     - -0.155 ns
     - this one, a cycle early
   * - 1.3, cells
     - 3.850 ns
     - 4.300 ns
     - +0.450 ns
     - next
   * - 1.3, cells and wires
     - 4.029 ns
     - 4.302 ns
     - +0.273 ns
     - next

Release 1.3's input path is longer (0.55 ns against 0.22 ns), which is why
it passes. Static timing sees no fault here. The SDC times ``adc_*``
against the mean ``clk_core`` arrival at the registers, from 0.5 to 3.0 ns
after it, and at the typical corner with the same parasitics the clock
reaches ``valid_q`` at 3.360 ns, before the bench's edge::

   Startpoint: adc_valid (input port clocked by clk_core)
   Endpoint: u_adc_port.valid_q$_DFF_PN0_
             (rising edge-triggered flip-flop clocked by clk_core)
   Path Type: min
            0.022    0.007    3.321 v input7611/A (sg13g2_buf_1)
            0.042    0.001    3.396 v hold14156/A (sg13g2_buf_1)
            0.020    0.000    3.460 v u_adc_port.valid_q$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
            0.027    0.001    3.360 ^ u_adc_port.valid_q$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                              0.245   slack (MET)

So this is neither a design fault nor a fault of the simulator. It is a
race between the bench's drive edge and a clock tree that the timed models
make 0.57 to 0.77 ns slower than static timing does. The run with the
timing session's own SDF has the real latency and matches the model on
both releases. The simulator applied every delay of each file: all input
pin delays, and of the session's SDF every IOPATH entry and every
INTERCONNECT entry but the 80 that end at the top's output ports.

Fix
---

Both timed runs of ``make glitch-power`` now add a quarter period
(1.875 ns) to every wire from ``adc_*`` and ``sym_ready``
(``band_switch_sdf.py --port-delay``). The change then reaches the port at
5.625 ns, which is inside the SDC's window for any mean clock arrival from
2.625 to 5.125 ns, so the registers take it on the next edge as in the run
without delays. The run with cell delays alone takes a file of those 14
wires alone (``--ports-only``) and is now part of the target, since its
column is the glitch figure that run 57 used.

.. list-table:: Release 1.2 layouts
   :header-rows: 1

   * - delays
     - run to
     - symbols that differ
   * - cells and wires, as in run 57
     - 112 us
     - from symbol 50 (110,423.4 ns, ``2000000`` for ``2fff000``)
   * - cells and wires, inputs a quarter period later
     - 112 us
     - none of 103, and no register differs by cycle
   * - cells and wires, inputs a quarter period later
     - 220,958.4 ns
     - none of 3,735 (3,428 s)
   * - cells, inputs a quarter period later
     - 112 us
     - none of 103, and no register differs by cycle
   * - the timing session's SDF on the kit's models, no added delay
     - 112 us
     - none of 103 (77 s)

``make glitch-power``
---------------------

The target as it stood (two runs, no added input delay) passed on the
release 1.3 layouts with ``make glitch-power GLITCH_LAYOUTS=...
CPUS=12-14`` in 4,464 s: the delay file in 13 s, the run without delays in
265 s, the run with cell and wire delays in 4,425 s and the power session
in 25 s. The three cores were shared with four to five other simulations
of this run. Its one fault was cosmetic: ``tail -3`` on two files refuses
the option, so the summary lines were not shown. Since no register of
release 1.3 differs by cycle, its figures stand:

.. list-table:: Release 1.3, rounds 192 to 239, without delays and with cell and wire delays
   :header-rows: 1

   * - level
     - without delays (mW)
     - cell and wire delays (mW)
     - difference
   * - partition, mean of the four copies
     - 34.84
     - 43.15
     - +23.9%
   * - top, its own cells
     - 78.00
     - 92.69
     - +18.8%
   * - top with 4 partitions
     - 217.35
     - 265.30
     - +22.1%

The fixed target then ran end to end on the same layouts in 3,658 s, on
cores 12 to 14 shared with one other simulation: the run without delays
in 110 s, the run with cell delays alone in 2,790 s and the run with cell
and wire delays in 3,624 s, side by side. Every run matched all 3,735
symbols. The added input delays leave the toggle count of the window as
it was (190,432,756 transitions with wires), and the column of cell
delays alone is new::

   workload netlist from 197918.4 to 220958.4 ns: PASS (110 s, ...)
   workload timed with ports.sdf from 197918.4 to 220958.4 ns: PASS (2790 s, ...)
   workload timed with wires.sdf from 197918.4 to 220958.4 ns: PASS (3624 s, ...)
   power: 527562 leaf pins on nets
   power: timed annotated 527562 pins, 0 nets not in the activity

.. list-table:: Release 1.3 with the fixed target
   :header-rows: 1

   * - level
     - without delays (mW)
     - cell delays alone (mW)
     - cell and wire delays (mW)
   * - partition, mean of the four copies
     - 34.84
     - 43.31
     - 43.15
   * - top, its own cells
     - 78.00
     - 93.27
     - 92.69
   * - top with 4 partitions
     - 217.35
     - 266.50
     - 265.30

The next layouts are measured with ``make glitch-power
GLITCH_LAYOUTS=DIR CPUS=12-14``, where ``DIR/fmtrx_eq`` and ``DIR/fmtrx``
hold ``final.v`` and ``final.spef``. Without ``GLITCH_LAYOUTS`` the target
takes the build folder's own layouts.

Not covered
-----------

- The fixed target ran on the release 1.3 layouts only, not on those of
  release 1.2.
- On the release 1.2 layouts only the run with cell and wire delays went
  to the end of the window. The others stop at 112 us, past run 57's
  first wrong symbol.
- The session's SDF on the kit's models ran the whole workload of release
  1.3 in 268 s, with the slews and loads of static timing. Glitch power
  was not measured with it.
- ``sym_ready`` is driven like ``adc_*`` and now takes the same added
  delay. The workload holds it high, so its race could not show. The bench
  also samples ``sym_*`` at the falling edge, before the timed outputs
  change, which shifts every symbol by one cycle alike and was not
  examined further.
- The band switch in traffic replays the inputs that the netlist run saw,
  so a sample taken a cycle early does not fail it, and its delay files
  are unchanged.
