Run 25: VSS taps on TopMetal2 (release 1.3)
============================================

Release 1.3 as first built (run 24, commit 1bafaa4) moved the north
supply buses 5 um apart but left the top's VSS drop over its limit once
sign-off fed the rails at the tap pins: 1.694% at full power and 1.304% in
shift against 1.12%. Each VSS tap reached its bus only through its strap's
TopMetal1 underpass: the tap's 16 TopVia2 cuts at 2.2 ohm, 20 um of 8 um
TopMetal1 under the VDD bus and the bus array above it, about 0.26 ohm.
This run extends the same stage (``flow/eco_north_buses.tcl``, flow
variant ``buses``) within the bounds of run 24: TopMetal2 and TopVia2 of
the supply nets only, with TopMetal1, the tap pins and the outline
unchanged.

Result: VSS taps 0, 2 and 3 run on TopMetal2 into the VSS bus through
breaks in the VDD bus, and the VDD bus takes the free part of the row of
taps. Fed at the tap pins, the top's drop is VDD 0.980% / VSS 0.962% at full
power and 0.797% / 0.895% in the shift workload, within 1.12%. One ``make
signoff`` on a clean checkout of commit 36d2562 with an empty build folder
gave ``SIGNOFF PASS rdc_pair: 28 passed`` and ``SIGNOFF PASS
annecy_rdc-buses: 31 passed``, and every later step passed; setup and hold
equal release 1.2's, and no cell or signal wire changed.

What the stage now does
-----------------------

After the buses are moved apart as in run 24:

- VSS taps named in ``BUS_VSS_PATHS`` (Makefile: ``0 2 3``, counted from
  the west) run on TopMetal2 straight down into the VSS bus, 16 um wide,
  through a break in the VDD bus 5 um wider than the tap on each side
  (26 um). The tap's own 16-cut array goes, and the VSS bus's array in that
  column is recut over the whole common length of its TopMetal1 and
  TopMetal2, from 2040.23 um to the die's edge: 4 x 24 cuts.
- A break is allowed only where the VDD bus keeps a VDD tap on each side
  of it. Each VDD tap lies 50.4 um west of its VSS partner, so a break at
  tap 4 would leave the VDD straps at 3054 to 3255.6 um on a piece with no
  tap; the stage stops with ``FLW-0937`` if asked for it, and names each
  break it makes (``FLW-0939``).
- A TopMetal2 path from a VSS tap to its bus must cross the VDD bus's line,
  and VDD cannot cross back, since the VSS strap's TopMetal1 runs under the
  whole column. So each piece of the VDD bus carries its own taps' current
  along the edge, and the bus grows north into the row of taps, which holds
  nothing else: up to 2084.82 um, 3 um below the die's edge, and 5 um clear
  of every VSS tap. It is 20 um wide there and 13 um beside and under VSS
  taps 1 and 4, whose pins stand 2 um above it as before.
- Every TopVia2 array under a bus is recut as in run 24; the VDD arrays now
  take 10 rows (4 x 10) and 11 under the VDD taps.
- The stage checks that the buses stand 5 um apart, that only the VSS paths
  cross the gap between them, and that no VDD TopMetal2 lies within 5 um of
  a VSS path.
- Its refusals were seen on bad settings of the working build:
  ``BUS_VSS_PATHS="0 4"`` stopped with ``[ERROR FLW-0937] a break at VSS
  tap 4 would leave the VDD bus with no tap on its east side``, and
  ``BUS_VSS_PATHS="5"`` with ``[ERROR FLW-0938] BUS_VSS_PATHS names VSS tap
  '5', but there are 5``. The geometric checks (``FLW-0929``,
  ``FLW-0933``, ``FLW-0935``) were not provoked.

The stage's log on the release build:

.. code-block:: text

   [INFO FLW-0939] VSS tap 0 at 382.800 um runs into the VSS bus through a break from 369.800 to 395.800 um
   [INFO FLW-0932] VSS tap 1 at 987.600 um keeps its underpass alone
   [INFO FLW-0939] VSS tap 2 at 1693.200 um runs into the VSS bus through a break from 1680.200 to 1706.200 um
   [INFO FLW-0939] VSS tap 3 at 2398.800 um runs into the VSS bus through a break from 2385.800 to 2411.800 um
   [INFO FLW-0932] VSS tap 4 at 3003.600 um keeps its underpass alone
   [INFO FLW-0934] 3 of 5 VSS taps run on TopMetal2 into the VSS bus through breaks in the VDD bus
   [INFO FLW-0936] VDD bus widened to 2084.820 um in 6 spans of the tap row
   [INFO FLW-0927] VDD topvia2_4x8 to topvia2_4x10: 28
   [INFO FLW-0927] VDD topvia2_4x8 to topvia2_4x11: 5
   [INFO FLW-0927] VSS topvia2_4x8 to topvia2_4x10: 30
   [INFO FLW-0927] VSS topvia2_4x8 to topvia2_4x24: 3

