16: die overhead and rows for the outer slices
==============================================

The 7 mm2 cap binds, so every square micron that the top spends on margins
and strips is taken from the partitions, which were placed at 78.3% against
62%. This run gave the partitions what the top did not need, and gave the
configuration slices of ``u_pair0`` and ``u_pair3`` rows beside their pins.
Both levels were built to placement and judged there. The partition was
then routed and finished, and the top routed in detail. The result cleared
the bar for sign-off (3 points of partition utilization with timing met at
placement), so both levels were rebuilt from a clean checkout and the
partition's whole sign-off run was started. It missed setup on one path,
and the signed-off floorplan was kept.

Cause
-----

On run 14's layout the north margin and the two strips took 0.39 mm2, 5.5%
of the die, and held little:

- the north margin, 50.4 um across the whole die, held only the supply buses
  and taps, all on TopMetal2, which the partitions and the column leave free,
- the west strip, 40.32 um, held 76 port and trunk buffers, all within
  33.6 um of its west edge,
- the south strip, 41.58 um, held 249 cells west of the column (buffers,
  the clock muxes and the stranded slice cells), all in the lower seven of
  its eleven rows.

The column was already at the deskew SRAMs' least width, but the 20.16 um
gap between the partitions and the SRAM rows kept no rows, because the
halos left 10 um, which the row cut drops. The slices of the outer
partitions, whose pins all lie in the lower 71% of the partition's east
edge, therefore had no room beside them. Twenty cells of ``u_pair0``'s
slice, 12 of them ``u_cfg_cdc`` flops, ended in the south strip under
``u_pair0``, up to about 900 um from its pins:

.. code-block:: text

   open  20 logic cells and flops inside the 2 soft keep-outs (floorplan.annecy_rdc.soft_keep_outs in the open items)

Fix
---

- The north margin goes. The VSS bus, the VDD bus and the taps now lie over
  ``u_pair3`` and the column. Under the VSS bus a VDD strap continues on the
  partition's own TopMetal1 pin, or over the column on the top's TopMetal1
  strap, which is drawn on to the die's edge. The arrays that join the
  vertical straps stop 2 um short of the buses, so that no array lands on
  the other net's underpass.
- The west strip is 30.24 um and the south strip 30.24 um. The west
  strip's own VDD and VSS straps still fall inside it, and its rows are
  24.96 um once snapped to sites, so rows are now dropped below 24 um in
  place of 25.
- The gap is 36.48 um and each facing channel 70.08 um in place of 78.24,
  so the column keeps its width of 729.6 um. The gap's rows are 26.4 um
  wide, room for a scan flop (16.8 um) and its mux. The strap pattern puts
  only VSS over them, so the grid adds a 4 um VDD strap of the gap.
- The top is placed at a density of 0.70.

The solver then gives the partition 2552.64 x 502.74 um and the die
3332.64 x 2086.56 um. The aspect stays at its upper bound, as before.

.. code-block:: text

   FLW-0910 supply straps every 100.8 um from 9.84 um
   FLW-0913 VDD strap of the gap at x 2606.76 um
   FLW-0914 VSS strap at 2590.32 um has no TopMetal1 below the buses

The last strap lies over the partition's east edge, beyond its own core,
where the partition has no pin. It joins the VSS bus on TopMetal2 and takes
no tap.

Results
-------

Figures before are run 14's signed-off databases, read with the same check
(``scripts/check_floorplan.py``) and the flow's own reports. Figures after
are from ``make pair-place``, ``make pair-views``, ``make top-place``,
``make top-grt`` and ``make top-route`` on this branch, at 4 threads. The
top was synthesized against the views of the routed partition.

.. list-table::
   :header-rows: 1

   * - figure
     - run 14
     - this run
   * - die
     - 3332.64 x 2087.82 um, 6.958 mm2, 1.596:1
     - 3332.64 x 2086.56 um, 6.954 mm2, 1.597:1
   * - partition
     - 2542.56 x 487.62 um
     - 2552.64 x 502.74 um
   * - partition utilization, placed
     - 78.3% of 0.948 mm2
     - 75.0% of 0.991 mm2
   * - partition utilization, routed
     - 80.8%
     - 76.7%
   * - partition setup WNS / TNS, placed (ns)
     - -0.09 / -0.09
     - -0.30 / -1.15
   * - partition setup, routed (ns)
     - +0.45
     - +0.02, 0 router violations
   * - top utilization, placed
     - 37.2% of 0.982 mm2
     - 37.7% of 0.971 mm2
   * - top density
     - 0.80
     - 0.70
   * - top setup WNS / TNS, placed (ns)
     - -0.16 / -0.16
     - 0.00 / 0.00
   * - logic cells in the soft keep-outs, placed
     - 20
     - 0
   * - top global routing over the adjusted capacity
     - 12,957 tracks, tightest 155%
     - 16,360 tracks, tightest 160%, none over the raw capacity
   * - gcell edges short of tracks (``flow/congestion_map.py``)
     - 4,517, at most 14 tracks
     - 6,174, at most 15 tracks
   * - top router violations
     - 0
     - 0, in 1 min 44 s

