14: top placement, status read and SRAM clock lead
==================================================

The top's first placement was to come within 5% of the period before any
timing repair. Run 13's layout still read -4.94 ns there (TNS -37.93 ns),
although it met timing once repaired and at sign-off. This run found the
cause in the placement, mended it with one flow setting and one RTL change,
and laid out and signed off the top again. The partition is run 13's.

Cause
-----

The worst placed path was a configuration slice flop of ``u_pair3`` feeding
its own hold mux through 2.5 mm of wire:

.. code-block:: text

   u_cfg_cdc.cfg_ratio[55]$_DFFE_PP_ at (27.8, 1682.1) um, in the west strip
   _17807_ (inv_1) and _17810_ (o21ai_1) at (2617, 1293) um, in the column
   0.51 pF on the o21ai_1 output, slew 8.07 ns          -4.94   slack (VIOLATED)

Global placement at a density of 0.66 ended with about 200 of the top's
cells over the partitions, most of them the slices of ``u_pair0`` and
``u_pair3``. Those partitions' pins face the deskew SRAM rows across a gap
without rows, so the slices have no room beside them, and at 10% overflow
the placer left them where the partitions' area was as full as the column.
Legalization then moved them to the nearest rows, in the west and south
strips, up to 2.5 mm from the logic that feeds them, and repair_design could
no longer buffer every such wire (10 drivers left over the capacitance
limit).

We tried the placer's settings on the stitched database of run 13, each in
12 seconds of global placement and then repair and legalization:

.. list-table::
   :header-rows: 1

   * - density
     - timing-driven
     - cells over the partitions after global placement
     - placed WNS (ns)
   * - 0.66
     - yes (as run 13)
     - 191
     - -5.04
   * - 0.66
     - no
     - 199
     - -2.14
   * - 0.72
     - yes
     - 218
     - -1.75
   * - 0.80
     - yes
     - 182
     - -0.55
   * - 0.85
     - yes
     - 158
     - -0.13
   * - 0.80, overflow 0.04
     - yes
     - 195
     - -8.28

A lower final overflow made it worse: the placer then pulled the chains of
slice flops further into the partitions. The whole placement stage, with
the first placement, the stitch and the port placement again, gave:

.. list-table::
   :header-rows: 1

   * - density
     - placed WNS (ns)
     - worst path
   * - 0.76
     - -0.73
     - status read
   * - 0.80 (4 and 8 threads)
     - +0.02
     - status read
   * - 0.82
     - 0.00
     - status read
   * - 0.85
     - -0.72
     - ``u_cfg_cdc.read_addr[0]`` to ``read_staged[1]``

The density is now 0.80. The next path at every density was the status
read in ``rdc_cfg_cdc``: the read address was decoded into the track and
the kind of status in the same cycle as the 8-way selection of the status
pins, which lie along the whole column (-0.72 ns at 0.85). The RTL now
decodes the kind of status into four flops at take, beside the existing
one-hot track flops, so that the selection is steered from flops and the
read address register goes. The answer's timing is unchanged, the top's
bench and mutants pass on it (26 of 30, 18 of 20 in control logic; the new
survivor is listed in the specification), and equivalence holds.

.. list-table::
   :header-rows: 1

   * - figure
     - run 13
     - this run
   * - placed WNS / TNS, slow (ns)
     - -4.94 / -37.93
     - -0.16 / -0.16
   * - worst placed path
     - slice flop in the west strip
     - crossing to ``u_cfg_cdc.cfg_ratio``
   * - logic cells in the strips' soft keep-outs, routed
     - 34
     - 20
   * - top synthesis
     - 15,684 cells
     - 15,679 cells

SRAM clock lead
---------------

The denser column shortened group 0's tree below its mux from 3.662 to
3.147 ns at the slow corner, so the taps of the north deskew SRAMs, 4 mm
from the root, no longer reached their advance even from the root's first
buffer:

.. code-block:: text

   FAIL  SRAM clock advance at slow 0.405 ns (at least 0.67)
   FAIL  SRAM clock advance at fast 0.205 ns (at least 0.3)

The top's flops now come 1.7 ns after the earliest the tree allows, in
place of 1.3 ns:

.. code-block:: text

   FLW-0921 own registers 2.318 ns, blocks' registers aimed at 4.018 ns
   FLW-0912 u_stream.g_track[7].u_deskew.u_sram.u_macro: clock tapped from
            u_clock_root_g_group__0___u_mux_u_cell_pad_net_0, advance slow 0.969, fast 0.506
   pass  SRAM clock advance at slow 0.810 ns (at least 0.67)
   pass  SRAM clock advance at fast 0.382 ns (at least 0.3)
   pass  clk_sample insertion at slow 4.297 ns (at most 5.1)

Layout
------

The flow's own figures on the routed top, before and after the ECO stage:

