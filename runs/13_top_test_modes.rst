13: top test modes, clock root and ECO
======================================

Run 12 left the top failing in shift and capture, with five pins over the
slow slew limit and six nets over 300 fF. This run took the clock root,
the scan tails, the test-mode constraints and a new ECO stage through
several layouts of both levels, each judged by ``signoff run --only timing``
on the top (8 to 12 threads, about 4 minutes a run) and by the flat checks.
The RTL changed under it once, for the BIST sequence (review cases C4 and
C7), so the partition was laid out and signed off again.

Clock root
----------

The first layout read back showed why shift group 0 was split: the placer
had put each test clock mux beside its loads. Group 0's mux stood at
x = 2130 um, the register mux inside the column at (2814, 692) um, and the
muxes of groups 1 to 4 beside each partition's clock pin, while the clock
ports reached them over unbuffered wires from the southwest corner that
the shift clocks did not share.

.. code-block:: text

   u_clock_root.g_group\[0\].u_mux.u_cell sg13g2_mux2_2 + PLACED ( 2132640 30240 )
   u_clock_root.g_group\[1\].u_mux.u_cell sg13g2_mux2_1 + PLACED ( 40320 124740 )
   u_clock_root.u_reg_mux.u_cell sg13g2_mux2_1 + PLACED ( 2814240 691740 )

The floorplan script now fixes the six muxes in one row of the south strip,
beside the clock pins, and ``clk_reg`` enters beside ``clk_sample``. The
clock root pads every mux's branch, gives each functional clock port a
buffer beside the muxes, and pads the register mux until its registers sit
as far below it as group 0's flops below theirs:

.. code-block:: text

   FLW-0921 own registers 2.679 ns, blocks' registers aimed at 3.979 ns
   FLW-0923 u_clock_root.u_reg_mux.u_cell: tree 1.288 ns below the mux, u_clock_root.g_group\[0\].u_mux.u_cell's 3.662 ns
   FLW-0920 u_clock_root_u_reg_mux_u_cell: 20 buffers behind the mux, 2.749 ns against 2.693 ns
   FLW-0924 clk_reg registers now 3.709 ns below the mux

With the root moved, the taps of the north deskew SRAMs run 4 mm from the
root's buffers. They measured 0.58 ns/mm against the tap search's guess of
0.35, so the search gave up before the earliest buffers and left 0.62 ns of
advance. The guess is now 0.55 ns/mm, with 40 tries and a 1.3 ns lead on
the top's flops. The first flat run on the new root read a stagger of
2.109 ns slow and 2.693 ns fast (0.506 and 1.979 in run 12), insertion
4.599 ns and skew 0.584 ns at the slow corner, and sign-off's port skew on
``scan_clk0`` passed.

Scan tails and test-mode constraints
------------------------------------

The stitch traces each flop's clock to its root mux and keeps each tail in
one domain: four sample tails (182 or 183 flops) and one register tail (154
or 155) for each partition, chains of 1158 to 1187 flops.

Timing the new layout in the test modes found three faults of the
constraints rather than of the layout:

.. code-block:: text

   fail setup/shift/slow: -2.3305 ns, u_cfg_cdc.cfg_ratio[6]$_DFFE_PP_/Q to u_pair0/cfg_ratio[6]
   fail hold/shift/slow: -3.4799 ns, adc_data[38] to u_pair3/adc_data[2]
   fail setup/shift/slow: -1.4184 ns, scan_in[3] to u_pair0/scan_in[3]

- The first is a functional pin of a partition that no flop reads in shift,
  launched by group 0 and taken by group 1 4 ns later. The partitions'
  functional pins now keep only a bound of one sample period in shift, with
  the clocks' latency, and no hold; the scan shift simulation drives the
  functional ports at random in every cycle as the check of that. A first
  try with a full false path took away the bound between groups, which
  sign-off's constrained check asks for, and one with
  ``-ignore_clock_latency`` put a partition's own 2 ns of tree into the
  data of its outputs.
- The second is a port budget against a group clock that reaches no flop
  of the top: sign-off's mean arrival leaves the partitions' views out, so
  the budget counted from the bare clock. In shift this pin is covered by
  the bound above.
- The third came from counting the scan inputs from group 0's mean arrival,
  4 ns down its tree. Counted from ``scan_clk[0]`` at its pin they passed,
  but that moved the locked budgets' reference, which sign-off's lock check
  refused. Each partition's scan inputs now count from the group before its
  own (groups 4, 1, 2 and 3), whose clocks reach no flop of the top.

The resets are held released in shift, and in the flow's constraints hold
stays checked across ``clk_reg`` and ``clk_sample`` on their shared edges and
from the resets, since capture times those paths as one clock. The first
flow run with that read hold at -13.19 ns at 617 scan-enable pins of the
register file: the multicycle of ``scan_en``, meant for ``clk_sample``, had
moved their hold edge two ``clk_reg`` periods back. It is now limited to
``clk_sample``.

