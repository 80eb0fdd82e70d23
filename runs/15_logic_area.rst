15: logic area of the partition
==============================

The partition's outline is set by the 7 mm2 die cap, so its placed
utilization (78.3% on the signed-off layout, against 62%) falls only with
its logic area. This run counted the partition's area by unit, took out
what the specification does not ask for, and tried the synthesis for area.
It reached 2.8 points less utilization at placement, short of the 3 points
that a change needs to be carried, so the result is recorded here and the
signed-off layouts stay as they are.

Where the area is
-----------------

Flops dominate. Every flop of the kit has an asynchronous reset, a flop is
49 um2 before the scan swap and 63.5 um2 after it, and the 5,020 scan flops
of the signed-off placement take 319,000 of its 742,318 um2 of cells. Each
flop saved is therefore worth about 0.07 points of utilization, and 3
points need about 28,000 um2 of cells at placement.

We looked for flops that no function needs in two reports:

- the count build (``make pair-counts`` with every unit kept apart), which
  gave the branch metrics 298 flops a track, 100 of them holding the ten
  branch constants;
- a synthesis of the same RTL under the free register policy, which drops
  or joins registers that are constant or equal from reset on. It kept 141
  flops fewer. Of those, 79 are the BIST pin and pattern flops that each
  SRAM wrapper has beside its own macro, equal between the two wrappers of
  a track, which stay apart because they sit at opposite edges of the
  partition. The others were 42 bits of the branch constants, 14 bits of
  the gain output ``q`` (equal to the error register's bits 6:0) and 6 bits
  of the interpolator.

The settings control (956 flops, 320 of them the written flags and 126 the
held load words) was left alone. The written flags are the interface's
valid rule, and the held words keep the specification's one-cycle load of
every live value, which also keeps the live values whole when BIST cuts a
load short.

Changes
-------

- Branch constants (``rdc_branch_metric``). The ten constants were formed
  from the predictor taps and registered beside the whitened sample. The
  two taps are now registered there instead, and the constants are formed
  after that register. A flag holds them at 0 until the first symbol after
  reset, as the registered constants read. This takes 21 flops in place of
  100 a track.
- Gain output (``rdc_gain_slicer``). The error is ``q`` less a multiple of
  128, so ``q`` keeps only bits 9:7 and takes bits 6:0 from the error
  register. This saves 7 flops a track.
- Synthesis effort (tools). The synthesis now runs at its highest effort,
  which maps for area on the paths that have slack. It takes about three
  minutes for the partition on three threads. A second try with another
  seed, and the area goal, were both worse at placement.

Results
-------

Unit areas come from the count build, for both tracks, SRAM macros
excluded. "Before" is the signed-off RTL with the former synthesis, "after"
is this run's RTL with the highest effort.

.. list-table::
   :header-rows: 1

   * - unit (both tracks)
     - flops before
     - logic before (um2)
     - flops after
     - logic after (um2)
   * - equalizer ``rdc_fir``
     - 620
     - 118,371
     - 620
     - 115,890
   * - branch metrics ``rdc_branch_metric``
     - 596
     - 114,714
     - 438
     - 105,145
   * - settings control ``rdc_settings``
     - 956
     - 91,241
     - 956
     - 87,568
   * - survivors ``rdc_survivor``
     - 926
     - 61,786
     - 926
     - 62,579
   * - SRAM wrappers, both kinds
     - 760
     - 62,380
     - 760
     - 60,752
   * - add-compare-select ``rdc_acs``
     - 384
     - 59,710
     - 384
     - 58,609
   * - interpolator ``rdc_interp``
     - 192
     - 40,413
     - 192
     - 39,594
   * - timing loop, gain and slicer, predictor, scaling and tap updates
     - 284
     - 75,183
     - 270
     - 69,171
   * - partition, tracks and the rest
     - 302
     - 21,937
     - 302
     - 21,460
   * - all
     - 5,020
     - 645,735
     - 4,848
     - 620,769

The flat build and the placement (``make pair-place``, utilization as
``make pair-check`` measures it, on a free core of 0.948 mm2 in both) gave:

.. list-table::
   :header-rows: 1

   * - build
     - synthesized area with SRAMs (um2)
     - cells placed (um2)
     - placed utilization
     - placed WNS / TNS (ns)
   * - signed-off RTL and synthesis
     - 929,162
     - 742,318
     - 78.3%
     - -0.09 / -0.09
   * - signed-off RTL, high effort
     - 914,032
     -
     - 77.5%
     - -0.18 / -0.18
   * - signed-off RTL, highest effort
     - 908,953
     -
     - 76.7%
     - -0.19 / -0.35
   * - this run's RTL, highest effort
     - 901,965
     - 715,596
     - 75.5%
     - -0.07 / -0.37
   * - this run's RTL, highest effort with the area goal
     - 907,889
     -
     - 76.3%
     - -0.03 / -0.03
   * - this run's RTL, highest effort, two tries
     - 900,721
     -
     - 75.6%
     - -0.14 / -0.42

The die stayed 2542.56 x 487.62 um in every build, so the cap still sets
the outline. The best build lowers utilization by 2.82 points (742,318 to
715,596 um2 of cells) with timing met at placement against the
-0.33 ns bound. That is short of 3 points, so the change is not carried:
the two RTL changes and the synthesis effort described above are not in
the repository, whose RTL and synthesis stay those of the signed-off
layouts.
Placement repair adds about 29,000 um2 of buffers in both builds, and the
scan flops still take 308,000 um2.

Checks
------

- ``signoff run signoff/rdc_pair.toml --only lock,design,bench -j 3`` on
  this run's RTL: design and bench pass (7 bench runs through the top's
  testbench, which holds all four partitions, 1,200.1 MS/s).
- The unit testbenches were run by hand on the same RTL: the detector's
  five vector sets from the model (including resets and a freeze with a
  load), the front end's five and the partition's directed testbench all
  pass.
- Not run: mutants and coverage, equivalence, the layout past placement,
  and any sign-off check beyond the bench. The routed utilization is
  therefore not known for this RTL.
