Release 1.4 candidate: the partition's trunk judged by its registers
===================================================================

Run 62 is ``make -j 2 signoff SIGNOFF_ARGS=--record SIGNOFF_RELEASE=1`` on
a clean clone of commit e8ccdee with an empty build folder (76 minutes).
It rebuilt both levels from committed files, wrote the hand-off folder,
ran the project's checks on cores 8 to 14 beside the sign-off command on
cores 0 to 7, then the flat timing on sign-off's parasitics, both levels
under the release bars, and the compare of the two extractions. The RTL
and the testbench are those of release 1.4 (run 61), and ``signoff lock``
passes.

Both levels give **SIGNOFF PASS** with ``--record`` and again under the
release bars, and the partition's clock tree now meets its 1.5 ns budget
at every register. ``make signoff`` nevertheless **failed**, on
``netlist-checks``: the band-switch runs with the project's timed cell
models differ from the reference at every corner. The cause, traced below,
lies in those models, not in the layout, and no design change was made
for it. Because one project check fails, this commit is not released:
release 1.4 stays commit 5630335 (run 61).

What changed since run 61
-------------------------

.. list-table::
   :header-rows: 1

   * - cause
     - change
     - run 61
     - run 62
   * - The tree stage judged each trunk buffer by the clock pins of the
       gates below it and could only make it smaller. One trunk buffer
       whose gates came early was made ``sg13g2_buf_4``, and the branches
       behind those gates came late.
     - Trunk buffers are judged by the registers below them, made one
       size smaller or larger, and judged once more after the leaves
       (``flow/cts.tcl``).
     - tree stage 1.292 to 1.548 ns (mean 1.416 ns), 53 delay cells
     - 1.288 to 1.488 ns (mean 1.402 ns), 41 delay cells
   * - With the new partition the top's ``adc_`` port registers came
       4.576 ns after the source once routed, and the ECO's step on the
       front's root (``sg13g2_buf_8`` to ``sg13g2_buf_4``) set the flat
       skew with the derates to 0.708 ns, over its 0.7 ns limit (trial
       build).
     - The front unit comes 0.26 ns after the others, as the merge does
       (0.21 ns before).
     - ``adc_`` 4.672 to 4.673 ns, skew 0.679 ns
     - ``adc_`` 4.616 to 4.618 ns, skew 0.649 ns
   * - Flat hold came to +0.028 and +0.026 ns with ECO hold margins of
       0.03 and 0.035 ns (trial builds), because the port budgets count
       from the clock's mean over both levels in the flat session.
     - ECO hold margin 0.04 ns.
     - flat hold +0.032 ns
     - flat hold +0.040 ns

Before the trunk change, probes on run 61's tree stage showed that the
late branch is not drawn in below its gate: its leaves split over a second
driver gave 1.680 ns, the leaves at ``sg13g2_buf_16`` 1.597 ns, the driver
at ``sg13g2_buf_16`` 1.562 ns, the leaves at ``sg13g2_buf_4`` 1.566 ns,
and leaves and driver at ``sg13g2_buf_4`` 1.633 ns. The trunk buffer
above it at ``sg13g2_buf_8`` alone gave 1.429 ns. Two trial builds, one
judging the trunk by its registers but only making it smaller and one
also making it larger but without the last trunk pass, left the latest
sinks at 1.548 ns.

Sign-off
--------

::

   SIGNOFF PASS fmtrx_eq: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS fmtrx: 31 passed; not applicable: frozen, faults, record

and under the release bars on the same build::

   SIGNOFF PASS fmtrx_eq: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS fmtrx: 32 passed; not applicable: frozen, faults

The run ended with ``make signoff: failed: netlist-checks``; every other
project check passed (flat timing, its bad inputs, the bench's twelve
runs in 66.2 s, the hand-off SDC check, the view modes, the keep-out, the
mirrored IR drop at VDD 0.0594% and VSS 0.0461%, and the bad inputs of
each). Inside ``netlist-checks`` the scan shift through every chain and
the reset checks passed, and their bad inputs were rejected.

.. list-table::
   :header-rows: 1

   * - figure (slow corner unless named)
     - run 61
     - run 62
   * - partition setup / hold (fast corner), sign-off
     - +0.532 / +0.108 ns
     - +0.460 / +0.103 ns
   * - top setup ``func_plc`` / ``func_tp`` / ``scan_shift``, sign-off
     - +0.659 / +1.259 / +1.521 ns
     - +0.411 / +1.381 / +1.231 ns
   * - top hold, fast / typical / slow corner, sign-off
     - +0.055 / +0.093 / +0.168 ns
     - +0.064 / +0.118 / +0.212 ns
   * - partition clock latency, sign-off's mean (budget 1.5 ns)
     - 1.300 ns
     - 1.296 ns
   * - partition sinks after the pin, tree stage
     - 1.292 to 1.548 ns
     - 1.288 to 1.488 ns
   * - partition clock skew / port skew / clock slew, sign-off
     - 0.291 / 0.116 ns / 142 ps
     - 0.232 / 0.118 ns / 146 ps
   * - top clock skew / port skew / clock slew, sign-off
     - 0.533 / 0.213 ns / 61 ps
     - 0.573 / 0.252 ns / 79 ps
   * - flat setup ``func_plc`` / ``func_tp`` / ``scan_shift``
     - +0.469 / +1.239 / +1.488 ns
     - +0.360 / +1.370 / +1.193 ns
   * - flat hold, fast / slow corner
     - +0.032 / +0.134 ns
     - +0.040 / +0.168 ns
   * - latest ``clk_core`` sink, late (limit 5.0 ns, 30 ps to spare)
     - 4.961 ns
     - 4.934 ns
   * - ``adc_`` / ``sym_`` port registers, mid (4.6 to 4.9 ns)
     - 4.672-4.673 / 4.638-4.646 ns
     - 4.616-4.618 / 4.644-4.664 ns
   * - flat skew with the derates / nominal (0.70 / 0.45 ns)
     - 0.679 / 0.392 ns
     - 0.649 / 0.378 ns
   * - longest branch below the hub, final (aim 2.2 ns)
     - 2.558 ns
     - 2.552 ns
   * - IR drop, partition upright / top, worst rail
     - 0.0615% / 0.304%
     - 0.0622% / 0.320%
   * - power at the workload, partition / top with partitions
     - 24.41 / 158.79 mW
     - 24.42 / 158.61 mW
   * - cells synthesized, partition / top
     - 21,150 / 31,562
     - 21,150 / 31,586
   * - cell area, partition / top
     - 469,434 / 796,581 um2
     - 468,748 / 806,372 um2
   * - wire length, partition / top
     - 1.459 / 3.767 m
     - 1.461 / 3.881 m