.. list-table::

   * - .. image:: ../doc/img/north_edge_1_3.png
          :width: 400
     - .. image:: ../doc/img/north_edge_1_3_underpass.png
          :width: 400
   * - the first taps: VDD tap 0, then VSS tap 0 on TopMetal2 through the
       break, then a VDD strap (x 300 to 460 um)
     - the second taps: VSS tap 1 keeps its underpass under the VDD bus,
       which stands 5 um to either side of it (x 905 to 1065 um)

Choosing the taps
-----------------

Trial layouts of the same stage, each fed at the tap pins: full power in
``--only levels,power,ir`` runs of the top's configuration in run 24's
release build, whose partition sign-off supplies the partitions' power
(287.03 mW in all), and shift in ``make ir-shift-top`` on the trial's
database. In the trials the VDD bus in the row of taps reached 2085.82 um
(21 um), 1 um more than released. The rows without the tap row kept the
13 um bus. The row with all five taps was built with the refusal of a
break at tap 4 switched off, to measure it.

.. list-table::
   :header-rows: 1

   * - VSS taps on TopMetal2
     - VDD bus in the tap row
     - functional, VDD / VSS
     - shift, VDD / VSS
   * - none (release 1.3 as first built)
     - no
     - 0.934% / 1.694%
     - 0.747% / 1.304%
   * - 0, 1, 2, 3
     - no
     - 1.217% / 0.938%
     - 0.985% / 0.875%
   * - 0 to 4
     - no
     - 1.320% / 0.667%
     - 1.359% / 0.575%
   * - 0, 1, 2, 3
     - yes
     - 1.046% / 0.938%
     - 0.852% / 0.875%
   * - 0, 2, 3
     - yes
     - 0.970% / 0.962%
     - 0.789% / 0.895%
   * - 0, 1, 3
     - yes
     - 0.970% / 0.962%
     - 0.789% / 0.895%
   * - 0, 3
     - yes
     - 0.906% / 1.003%
     - 0.742% / 0.929%
   * - 0, 2
     - yes
     - 0.939% / 1.041%
     - 0.763% / 0.962%
   * - 1 alone, 2 alone
     - yes
     - 0.893% / 1.142%
     - not run

Each break lowers VSS and raises VDD. The VDD worst lies at the south edge
below x = 1210 um, at the far end of its straps; the VSS worst lies in the
north-east corner at (3171.36, 1916.46) um beside tap 4, which can have no
TopMetal2 path. Without the tap row the VDD pieces are too resistive along
the edge (13 um at 0.0145 ohm a square is about 0.67 ohm over 600 um).
Sets 0, 2, 3 and 0, 1, 3 gave the lowest drop on the worse rail at full
power, 0.970%, and the first was kept.

Those two sets gave the same drop at every reported node to 1 uV, and so
did the single-tap trials with a path at tap 1 alone and at tap 2 alone.
The trial DEFs hold the breaks they name (369.8 to 395.8, 1680.2 to
1706.2 and 2385.8 to 2411.8 um against 369.8 to 395.8, 974.6 to 1000.6
and 2385.8 to 2411.8 um). The single-tap solutions are mirror images: the
TopMetal2 path carries 116.4 mA and the other tap's underpass 24.9 mA,
whichever tap has the path. Taps 1 and 2 lie 352.8 um either side of
x = 1340.4 um, over the uppermost partition (x 50.4 to 2592.96 um), whose
current dominates there.

Two ways of drawing the widened bus were compared on the 0, 1, 2, 3 set:
the tap-row spans abutting the 13 um bus, and the same spans drawn from the
bus's south edge so that they overlap it. Sign-off's drop files of the two
were equal byte for byte (MD5 1544e6c6... VDD, 1f3d4620... VSS), so the
solver merges overlapping shapes and does not count them twice. With
abutting spans the current density check found 47 segments that no single
shape holds; with overlapping spans none. The stage draws them overlapping.

Checks on the GDS
-----------------