ECO stage
---------

The flow's own parasitics read the long crossings short. On one layout
sign-off found a functional setup miss of -0.339 ns at five endpoints and
six nets over 300 fF, where the flow saw +0.180 ns. The new stage
``make top-eco`` takes sign-off's extraction of the routed top and repairs on
it (specification, "ECO on the routed top"). Three things went wrong on the
way:

- Rerouted, one net into ``u_pair0`` broke the antenna rule at sign-off
  (ratio 226 against 200) while the router saw it below the limit.
- Diodes put beside the partitions' pins landed 160 um away, since no rows
  lie beside the partitions, and loaded a net to 305 fF.
- Antenna repair moved ``mem_wdata[57]``, which runs from one ``sg13g2_buf_1``
  to two partitions, to other layers, and sign-off read 427 fF and 2.84 ns
  of slew there.

The ECO now repairs antennas with a 20% margin in place of the diodes, and
runs a second round on its own extraction after the first.

Partition
---------

The partition was laid out again for the BIST wrappers' change, and its
setup repair had removed the buffers behind two sample inputs (sign-off's
port buffer check failed). With buffer removal left out of its repair, its
whole run gave SIGNOFF PASS with ``--record``:

.. code-block:: text

   figures: bench_throughput_msps=1200.1 synth_cells=47448 cell_area_um2=7.6589e+05
     power_mw=63.068 setup_slack_ns=0.41494 hold_slack_ns=0.098555
   SIGNOFF PASS rdc_pair: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Whole runs
----------

The top's whole run, on the ECO's layout (commit c473d40) with the
constraints of commit 1d05404, took 47 minutes at 12 threads, DRC 46 of
them. A first try stopped at the lock check, which refused a scan-input
budget counted from a clock pin (see above).

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2776 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: bench_throughput_msps=1200.1 synth_cells=15684 die_area_um2=6.958e+06
     cell_area_um2=3.9478e+05 power_mw=286.98 period_ns=6.666 setup_slack_ns=0.21616
     hold_slack_ns=0.085198 timed_endpoints=34872
   SIGNOFF PASS annecy_rdc: 30 passed; not applicable: frozen, rebuilt, faults, record

Both runs wrote their figures to ``runs/signoff.csv`` with ``--record``.

Own checks
----------

On the two whole runs' netlists and parasitics (``make own-checks``,
``make ir-shift``, ``make scan-shift``):

.. list-table::
   :header-rows: 1

   * - check
     - run 12
     - this run
     - limit
   * - sample clock insertion, flat, slow / fast
     - 5.057 / 1.994 ns
     - 4.690 / 1.909 ns
     - 5.1 ns
   * - sample clock skew, flat, slow / fast
     - 0.690 / 0.217 ns
     - 0.549 / 0.180 ns
     - 0.7 ns
   * - shift stagger, flat, slow / fast
     - 0.506 / 1.979 ns
     - 2.325 / 2.756 ns
     - at least 2 ns
   * - flat hold, shift and capture, slow / fast
     - -2.541 / -0.966 ns
     - +0.176 / +0.012 ns
     - 0
   * - flat setup, shift, slow / fast
     - -11.38 / -4.82 ns
     - -1.245 / +0.002 ns (open)
     - 0
   * - hold cells' share, top / partition / all
     - 0.46% / 0.18% / 0.21%
     - 2.08% / 0.20% / 0.42%
     - under 2%
   * - top tails in one clock domain
     - 6 of 20
     - 20 of 20
     - 20 of 20
   * - shift workload IR drop, partition / top
     - not computed
     - 0.139% / 0.760% (51.0 / 244.6 mW)
     - 0.6% / 1.4%
   * - scan shift, functional ports at random
     - 
     - 20 chains of 1158 to 1187 flops intact, 23,622 flops
     - every chain

The top's own share of hold cells rose past 2% because the flow now repairs
capture hold across ``clk_reg`` and ``clk_sample``, as review case C23
foresaw; over the whole design it is 0.42%. It is listed open.

The flat run first took the shift bound at a partition's input pins, which
are endpoints only in sign-off's view of the partition, as no exception at
all (-2.10 ns), and then, carried through the pins, as reaching antenna
cells (-1.60 ns). It now carries such a bound through the pins to the
registers behind them.

The flat shift setup still misses by 1.245 ns at the slow corner, from
``scan_in[7]`` into ``u_pair1``'s first chain flop. The flat run counts
group 1's scan inputs from the mean arrival at partition 0's flops, 4.42 ns
down the tree, where sign-off, which reads the partitions as views, counts
them from the bare clock, and its shift mode passes. The flat run's budget
reference for those clocks is open; functional, BIST and capture modes pass
flat at both corners, and shift hold passes.