The flat figures are the same on the flow's and on sign-off's parasitics
(``make flat-timing-compare``: 0 figures over the aim). The worst flat
``func_plc`` path is ``u_fwd_launch.stage[0][8]`` to
``u_fwd_eq3.stage[0][8]``, and the ``scan_shift`` bound is the path from
``rst_core_n`` to ``u_ret_eq2.stage[0][0]``. The top's ECO stepped the
roots of the front and the merge from ``sg13g2_buf_16`` to
``sg13g2_buf_8``. The block draws 158.61 mW, within release 1.4's limit of
159.4 mW. ``make power-breakdown`` was not run on these layouts.

The timed netlist runs
----------------------

These failed on run 62's layouts:

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``make band-switch`` (exact values, seed 1)
     - 7,565 of 7,797 symbols differ, 6,809 breaks of the subchannel order
   * - ``make band-switch-traffic``, typical / slow / fast, seeds 11 to 13
     - 10,008 of 10,236 / 9,808 of 10,457 / 9,381 of 10,001 symbols differ
       from the replay
   * - ``make glitch-power``, run with cell delays alone
     - 1,866 errors, the first ``symbol 2 is 0000000, expected 2000000``
   * - ``make glitch-power``, run with cell and wire delays
     - passed, all 3,735 symbols equal to the model's (3,421 s)
   * - ``make glitch-power``, run without delays
     - passed (88 s)

Each of the failing runs takes the project's timed cell models, which give
every output one delay, the slowest typical arc at 0.1 ns slew and 10 fF,
with no wire and no timing check, so that a flop takes whatever its D input
holds at the clock edge.

For the trace, the exact-value band switch ran on run 62's netlists to
260 us without delays and with the timed models, dumping the output of
every register of both levels, and the two dumps were compared edge by
edge (the compare of ``scripts/register_trace.py``, set to the band
switch's ``clk_plc`` edge, in a scratch copy of the bench that adds the
dump and stops at 260 us; neither copy is committed). Away from the ADC
port registers, which take the bench's random samples before the case
starts, and the lockup latches, which the edge compare cannot judge, the first register that differs is ``u_ret_eq0.stage[0][0]``, the
top's first register for the partition's ``eq_sym_valid``, at 237,268.9 ns;
the symbol merge then puts out 0 in index, I and Q for every even
subchannel. With the
timed models, times after the ``clk_plc`` edge:

.. list-table::
   :header-rows: 1

   * - layouts
     - partition ``u_taps.sym_valid`` Q
     - top register's D (after ``sg13g2_buf_1``, 0.110 ns)
     - top register's clock (its Q less 0.244 ns)
     - D after clock
   * - run 61 (rebuilt from c17c99b)
     - 3.66 ns
     - 3.77 ns
     - 3.75 ns
     - +0.024 ns: next edge, right
   * - run 62
     - 3.52 ns
     - 3.63 ns
     - 3.64 ns
     - -0.006 ns: this edge, one cycle early

Static timing of both routed levels as one, at the typical corner with
their parasitics, gives this path a hold slack of +0.464 ns: the
partition register's clock at 2.786 ns, its D at 3.298 ns, the top
register's clock at 3.153 ns, and the library's hold time of -0.162 ns,
so the top register keeps the old value. The models place the partition
trunk (``clock_trunk_915``, 0.267 ns in static timing on its long net) at
0.10 ns, which moves the partition's registers earlier against the top's,
and their flops have no hold window. Run 61 passed the same crossing by
0.024 ns in the models. The layout meets hold at this crossing at every
corner in sign-off and in flat timing, so this is a fault of the timed
models, not of the design, and the layout was not changed for it.

A run of the band switch with the timing session's full SDF on the kit's
own cell models was tried as a cross-check. Its registers changed exactly
on the clock edges, as without delays, so the annotation did not act on
those models, and the run is not counted for or against anything.

What failed or was not checked
------------------------------

- ``make signoff`` failed on ``netlist-checks`` (the timed band-switch
  runs above), and ``make glitch-power`` failed on its run with cell delays
  alone. Listed in ``signoff/pending`` (``timed-model-hold``). The check
  and its models were not changed.
- The smallest case of the model fault (one flop pair with a D input
  inside the library's hold window) was not built; the evidence is the
  register trace and the static timing path above.
- Glitch figures of these layouts are not given, because the target
  stopped at the failing run.
- ``make power-breakdown``, the band switch with second seeds and with
  wire delays, the strict antenna deck on this GDS and the spare-cell
  walk-through were not run on these layouts.
- The bench takes 66.2 s against 40 s (``bench-time``).
- The longest clock branch below the top's hub is 2.552 ns against the aim
  of 2.2 ns.