- The kit's KLayout deck (TopMetal1, TopVia2 and TopMetal2 tables,
  recommended rules on) and the own TM2.bR check: no marker on the trial
  GDS with the 2085.82 um bus (deck 163 s), and none on the released GDS
  in the release run's bus checks (deck 110 s, own check 4 s).
- ``make recommended-rules-cases`` again: the own check fails on two 16 um
  bars 2 um apart and the kit's deck still gives no TM2.bR marker there, so
  the ``tool:`` row in ``signoff/pending`` stays.
- ``make metal-only-check``: TopVia1 and TopMetal1 equal to release 1.2's
  (150,760 and 2,610 merged polygons, 0 differ); its bad case, TopMetal2,
  differs.

Current density
---------------

Sign-off's drop check does not judge current density, so the release
run's bus checks ran ``make current-density`` on the top's sign-off
solution, as in run 24. No segment is over its limit and every segment
matched a shape. The worst in the north margin:

.. list-table::
   :header-rows: 1

   * - net, layer
     - worst
     - limit
     - where
   * - VSS, TopMetal2
     - 3.664 mA/um
     - 16
     - tap 3's TopMetal2 path, x 2398.80 um
   * - VSS, TopMetal1
     - 2.061 mA/um
     - 15
     - tap 4's underpass, x 3003.60 um (run 24: 6.369 at tap 0)
   * - VSS, TopVia2
     - 1.053 mA a cut
     - 10
     - the bus array at x 3003.60 um (run 24: 3.241)
   * - VDD, TopMetal2
     - 2.052 mA/um
     - 16
     - the 13 um neck of the VDD bus beside VSS tap 1, x 974.60 to
       987.60 um
   * - VDD, TopVia2
     - 3.257 mA a cut
     - 10
     - a strap's one-row drop array, x 332.40 um
   * - VDD, TopMetal1
     - 1.629 mA/um
     - 15
     - the underpass at x 332.40 um

Its bad case, every current times 100, fails (below).

Frozen and goals
----------------

The configuration is run 24's (``signoff/annecy_rdc_buses.toml``): the
locked limits, a ``[frozen]`` table from release 1.2's final DEF that keeps
ports, pins, pin order, outline, netlist, placement, clock tree, base layers
and the layers Metal1 to Metal5, Via1 to Via4 and TopVia1, and goals of 0
cells added, removed, resized and moved and at most 2 nets rerouted. Only
the feed points' comment changed. In the release run ``frozen`` passed all
18 items with 0 changes each, and ``goals`` all 7: 0, 0, 0, 0 cells, 2 nets
rerouted (VDD and VSS, the only nets whose shapes changed), 1,200.1 MS/s
and 6,958,000 um2. ``make metal-only-check`` found TopMetal1 and TopVia1 of
the GDS equal to release 1.2's.

Setup and hold
--------------

Cells, signal wires and parasitics are release 1.2's, and sign-off's setup
and hold in the release run equal run 23's and run 24's to the picosecond
in all 24 mode and corner figures:

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow (ns)
     - hold slow (ns)
     - hold fast (ns)
   * - func, bist
     - +0.548
     - +0.148
     - +0.033
   * - shift
     - +0.752
     - +0.229
     - +0.058
   * - capture
     - +6.164
     - +0.229
     - +0.017

Release run
-----------

One ``make signoff NUM_CORES=8`` on a clean checkout of commit 36d2562
with an empty build folder, 9,643 s (2 h 41 min) in all; a trial sign-off
and a CI dry run shared the machine with it. The layouts step printed:

.. code-block:: text

   a3f37818cc66725680509fa53b1f446e  rdc_pair/final.def
   ec8cfae5ac9b1952586b508ad09a5d78  annecy_rdc/final.def             release 1.0
   64603b5ca87eea0483909cdc8db49196  annecy_rdc_scan_out/final.def    release 1.1
   9ebb30a71a552ed9d1acc7cc59cb7ea5  annecy_rdc_modes/final.def       release 1.2
   8002747ab35ad0a9ca9352f4f5563265  annecy_rdc_buses/final.def       release 1.3

The first four equal runs 23 and 24's, so ``flow/pdn_top_straps.tcl`` and
the stages before the bus change still rebuild releases 1.0 to 1.2
unchanged. Release 1.3's DEF equals the working build's.