The flow's checks on the top after global routing (``make
top-flow-check``) pass but for the stage reached:

.. code-block:: text

   pass  0 unconnected supply pins
   pass  0 supply nets with a fault
   pass  setup slack +0.614 ns
   pass  hold slack +0.108 ns
   pass  SRAM clock advance at slow 0.671 ns (at least 0.67)
   pass  SRAM clock advance at fast 0.341 ns (at least 0.3)
   pass  clk_sample insertion at slow 4.299 ns (at most 5.1)
   pass  clk_sample skew at slow 0.392 ns (at most 0.7)
   FAIL  detailed routing reached (latest stage 5_1_grt)

The partition's placed utilization drops by 3.3 points, and by 4.1 points
routed. In the top's placement, 64 cells of ``u_cfg_cdc`` (56 of them
flops) lie in the gap beside ``u_pair0`` and 48 (41 flops) beside
``u_pair3``. The density was tried on the same floorplan, with the gap's
VDD strap 1.84 um further west than the script now puts it:

.. list-table::
   :header-rows: 1

   * - density
     - placed WNS / TNS (ns)
     - logic cells in the soft keep-outs
   * - 0.80
     - 0.00 / 0.00
     - 0
   * - 0.70 (kept)
     - 0.00 / 0.00
     - 0
   * - 0.66
     - -0.33 / -0.46
     - 0, but the location stitch ended chain 14 on
       ``u_regfile.u_alive_sync.meta``

Sign-off
--------

The rebuilt layouts came from a clean checkout of commit 638dfdd in
596 s (eight threads). The partition's whole run failed slack only, on one
endpoint of the 10,623 in each of func and bist at the slow corner:

.. code-block:: text

   FAIL  slack        58 of 60 items passed
   fail setup/func/slow_1p08V_125C: -0.10947 ns (at least 0),
     g_track[0].u_track.u_detector.u_predictor.acc1[12]$_DFF_P_/Q to
     g_track[0].u_track.u_detector.u_branch_metric.white[1]$_DFF_P_/D

The path is the one that the placement already showed at -0.30 ns. In the
extracted layout two of its nets carry 136 fF and 96 fF and take 0.73 ns
and 0.55 ns, so the predictor and branch metric of track 0 lie further
apart in the taller partition than in run 14's. The flow's routed slack of
+0.02 ns left no room for the extraction. Bench, coverage, LVS, power and
the timing checks other than slack passed; the run was stopped before its
DRC, IR and mutants finished, and the top was not signed off.

A fresh review of the changed plan (doc/design_review.rst, "Review of the
die overhead outline") found faults that also need an answer before the
outline is tried again, among them the spacing of the two 16 um north
buses, the west strip's two straps, and the drop through the VSS taps'
TopMetal1 underpass.

The next attempt needs setup margin on this path (a setup margin for the
partition's repair, or keeping the detector's units together), and the
review's answers. There was no time for a second round of whole sign-off
runs, so the floorplan of run 14 stays, with its layouts of 7628de0.

Open points
-----------

- The partition's placed slack is 0.2 ns worse than run 14's, on a
  predictor to branch metric path inside a track, and its routed slack is
  only +0.02 ns. Both are met.
- The top has 15% less routing resource outside its macros, because the
  partitions took it, and its global routing overflow over the adjusted
  capacity grew by a quarter.
- The north deskew SRAMs keep 0.671 ns of clock advance at the slow corner,
  just over the 0.67 ns that the specification asks (run 14: 0.810 ns after
  sign-off's extraction).
- Static drop was not analysed. The VDD current of the north straps now
  passes about 36 um of the partition's TopMetal1 pins under the VSS bus.
- The top was not signed off. The router found no violation on the new
  north buses, but the kit's DRC was not run on them.