.. list-table::
   :header-rows: 1

   * - figure
     - routed
     - after the ECO
   * - setup slack, slow
     - +0.564 ns
     - +0.572 ns
   * - hold slack, fast
     - +0.113 ns
     - +0.114 ns
   * - router violations
     - 0
     - 0
   * - global routing over the adjusted capacity
     - 12,957 tracks, none over the raw capacity
     -

Hold cells
----------

The top now holds 810 hold cells, 2.44% of its cell area (run 13: 712,
2.08%). The clock tree's repair inserts 241 and global routing's repair
556, the latter for 22 endpoints under the margin of 0.1 ns, while it
iterated on one endpoint (``u_stream.u_axis_out.tvalid``, held at +0.073 ns
for 13 rounds). Lower margins were tried on this placement, up to global
routing:

.. list-table::
   :header-rows: 1

   * - hold margin
     - hold cells after the tree
     - after global routing
   * - 0.1 (kept)
     - 241
     - 797 (9,469 um2)
   * - 0.05
     - 230
     - 715 (9,673 um2)
   * - 0.0
     - 133
     - 558 (7,581 um2)

Even without a margin, and before the ECO's own hold repair, the top would
stay near 2%. A last trial left hold to the ECO alone (global routing's
repair with no hold margin at all): the ECO's first round, on sign-off's
extraction with its margin of 0.05 ns, then inserted 426 hold buffers and
its second 58, for 728 hold cells and 2.27% (+0.104 ns hold in the flow).
These holds are needed on the extracted top, so the margin was kept as it
was, the layout was rebuilt as signed off, and the share stays open. Over
the whole design it is under 0.5%.

Partition rebuilt
-----------------

Restoring ``flow/clock_root.tcl`` after a trial left its content as it was
but its date new, so make rebuilt the partition from its clock tree with the
same scripts. Its netlist differs from run 13's by 6 of 53,354 cells, and its
GDS is new, so the partition's whole run was repeated before the top's.

Sign-off
--------

Both whole runs, with ``--record`` (``runs/signoff.csv``):

.. code-block:: text

   SIGNOFF PASS rdc_pair: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   figures: setup_slack_ns=0.41494 hold_slack_ns=0.098555 synth_cells=47448 power_mw=63.068

   PASS  drc          3 of 3 items passed, 2512 s
   figures: bench_throughput_msps=1200.1 synth_cells=15667 die_area_um2=6.958e+06
     cell_area_um2=3.9386e+05 power_mw=287.01 period_ns=6.666 setup_slack_ns=0.24035
     hold_slack_ns=0.085597 timed_endpoints=34840
   SIGNOFF PASS annecy_rdc: 30 passed; not applicable: frozen, rebuilt, faults, record

The top's static drop is 0.86% in the functional workload (0.88% in run 13),
coverage 98.0% of lines and 97.1% of branches, and mutants 26 of 30 and 18
of 20 in control logic.

Own checks
----------

On the two whole runs' netlists and parasitics (``make own-checks``,
``make ir-shift``, ``make scan-shift``). The flat run now takes its port
budget references from a view of the top as sign-off reads it, and has a
switch mode for ``scan_en`` (review case C24).

.. list-table::
   :header-rows: 1

   * - check
     - run 13
     - this run
     - limit
   * - sample clock insertion, flat, slow / fast
     - 4.690 / 1.909 ns
     - 4.460 / 1.945 ns
     - 5.1 ns
   * - sample clock skew, flat, slow / fast
     - 0.549 / 0.180 ns
     - 0.516 / 0.252 ns
     - 0.7 ns
   * - shift stagger, flat, slow / fast
     - 2.325 / 2.756 ns
     - 2.572 / 2.759 ns
     - at least 2 ns
   * - flat setup, worst mode, slow / fast
     - -1.245 (shift) / +0.002 ns
     - +0.123 (shift) / +1.912 ns
     - 0
   * - flat hold, worst mode, slow / fast
     - +0.176 / +0.012 ns
     - +0.284 / +0.086 ns
     - 0
   * - switch of ``scan_en``, setup / hold, slow
     -
     - +7.069 / +0.598 ns, 23,650 endpoints
     - 0
   * - switch of ``scan_en``, setup / hold, fast
     -
     - +11.499 / +0.220 ns
     - 0
   * - hold cells' share, top / partition / all
     - 2.08% / 0.20% / 0.42%
     - 2.44% / 0.20% / 0.46%
     - under 2%
   * - top tails in one clock domain
     - 20 of 20
     - 20 of 20
     - 20 of 20
   * - shift workload IR drop, partition / top
     - 0.139% / 0.760%
     - 0.139% / 0.670% (51.0 / 244.1 mW)
     - 0.6% / 1.4%
   * - scan shift, functional ports at random
     - 20 chains intact
     - 20 chains of 1158 to 1187 flops intact, 23,618 flops
     - every chain

The hold share stays open, as above. Not run again here: the netlist BIST
and loop latency simulations, which CI runs (``make sim-checks``) and which
passed in the CI dry run of commit e1f62ef.
