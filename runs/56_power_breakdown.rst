Power of release 1.2 by unit and by cell class
===============================================

Run 56 measured the layouts of release 1.2 (commit af74fa2, rebuilt from an
empty build folder to the same DEF as run 55). It ran the commands that
``make power-breakdown`` now holds, by hand: sign-off's power check of each
level on its own (the bench's workload on the final netlist without cell
delays, typical corner, extracted parasitics), then
``scripts/power_breakdown.py`` on the check's instance table. The partition
was also measured at the twisted-pair period (14.153 ns).

.. list-table:: Sign-off's figures, mW
   :header-rows: 1

   * - level
     - power_mw
     - clock
     - sequential
     - combinational
     - macro
     - leakage
   * - ``fmtrx_eq``, 7.5 ns
     - 34.73
     - 5.75
     - 16.75
     - 6.37
     - 5.86
     - 0.006
   * - ``fmtrx_eq``, 14.153 ns (``func_tp``)
     - 20.06
     - 3.05
     - 9.19
     - 3.83
     - 3.99
     - 0.006
   * - ``fmtrx`` own cells and memories, 7.5 ns
     - 69.26
     - 15.13
     - 30.21
     - 13.74
     - 10.19
     - 0.011
   * - block (``fmtrx`` with four partitions), 7.5 ns
     - 208.18
     -
     -
     -
     -
     -

The block figure is run 55's ``power_mw`` of ``fmtrx``, which adds each
partition's own 34.73 mW to the top's 69.26 mW. The top has no figure at the
twisted-pair period: its workload runs the power-line band, so ``clk_plc``
would have to run at 14.153 ns, which the ``func_tp`` constraints do not
allow. Scaled by the period, the top's dynamic power there would be about
36.7 mW, and the block about 117 mW (an estimate, not a sign-off figure).

Method
------

- Registers keep their RTL names, so their unit comes from the name. A cell
  with a generated name (synthesis, repair, tree) takes the unit that most
  of the registers and memories reached from its output belong to. The
  feed-forward and feedback taps share one datapath (``u_taps``), so they
  are given together.
- The clock tree is every cell on the way back from a clock pin, and the
  reset tree every buffer and bypass multiplexer on the way back from a reset
  pin. Repair and hold buffers are counted by the first stage netlist that
  holds them. A net's switching power belongs to its driver, so the clock
  leaf nets and the flops' clock pin capacitance are in the clock tree cells.
- A register's power is split by a least-squares fit over the level's flops:
  ``P = a * clock share + b * data toggles per cycle + c``. The fit gives
  ``a`` = 4.00 uW (partition) and 3.88 uW (top) for the clock pin,
  ``b`` = 9.1 to 10.6 uW a toggle, and ``c`` = 0.9 to 1.2 uW, which is what a
  flop draws with its clock stopped while its D and scan inputs still toggle.

By cell class
-------------

.. list-table::
   :header-rows: 1

   * - class
     - partition cells
     - partition mW
     - top cells
     - top mW
   * - register clock pins
     - 3,965 flops
     - 9.66
     - 6,143 flops
     - 16.07
   * - registers, the rest
     -
     - 7.08
     -
     - 14.14
   * - clock tree cells
     - 795
     - 5.65
     - 2,081
     - 15.07
   * - clock gates
     - 48
     - 0.10
     - 26
     - 0.06
   * - memories
     - 2
     - 5.86
     - 5
     - 10.19
   * - other logic
     - 18,041
     - 4.78
     - 27,030
     - 8.50
   * - repair buffers, place
     - 3,141
     - 1.39
     - 5,462
     - 5.03
   * - repair buffers, route and ECO
     - 155
     - 0.07
     - 252
     - 0.13
   * - hold buffers, all stages
     - 369
     - 0.14
     - 610
     - 0.08
   * - reset tree cells
     - 674
     - 0.00
     - 1,227
     - 0.00
   * - tie, spare, fill and diode cells
     - 753
     - 0.00
     - 1,622
     - 0.00

The 674 reset tree cells of the partition carry a constant: synthesis ties
every unused reset pin to one tie cell, and the placement's fanout repair
spread that net over chains of single-drive buffers and inverters. The top's
1,227 hold such chains too, beside the shift-mode path from ``rst_core_n``
through 56 buffers.

By unit
-------

.. list-table:: Partition, mW
   :header-rows: 1

   * - unit
     - total
     - registers
     - clock tree and gates
     - repair and hold buffers
   * - equalizer and decision feedback (``u_taps`` datapath)
     - 9.57
     - 5.71
     - 1.93
     - 0.50
   * - Farrow interpolator
     - 7.21
     - 3.43
     - 1.20
     - 0.45
   * - tap memories
     - 5.88
     - 0
     - 0.01
     - 0
   * - tap update
     - 4.41
     - 2.58
     - 0.70
     - 0.19
   * - input buffer
     - 2.17
     - 1.51
     - 0.43
     - 0.24
   * - derotator
     - 1.69
     - 1.06
     - 0.45
     - 0.04
   * - slicer and error
     - 1.44
     - 0.99
     - 0.40
     - 0.01
   * - control and input registers
     - 1.22
     - 0.86
     - 0.33
     - 0.02
   * - timing error detector
     - 1.03
     - 0.62
     - 0.29
     - 0.03