.. list-table::
   :header-rows: 1

   * - step
     - time (s)
     - outcome
   * - every layout, the bus change last
     - 2,537
     - done
   * - partition, whole sign-off with record
     - 3,050
     - ``SIGNOFF PASS rdc_pair: 28 passed; not applicable: frozen,
       rebuilt, levels, goals, faults, record``; drop VDD 0.215%, VSS
       0.250%
   * - release 1.3's top, whole sign-off with record
     - 2,498
     - ``SIGNOFF PASS annecy_rdc-buses: 31 passed; not applicable:
       rebuilt, faults, record``; drop VDD 0.97975% (11.8 mV at
       (1213.88, 22.23) um), VSS 0.96225% (11.5 mV at (3168.63,
       1916.19) um); DRC 862 rules, LVS 120,088 instances, 22,619 nets
       and 254 ports, 0 antenna faults
   * - own checks
     - 783
     - all pass; figures as runs 23 and 24's (flat setup +0.415 ns, hold
       +0.035 ns, hold share 0.83% top and 0.20% partition)
   * - bus checks
     - 148
     - pass: TopMetal1 and TopVia1 equal, no marker of the kit's deck nor
       of the own TM2.bR check, current density within limits
   * - test windows at the pins
     - 2
     - written, unchanged
   * - netlist simulations and equivalence
     - 277
     - all pass
   * - shift workload's drop
     - 344
     - pass: partition 0.139%, top VDD 0.797%, VSS 0.895% against 1.12%;
       the VSS taps carry 10.2 to 59.9 mA each

``signoff lock`` compared the checkout with the locked files and passed in
both record runs. The record in ``runs/signoff.csv`` was left as it was:
the recorded figures equal run 24's. ``signoff run signoff/annecy_rdc_buses.toml --release -j 6 --out
build/signoff_release`` in the same build, beside the own checks and the
simulations, gave ``SIGNOFF PASS annecy_rdc-buses: 32 passed; not
applicable: rebuilt, faults`` in 1,779 s; its record agreed with
``runs/signoff.csv`` in 16 of 16 figures and its lock check passed.

Afterwards, in the same build and checkout:

- ``make handoff``: 26 files from commit 36d2562; the top's LEF check
  passed, and its Liberty views matched the timer on 888 port arcs at each
  corner, within 2.18 ps in checks and earliest delays and 9.93 ps in the
  latest delays (slow). Against run 23's views, the LEF, Liberty, netlists
  and SDC files of both levels are equal byte for byte, the SPEF files
  differ only in their ``*DATE`` lines, the partition's GDS only in its
  BGNLIB and BGNSTR time stamps (264 records), and the top's GDS in
  TopMetal2 and TopVia2, with TopMetal1 and TopVia1 equal.
- The bad cases: ``make handoff-bad-cases`` (8), ``make own-bad-cases`` (15),
  ``make sim-bad-cases`` (10), ``make metal-only-bad-case``, ``make
  current-density-bad-case`` and ``make recommended-rules-cases``, 599 s
  in all. Every case failed as it must; on two 16 um bars 2 um apart the
  kit's deck again gave no TM2.bR marker.

CI dry run: ``.ci/run`` on a clean clone of commit 36d2562 with an empty
``HOME`` passed all five steps (``5 passed, 0 failed``) in 3,590 s beside
the release run, the flow's step, which takes the top through the bus
change, in 1,833 s.

Review
------

A fresh review of the changed plan (the power grid and static drop
sections as first written for this change, with the bus at 2085.82 um)
found six faults, T1 to T6 in ``doc/design_review.rst``. T5, the bus 2 um
from the die's edge, moved the bus to 2084.82 um before the release run.
T6, TopMetal1 stubs at the edge, stays for the next base layout, since this
change leaves TopMetal1 as it is; the integration notes state the keep-out.

What was not run
----------------

- The trials ran the drop alone, not a whole sign-off. A whole sign-off of
  the trial with the 2085.82 um bus ran beside the release run (``SIGNOFF PASS annecy_rdc-buses: 32 passed`` with DRC and LVS, 4,030 s);
  the released layout's whole sign-off is the release run's.
- The single-tap trials had no shift run.
- Tap sets other than those in the table were not built.
- The stage's geometric checks were not run on a layout that breaks them.
- The hand-off views of release 1.2 were taken from run 23's release build
  for the comparison, not built again.

Commands
--------

.. code-block:: text

   make top-buses                                   # the stage and its GDS
   make recommended-rules GDS=build/annecy_rdc_buses/final.gds
   make recommended-rules-cases
   make metal-only-check metal-only-bad-case
   make current-density current-density-bad-case
   make north-pictures
   make signoff NUM_CORES=8                         # the release run
