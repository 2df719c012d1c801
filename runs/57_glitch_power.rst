Glitch power on the release 1.2 layouts
=======================================

Sign-off's power check annotates the toggle rates of a run without cell
delays, so it leaves glitches out. Run 57 measures them once on the routed
netlists of release 1.2 (the layouts of run 53, rebuilt in run 55): the
bench's workload on both levels at the typical corner, once with cell and
wire delays and once without delays, each counting the toggles of every
net over the same window, and the power of every instance from each on the
typical parasitics. The figures are recorded and not judged against any
limit. ``make glitch-power GLITCH_LAYOUTS=/var/cache/fmtrx/rel12 CPUS=12-14``
repeats the measurement.

Window
------

The window is rounds 192 to 239 of the workload case's 500 rounds, 48 rounds
of 64 ``clk_plc`` cycles (3,072 cycles), from 197,918.4 to 220,958.4 ns. We
took it from the receiver model on the same case
(``scripts/glitch_power_window.py``): the mean slicer error power and the
summed tap movement of all 16 subchannels, over every span of 64 rounds,
stay within 10% of their mean over the rest of the run from round 187 on.

.. list-table::
   :header-rows: 1

   * - rounds
     - slicer error power (model units)
     - tap movement per round
   * - 0 to 63
     - 7,678
     - 47,456
   * - 64 to 127
     - 4,101
     - 47,079
   * - 128 to 191
     - 3,673
     - 44,293
   * - 192 to 255
     - 3,182
     - 42,606
   * - 256 to 319
     - 3,019
     - 42,372
   * - 320 to 383
     - 2,824
     - 41,036

The equalizers keep adapting in the window, as they do for the rest of the
run, so it holds the update datapath's normal activity. The window ends
more than 100 rounds before the last sample, so no drain or idle time falls
into it, and the ring makes no access in it. The round marks come from
``tests/netlist/workload_rounds.sv``, which the target checks against the
window. The run with cell and wire delays took 5,581 s against 989 s with cell
delays alone and 179 s without delays (about 17 s a round on a shared
core), which set the length.

Method
------

- Both routed netlists take the place of the RTL in ``tb/fmtrx_tb.sv``
  (``+test=workload +period_ns=7.5``), as in sign-off's runs. The bench's
  watchdog ends each run at the window's end, where the bench counts one
  error, the watchdog's, if every symbol so far (3,735) matched the model.