.. list-table:: Top, own cells, mW
   :header-rows: 1

   * - unit
     - total
     - registers
     - clock tree and gates
     - repair and hold buffers
   * - filter bank MAC array
     - 15.06
     - 7.08
     - 2.83
     - 0.97
   * - DFT
     - 12.23
     - 5.28
     - 1.52
     - 1.74
   * - sample store (three memories)
     - 9.32
     - 2.48
     - 0.90
     - 0.47
   * - tap store (two memories)
     - 7.41
     - 1.68
     - 0.28
     - 0.51
   * - partition port stages
     - 6.26
     - 3.07
     - 2.22
     - 0.97
   * - timing loop
     - 5.59
     - 3.90
     - 1.61
     - 0.04
   * - merge
     - 4.93
     - 3.14
     - 1.49
     - 0.20
   * - control
     - 4.75
     - 1.45
     - 3.16
     - 0.14
   * - output stage
     - 2.80
     - 1.63
     - 0.87
     - 0.07
   * - filter bank control, ring, clock and reset
     - 0.74
     - 0.50
     - 0.22
     - 0.00

The upper levels of the top's clock tree drive several units and are
counted with the unit that most of their registers belong to, which puts
the trunk into control.

Memories
--------

Accesses per cycle are the duty of each port's registered enable over the
workload, which includes the start-up and the rounds that are not processed.

.. list-table::
   :header-rows: 1

   * - memory
     - mW each
     - reads / writes per cycle
     - the function's need while rounds run
   * - tap memories (two a partition)
     - 2.93
     - 0.592 / 0.595
     - ``EQ_TAPS + 2`` = 14 reads and 14 write-backs per slot, four slots a
       round: 0.875 / 0.875
   * - sample store (three)
     - 1.75
     - 0.454 / 0.057
     - see the power section of the specification
   * - tap store (two)
     - 2.47
     - 0.681 / 0.003
     - eight taps a cycle while the MAC lanes run, one word of four from
       each memory: 1.0 / 0 (writes only when the prototype is loaded)

No memory is read or written more often than the function needs, so the
memories are not a cause that a change can remove without a change of
function.

Register groups
---------------

Share of cycles with a clock edge against the data toggles per cycle of the
busiest bit, the largest groups by power (release 1.2).

.. list-table::
   :header-rows: 1

   * - group
     - flops
     - mW
     - clock
     - data
   * - ``u_symbol_merge.fifo_word``
     - 448
     - 2.08
     - 1.00
     - 0.006
   * - ``u_filter_bank.u_mac_array`` lane sums
     - 368
     - 3.11
     - 1.00
     - 0.34
   * - ``u_filter_bank.u_tap_store.lane_taps``
     - 128
     - 1.36
     - 1.00
     - 0.51
   * - ``u_filter_bank.u_sample_store.captured``
     - 144
     - 1.10
     - 1.00
     - 0.24
   * - ``u_sym_land_data.stage``
     - 112
     - 0.67
     - 1.00
     - 0.085
   * - ``u_timing_loop``, every register
     - 700
     - 3.48
     - 1.00
     - 0 to 0.69, most groups about 0.01
   * - ``u_filter_bank.u_output_stage`` bank values (gated)
     - 768
     - 0.76
     - 0.02
     - 0.011
   * - ``u_buffer`` entries, partition (gated)
     - 1,536
     - 1.43
     - 0.002
     - 0.001
   * - ``u_taps.decision``, ``u_taps.error``, ``u_derotator.previous``,
       partition
     - 272
     - 1.24
     - 1.00
     - 0.006
   * - ``u_taps.write_mask``, partition
     - 32
     - 0.17
     - 1.00
     - 0
   * - ``u_farrow.window``, partition
     - 160
     - 0.90
     - 1.00
     - 0.11
   * - ``u_taps`` carries, words, products, sums, deltas and write data,
       partition
     - 886
     - 6.44
     - 1.00
     - 0.27 to 0.32

What it shows
-------------

- Registers are 48% of the partition and 43% of the top's own power, and
  their clock pins alone 28% and 23%. Most groups outside the MAC lanes and
  the equalizer datapath clock in every cycle while their data changes in
  one cycle of 20 to 200. The gated groups of release 1.2 (input buffer,
  DFT entries, output bank) draw a fifth of an ungated flop.
- The clock tree is 16% and 22%. Its leaf buffers drive the flops' clock
  pins, so gating a group removes its share of the tree too when the gate
  sits above its leaves.
- Repair buffers are 4% and 7%. In the partition 674 of them, and a share
  of the top's, carry a constant.
- The memories are 17% and 15% and work at the function's rate.
- Leakage is negligible at the typical corner.

Not done here: glitches (sign-off's power counts none) and the top at the
twisted-pair period (above).