- Cell delays come from the kit's cell models with one delay per output, the
  slowest typical arc at 0.1 ns slew and 10 fF (``scripts/band_switch_sim.py``,
  as in the band-switch runs). Wire delays come from one timing session of
  both levels on the typical parasitics, written as SDF and applied as
  delays on the loads' input pins (``scripts/band_switch_sdf.tcl`` and
  ``.py``): 332,724 pins on 142,385 cells, all applied. The memories' read
  ports take their slowest typical arc (3.082 ns for the top's, 3.054 ns for
  the partition's).
- The run without delays takes the kit's models with their specify blocks
  off, as the netlist checks do.
- The simulator writes the toggle count and the time at 0, 1 and X of every
  net below ``fmtrx_tb.dut`` as SAIF, from the window's start on.
  ``scripts/glitch_power.py activity`` turns it into transitions per ns and
  duty, and fails on a net that is unknown for more than 1% of the window
  and moves. The 256 nets that stay unknown are the unused read port
  outputs of the partitions' tap memories, which never move.
- The power session (``scripts/glitch_power.tcl``) links both levels as one
  design with the typical parasitics of the top and of each partition
  instance, the flow platform's typical standard-cell Liberty (the file that
  sign-off's power check reads) and the memories' typical Liberty. Every
  leaf pin (555,990) takes the activity of its net, and each instance's
  power is written for each run.
- ``scripts/glitch_power.py units`` gives each instance a unit by its name
  prefix. A cell with a generated name (``_12345_``, ``rebuffer``, ``hold``,
  ``clkbuf``, ``fanout``, ``tap_`` and the like) takes the unit of the first
  named cells that it reaches going forward through the netlist, breadth
  first through the loads of its outputs, by the unit that most of them
  belong to at the first step that reaches any. A partition instance and
  an output port also end the walk. Clock buffers therefore count with the
  registers that they clock. A partition's figures are the mean of its four
  copies.

Results
-------

The glitch power is about a fifth of the total at both levels, and nearly
all of it is in the multipliers and adder trees: the partition's Farrow
interpolator and tap filters, and the top's MAC array and DFT. The
registers, memories, landing stages and control gain almost nothing.

The run with cell and wire delays failed its own check. From the first
symbol on (symbol 50 at 110,423.4 ns) 3,677 of the 3,735 symbols differ
from the model by one step in I or Q, for example ``symbol 50 is 2000000,
expected 2fff000``. The run with cell delays alone and the run without
delays both matched every symbol. The wire-delay run's figures are recorded below as
measured, but they come from a datapath that computed other values, so the
column of cell delays alone is the one that we take as the glitch figure.
The cause was not traced. The one-delay-per-arc models, with wire delays on
the clock tree's loads, may make a race that static timing does not see
(sign-off passes hold at every corner), and the wire-delay runs of release
1.1 (run 52) were not repeated on these layouts.

.. list-table:: Partition (fmtrx_eq), mean of the four copies
   :header-rows: 1

   * - unit
     - without delays (mW)
     - cell delays only (mW)
     - cell and wire delays (mW)
     - difference, wires against none (mW)
     - difference
   * - Farrow interpolator
     - 7.92
     - 11.55
     - 11.48
     - +3.56
     - +44.9%
   * - taps: equalizer, decision feedback, slicer
     - 15.06
     - 19.45
     - 19.30
     - +4.24
     - +28.1%
   * - tap memories
     - 12.78
     - 12.78
     - 12.78
     - +0.01
     - +0.0%
   * - derotator and timing error detector
     - 2.20
     - 2.49
     - 2.52
     - +0.33
     - +14.8%
   * - input buffer
     - 1.96
     - 1.96
     - 1.95
     - -0.00
     - -0.1%
   * - control
     - 0.49
     - 0.50
     - 0.50
     - +0.01
     - +1.2%
   * - input registers
     - 0.44
     - 0.44
     - 0.44
     - +-0.00
     - -0.1%
   * - output ports
     - 0.02
     - 0.02
     - 0.02
     - +-0.00
     - -0.5%
   * - **total**
     - **40.87**
     - **49.19**
     - **48.99**
     - **+8.13**
     - **+19.9%**

.. list-table:: Partition copies
   :header-rows: 1

   * - unit
     - without delays (mW)
     - cell delays only (mW)
     - cell and wire delays (mW)
     - difference, wires against none (mW)
     - difference
   * - copy u_eq0
     - 40.78
     - 49.05
     - 48.93
     - +8.15
     - +20.0%
   * - copy u_eq1
     - 40.89
     - 49.29
     - 49.22
     - +8.32
     - +20.4%
   * - copy u_eq2
     - 40.86
     - 49.18
     - 48.79
     - +7.93
     - +19.4%
   * - copy u_eq3
     - 40.93
     - 49.25
     - 49.03
     - +8.11
     - +19.8%

.. list-table:: Top (fmtrx), its own cells, and the top with its four partitions
   :header-rows: 1

   * - unit
     - without delays (mW)
     - cell delays only (mW)
     - cell and wire delays (mW)
     - difference, wires against none (mW)
     - difference
   * - filter bank, MAC array
     - 17.87
     - 26.33
     - 26.14
     - +8.27
     - +46.2%
   * - filter bank, sample store
     - 14.81
     - 15.26
     - 15.26
     - +0.45
     - +3.0%
   * - filter bank, tap store
     - 12.45
     - 12.45
     - 12.45
     - +0.00
     - +0.0%
   * - filter bank, DFT
     - 14.94
     - 21.28
     - 21.09
     - +6.15
     - +41.2%
   * - filter bank, output stage
     - 2.82
     - 3.06
     - 3.04
     - +0.22
     - +7.7%
   * - filter bank, control
     - 0.31
     - 0.31
     - 0.31
     - +0.00
     - +1.3%
   * - timing loop
     - 3.78
     - 3.83
     - 3.83
     - +0.05
     - +1.3%
   * - symbol merge
     - 3.29
     - 3.40
     - 3.39
     - +0.11
     - +3.2%
   * - core control
     - 1.16
     - 1.16
     - 1.16
     - +0.00
     - +0.0%
   * - ring node and port
     - 0.15
     - 0.15
     - 0.15
     - +-0.00
     - +-0.0%
   * - landing stages
     - 7.79
     - 7.79
     - 7.79
     - -0.01
     - -0.1%
   * - ADC port, clock mux and resets
     - 0.44
     - 0.44
     - 0.44
     - +0.00
     - +0.0%
   * - output ports
     - 0.08
     - 0.08
     - 0.08
     - -0.00
     - -1.1%
   * - partition inputs
     - 0.56
     - 0.56
     - 0.56
     - +0.00
     - +0.1%
   * - **total**
     - **80.46**
     - **96.11**
     - **95.69**
     - **+15.23**
     - **+18.9%**
   * - **top with 4 partitions**
     - **243.92**
     - **292.88**
     - **291.67**
     - **+47.75**
     - **+19.6%**


Lines from ``power48.log`` and ``sim.log`` of each run::

  power: 4 partitions, Found 1364 unannotated drivers.
  power: 555990 leaf pins on nets
  power: timed annotated 555990 pins, 0 nets not in the activity
  run workload: 3735 symbols checked, 266 ring accesses, 221.0 us, 1 errors      (none, 179 s)
  run workload: 3735 symbols checked, 266 ring accesses, 221.0 us, 1 errors      (cells, 989 s)
  run workload: 3735 symbols checked, 266 ring accesses, 221.0 us, 3678 errors   (cells and wires, 5,581 s)

The runs were made step by step with the target's scripts and settings
(window, libraries, parasitics, the SDF from ``scripts/band_switch_sdf.*``),
the zero-delay and cell-delay runs one after the other on one core and the
wire-delay run on another, all on cores 12 to 14 shared with other jobs.
``make glitch-power`` itself was checked with ``make -n`` only. It runs the
runs without delays and with cell and wire delays and fails on these layouts,
because the second fails its symbol check. The column of cell delays alone
came from ``scripts/glitch_power_sim.sh`` in timed mode without
``GLITCH_SDF`` and ``scripts/glitch_power.py units --cells``.

Not covered
-----------

- One delay per cell output, the slowest arc at one slew and load, rise and
  fall alike. The delay depends neither on the input slew nor on the real
  load, and a pulse shorter than it is filtered at every output.
- The cell models' 10 ps time precision rounds every cell and wire delay.
- A glitch that the simulator passes counts as two full transitions, with
  the full internal and switching energy, although a narrow pulse does not
  swing fully.
- A net's activity is given to every pin on it, so a pulse that the wire
  delay before one load filters still counts at that load.
- One wire delay per load pin, the larger of rise and fall. The timing
  session found 1,364 drivers without parasitics: the spare cells' and the
  unused memory ports' outputs, which have no load, and two buffers in each
  partition, whose loads have no wire delay.
- The typical corner only, one case (the workload) and one window of 3,072
  cycles.
- The memories are behavioural: one delay on the read data, and power from
  their Liberty at the activity of their pins.
- Sign-off's power over the whole workload (run 55: 34.73 mW a partition,
  69.26 mW for the top's own cells) also counts reset and the 100 us of set-up
  over the ring, so it is lower than the figures of this window without
  delays.
